module macro_top(clk, rst_n, write, addr, dout);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input write;
  wire write;
  input [5:0] addr;
  wire [5:0] addr;
  output [63:0] dout;
  wire [63:0] dout;
  wire [5:0] addr_q;
  wire floating;

  sg13g2_dfrbpq_1 \addr_q[0]$_DFF_PN0_  (.CLK(clk), .D(addr[0]), .Q(addr_q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[1]$_DFF_PN0_  (.CLK(clk), .D(addr[1]), .Q(addr_q[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[2]$_DFF_PN0_  (.CLK(clk), .D(addr[2]), .Q(addr_q[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[4]$_DFF_PN0_  (.CLK(clk), .D(addr[4]), .Q(addr_q[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q[5]$_DFF_PN0_  (.CLK(clk), .D(addr[5]), .Q(addr_q[5]), .RESET_B(rst_n));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_estimate0.u_macro  (
    .A_ADDR(addr_q),
    .A_BIST_ADDR(6'b0),
    .A_BIST_BM(64'b0),
    .A_BIST_CLK(1'b0),
    .A_BIST_DIN(64'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BM({ 63'h7fffffffffffffff, 1'bx }),
    .A_DIN(64'b0),
    .A_DLY(floating),
    .A_DOUT(dout),
    .A_MEN(),
    .A_REN(1'b0),
    .A_WEN(write)
  );
endmodule
