// =============================================================================
// dte_sram_128x64_2p.sv
// Two-port 128x64 register file wrapper
// =============================================================================

module dte_sram_128x64_2p (
    input  logic        wclk,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wmask,
    input  logic [63:0] wdata,
    input  logic        rclk,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wmask_in  (wmask),
        .wdata_in  (wdata),
        .rclk      (rclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
