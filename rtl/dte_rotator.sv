// =============================================================================
// dte_rotator.sv
// Byte rotator for one packer merge source
// =============================================================================

module dte_rotator (
  input  logic [511:0] data_in,
  input  logic [5:0]   amount,
  output logic [511:0] data_out
);

  // -----------------------------------------------------------------------------
  // Log-depth rotate
  // -----------------------------------------------------------------------------

  // Byte k of data_out is byte (k + amount) mod 64 of data_in.
  logic [6:0][511:0] level;

  assign level[0] = data_in;

  for (genvar step = 0; step < 6; step++) begin : g_step
    localparam int SPAN = 8 << step;
    assign level[step + 1] = amount[step] ? {level[step][SPAN-1:0], level[step][511:SPAN]} : level[step];
  end

  assign data_out = level[6];

endmodule
