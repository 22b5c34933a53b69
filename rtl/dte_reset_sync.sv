// =============================================================================
// dte_reset_sync.sv
// Reset synchronizer with port close and domain reset
// =============================================================================

module dte_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic close,
    output logic reset
);

    // -------------------------------------------------------------------------
    // Release synchronizer
    // -------------------------------------------------------------------------

    // These two flops are the only asynchronous-reset flops of the design and
    // stay out of the scan chains.
    logic release_meta;
    logic release_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_meta <= 1'b0;
            release_sync <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_sync <= release_meta;
        end
    end

    // -------------------------------------------------------------------------
    // Reset stages
    // -------------------------------------------------------------------------

    logic p1;
    logic p2;
    logic p3;

    always_ff @(posedge clk) begin
        p1 <= !release_sync;
        p2 <= p1;
        p3 <= p2;
    end

    // Ports close one edge before the rest of the domain is cleared, and both
    // open at the same edge.
    assign close = p2 | p3;
    assign reset = p3;

endmodule
