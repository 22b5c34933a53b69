// =============================================================================
// ICGx1_ASAP7_75t_L.sv
// Simulation model of the ASAP7 integrated clock gate
// =============================================================================

module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    // Enable latch, open while the clock is low
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
