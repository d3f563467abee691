module macro_top(clk, rst_n, enable, side, dout);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  input side;
  wire side;
  output [63:0] dout;
  wire [63:0] dout;
  wire enable_q;
  wire side_q;
  wire men;
  wire tie_lo;
  wire tie_hi;

  sg13g2_dfrbpq_1 \enable_q$_DFF_PN0_  (
    .CLK(clk),
    .D(enable),
    .Q(enable_q),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \side_q$_DFF_PN0_  (
    .CLK(clk),
    .D(side),
    .Q(side_q),
    .RESET_B(rst_n)
  );
  sg13g2_and2_1 _101_ (
    .A(enable_q),
    .B(side_q),
    .X(men)
  );
  sg13g2_tielo _102_ (
    .L_LO(tie_lo)
  );
  sg13g2_tiehi _103_ (
    .L_HI(tie_hi)
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate0.u_macro  (
    .A_ADDR({ tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo }),
    .A_BIST_ADDR({6{tie_lo}}),
    .A_BIST_BM({64{tie_lo}}),
    .A_BIST_CLK(tie_lo),
    .A_BIST_DIN({64{tie_lo}}),
    .A_BIST_EN(tie_lo),
    .A_BIST_MEN(tie_lo),
    .A_BIST_REN(tie_lo),
    .A_BIST_WEN(tie_lo),
    .A_BM({64{tie_hi}}),
    .A_CLK(clk),
    .A_DIN({64{tie_lo}}),
    .A_DLY(tie_hi),
    .A_DOUT(dout),
    .A_MEN(men),
    .A_REN(side_q),
    .A_WEN(enable_q)
  );
endmodule
