// LLR buffer holding two 6-bit LLRs a word, one write port and one read port.
module mud_sram_llr (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [11:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [11:0] read_data
);

  localparam logic [15:0] USED_BITS = 16'h0fff;

  logic [15:0] read_word;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       ({4'h0, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (USED_BITS),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        (USED_BITS),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  assign read_data = read_word[11:0];

endmodule
