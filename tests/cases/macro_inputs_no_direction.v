module macro_top(clk, rst_n, d, dout);
  input clk;
  input rst_n;
  input d;
  output [7:0] dout;
  wire [7:0] dout;
  wire q;

  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(clk), .D(d), .Q(q), .RESET_B(rst_n));
  sram_without_direction u_macro (
    .A_CLK(clk),
    .A_DOUT(dout)
  );
endmodule
