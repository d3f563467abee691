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

  sg13g2_dfrbpq_1 \enable_q$_DFF_PN0_  (.CLK(clk), .D(enable), .Q(enable_q), .RESET_B(rst_n));
  sg13g2_buf_1 hold1 (.A(enable_q), .X(_000_));
  sg13g2_inv_1 _100_ (.A(_000_), .Y(_001_));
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
    .A_MEN(_001_),
    .A_REN(1'b0),
    .A_WEN(enable_q)
  );
endmodule
