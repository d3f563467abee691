module macro_top(clk, rst_n, enable, addr, dout);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  input [1:0] addr;
  wire [1:0] addr;
  output [63:0] dout;
  wire [63:0] dout;
  wire enable_q;
  wire [1:0] addr_q;
  wire _000_;
  wire _001_;
  wire \hold_addr[1] ;
  wire tie_lo;
  wire tie_hi;

  sg13g2_dfrbpq_1 \enable_q$_DFF_PN0_  (.CLK(clk), .D(enable), .Q(enable_q), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[0]$_DFF_PN0_  (.CLK(clk), .D(addr[0]), .Q(addr_q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[1]$_DFF_PN0_  (.CLK(clk), .D(addr[1]), .Q(addr_q[1]), .RESET_B(rst_n));

  // HOLD BUFFERS
  sg13g2_buf_1 hold1 (
    .A(enable_q),
    .X(_000_)
  );
  sg13g2_dlygate4sd3_1 hold2 (
    .A(_000_),
    .X(_001_)
  );
  sg13g2_dlygate4sd1_1 hold3 (
    .A(addr_q[1]),
    .X(\hold_addr[1] )
  );

  sg13g2_tielo tie0 (.L_LO(tie_lo));
  sg13g2_tiehi tie1 (.L_HI(tie_hi));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate1.u_macro  (
    .A_ADDR({ tie_lo, tie_lo, tie_lo, tie_lo, \hold_addr[1] , addr_q[0] }),
    .A_BIST_ADDR({6{1'b0}}),
    .A_BIST_BM({64{1'b0}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BM({64{tie_hi}}),
    .A_CLK(clk),
    .A_DIN({64{tie_lo}}),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_MEN(_001_),
    .A_REN(tie_lo),
    .A_WEN(_000_)
  );
endmodule
