// ----------------------------------------------------------------------------
// sram_64x64.sv : single-port 64 x 64 SRAM wrapper
// ----------------------------------------------------------------------------

module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Memory is idle during scan shift
  logic mem_enable;

  assign mem_enable = enable & ~scan_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (mem_enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

endmodule
