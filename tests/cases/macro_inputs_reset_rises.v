module macro_top(clk, rst_n, enable, dout);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  output [63:0] dout;
  wire [63:0] dout;
  wire enable_q;
  wire _000_;
  wire _001_;
  wire _002_;

  sg13g2_dfrbp_1 \enable_q$_DFF_PN0_  (.CLK(clk), .D(enable), .Q(_002_), .Q_N(enable_q), .RESET_B(rst_n));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate0.u_macro  (
    .A_ADDR(6'b000000),
    .A_BIST_ADDR(6'b000000),
    .A_BIST_BM(64'h0000000000000000),
    .A_BIST_CLK(1'b0),
    .A_BIST_DIN(64'h0000000000000000),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BM(64'hffffffffffffffff),
    .A_CLK(clk),
    .A_DIN(64'h0000000000000000),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_MEN(enable_q),
    .A_REN(1'b0),
    .A_WEN(enable_q)
  );
endmodule
