// =============================================================================
// dte_clock_gate.sv
// Integrated clock gate wrapper
// =============================================================================

module dte_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_enable,
    input  logic reset,
    output logic gated_clk
);

    // Open during reset so that gated registers take their synchronous reset
    logic cell_enable;

    assign cell_enable = enable | reset;

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (cell_enable),
        .SE   (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
