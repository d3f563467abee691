module macro_top(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(clk), .D(d), .Q(q), .RESET_B(rst_n));
endmodule
