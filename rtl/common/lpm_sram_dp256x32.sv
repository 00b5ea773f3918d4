// ---------------------------------------------------------------------------
// lpm_sram_dp256x32.sv
// Two-port 256x32 SRAM wrapper, write on A, read on B
// ---------------------------------------------------------------------------

module lpm_sram_dp256x32 (
  input  logic        wclk,
  input  logic        wenable,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        renable,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  // The datasheet asks for A_DLY and B_DLY tied high; BIST is unused
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wclk),
    .A_MEN       (wenable),
    .A_WEN       (wenable),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rclk),
    .B_MEN       (renable),
    .B_WEN       (1'b0),
    .B_REN       (renable),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
