module enable_register(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clk;
  wire rst_n;
  wire d;
  wire q;

  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule

(* top =  1  *)
module macro_top(clk, rst_n, enable, write, addr, data, dout);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  input write;
  wire write;
  input [5:0] addr;
  wire [5:0] addr;
  input [1:0] data;
  wire [1:0] data;
  output [63:0] dout;
  wire [63:0] dout;
  wire [5:0] addr_q;
  wire [1:0] data_q;
  wire \u_data.held ;
  wire men_q;
  wire wen_q;
  wire ren_n;
  wire ren_q;
  wire tie_lo;
  wire tie_hi;

  // REGISTERS
  enable_register u_enable (
    .clk(clk),
    .rst_n(rst_n),
    .d(enable),
    .q(men_q)
  );
  sg13g2_dfrbpq_1 \wen_q$_DFF_PN0_  (
    .CLK(clk),
    .D(write),
    .Q(wen_q),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbp_1 ren_reg (
    .CLK(clk),
    .D(write),
    .Q(ren_q),
    .Q_N(ren_n),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \addr_q[0]$_DFF_PN0_  (.CLK(clk), .D(addr[0]), .Q(addr_q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[1]$_DFF_PN0_  (.CLK(clk), .D(addr[1]), .Q(addr_q[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[2]$_DFF_PN0_  (.CLK(clk), .D(addr[2]), .Q(addr_q[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[3]$_DFF_PN0_  (.CLK(clk), .D(addr[3]), .Q(addr_q[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[4]$_DFF_PN0_  (.CLK(clk), .D(addr[4]), .Q(addr_q[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[5]$_DFF_PN0_  (.CLK(clk), .D(addr[5]), .Q(addr_q[5]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_data.held$_DFF_PN0_  (.CLK(clk), .D(data[1]), .Q(\u_data.held ), .RESET_B(rst_n));
  sg13g2_dlhq_1 \data_q[0]$_DLATCH_P_  (.D(data[0]), .GATE(clk), .Q(data_q[0]));
  assign data_q[1] = \u_data.held ;

  // TIES
  sg13g2_tielo tie0 (
    .L_LO(tie_lo)
  );
  sg13g2_tiehi tie1 (
    .L_HI(tie_hi)
  );

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate0.u_macro  (
    .A_ADDR({ ren_n, addr_q[4:0] }),
    .A_BIST_ADDR({6{1'b0}}),
    .A_BIST_BM(64'h0),
    .A_BIST_CLK(tie_lo),
    .A_BIST_DIN({ {32{tie_lo}}, 32'b0 }),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(tie_lo),
    .A_BIST_REN(tie_lo),
    .A_BIST_WEN(tie_lo),
    .A_BM({64{tie_hi}}),
    .A_CLK(clk),
    .A_DIN({ {31{tie_lo, tie_hi}}, data_q[1:0] }),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_MEN(men_q),
    .A_REN(ren_q),
    .A_WEN(wen_q)
  );
endmodule
