// =============================================================================
// scan_shift_cells.sv
// Simulation models of the other ASAP7 clock gates for the scan shift bench
// =============================================================================

// The ECO's last round gives slow clock gate copies a larger clock gate
// (ICGx2 to ICGx5), which the kit's Liberty, like ICGx1's, leaves without a
// function. The threshold swap stage may give a clock gate its SLVT twin
// (ICGx1 to ICGx5 with the suffix _SL), which has the same function. Each
// of these cells behaves as the project's ICGx1 model
// (tb/cells/ICGx1_ASAP7_75t_L.sv).

`define DTE_ICG_SIZE(name) \
    module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
        ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
    endmodule

`DTE_ICG_SIZE(ICGx2_ASAP7_75t_L)
`DTE_ICG_SIZE(ICGx3_ASAP7_75t_L)
`DTE_ICG_SIZE(ICGx4_ASAP7_75t_L)
`DTE_ICG_SIZE(ICGx5_ASAP7_75t_L)
`DTE_ICG_SIZE(ICGx1_ASAP7_75t_SL)
`DTE_ICG_SIZE(ICGx2_ASAP7_75t_SL)
`DTE_ICG_SIZE(ICGx3_ASAP7_75t_SL)
`DTE_ICG_SIZE(ICGx4_ASAP7_75t_SL)
`DTE_ICG_SIZE(ICGx5_ASAP7_75t_SL)
