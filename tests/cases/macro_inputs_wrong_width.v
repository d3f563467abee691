module macro_top(clk, rst_n, d, dout);
  input clk;
  input rst_n;
  input d;
  output [63:0] dout;
  wire [63:0] dout;
  wire q;

  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(clk), .D(d), .Q(q), .RESET_B(rst_n));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate0.u_macro  (
    .A_ADDR(5'b0), .A_BIST_ADDR(6'b0), .A_BIST_BM(64'b0), .A_BIST_CLK(1'b0), .A_BIST_DIN(64'b0),
    .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_WEN(1'b0), .A_BM(64'b0),
    .A_CLK(clk), .A_DIN(64'b0), .A_DLY(1'b1), .A_DOUT(dout), .A_MEN(q), .A_REN(q), .A_WEN(1'b0)
  );
endmodule
