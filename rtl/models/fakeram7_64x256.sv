// =============================================================================
// fakeram7_64x256.sv
// Behavioural model of the 64x256 single-port SRAM
// =============================================================================

module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [64];

    // A write cycle also reads, so rd_out returns the word before the write.
    // rd_out holds while ce_in is low.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
