`timescale 1ns / 1ps

module mardan_mud_four_state_tb;

  // CLOCKS AND RESETS

  reg clk_core = 1'b0;
  reg clk_fe = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_fe_n = 1'b1;

  always #4.1665 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #8.3335 clk_fe = ~clk_fe;
  end

  // DESIGN

  reg chn_valid = 1'b0;
  wire chn_ready;
  reg [2:0] chn_kind = 3'b000;
  reg [23:0] chn_data = 24'h000000;
  reg ap0_valid = 1'b0;
  reg ap1_valid = 1'b0;
  wire ap0_ready;
  wire ap1_ready;
  reg [11:0] ap0_data = 12'h000;
  reg [11:0] ap1_data = 12'h000;
  wire ex0_valid;
  wire ex1_valid;
  wire [11:0] ex0_data;
  wire [11:0] ex1_data;
  wire ex0_last;
  wire ex1_last;
  wire ex0_final;
  wire ex1_final;
  wire sts_valid;
  wire [15:0] sts_data;
  wire sts_last;
  wire [7:0] scan_out;

  mardan_mud dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .chn_valid  (chn_valid),
    .chn_ready  (chn_ready),
    .chn_kind   (chn_kind),
    .chn_data   (chn_data),
    .ap0_valid  (ap0_valid),
    .ap0_ready  (ap0_ready),
    .ap0_data   (ap0_data),
    .ap1_valid  (ap1_valid),
    .ap1_ready  (ap1_ready),
    .ap1_data   (ap1_data),
    .ex0_valid  (ex0_valid),
    .ex0_ready  (1'b1),
    .ex0_data   (ex0_data),
    .ex0_last   (ex0_last),
    .ex0_final  (ex0_final),
    .ex1_valid  (ex1_valid),
    .ex1_ready  (1'b1),
    .ex1_data   (ex1_data),
    .ex1_last   (ex1_last),
    .ex1_final  (ex1_final),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b1),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS

  reg checking = 1'b0;
  integer unknown_count = 0;
  integer extrinsic_beats = 0;
  integer status_beats = 0;

  wire [9:0] core_controls = {ap0_ready, ap1_ready, ex0_valid, ex1_valid, ex0_last, ex1_last,
                              ex0_final, ex1_final, sts_valid, sts_last};

  always @(posedge clk_core)
    if (checking && (^{core_controls, scan_out} === 1'bx)) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("unknown at %0.3f ns: ap_ready %b%b ex_valid %b%b ex_last %b%b ex_final %b%b sts_valid %b sts_last %b scan_out %b",
                 $realtime, ap0_ready, ap1_ready, ex0_valid, ex1_valid, ex0_last, ex1_last, ex0_final, ex1_final,
                 sts_valid, sts_last, scan_out);
    end

  always @(posedge clk_fe)
    if (checking && (^chn_ready === 1'bx)) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("unknown at %0.3f ns: chn_ready %b", $realtime, chn_ready);
    end

  // DECODER STAND-IN

  integer pass_beats = 0;
  integer reply_left = 0;

  always @(posedge clk_core) begin
    if (ex0_valid === 1'b1)
      extrinsic_beats = extrinsic_beats + 1;
    if (sts_valid === 1'b1)
      status_beats = status_beats + 1;
    if (ap0_valid && ap0_ready === 1'b1)
      reply_left = reply_left - 1;
    if (ex0_valid === 1'b1) begin
      pass_beats = pass_beats + 1;
      if (ex0_last === 1'b1) begin
        if (ex0_final !== 1'b1)
          reply_left = pass_beats;
        pass_beats = 0;
      end
    end
    ap0_valid <= reply_left > 0;
    ap1_valid <= reply_left > 0;
  end

  // CHANNELIZER

  task put_word(input [2:0] kind, input [23:0] data);
    begin
      chn_valid <= 1'b1;
      chn_kind <= kind;
      chn_data <= data;
      @(posedge clk_fe);
      while (chn_ready !== 1'b1)
        @(posedge clk_fe);
      chn_valid <= 1'b0;
    end
  endtask

  integer i;

  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #300.0;
    rst_fe_n = 1'b1;
    #21.0;
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge clk_fe);

    // one burst of 64 samples, two passes, then a readback
    put_word(3'b010, {8'h01, 16'h00C2});
    for (i = 0; i < 64; i = i + 1)
      put_word({i == 0, 1'b0, i == 63}, {12'd300 - i[11:0] * 12'd9, i[11:0] * 12'd13 - 12'd400});
    put_word(3'b011, {8'h11, 16'h0000});
    repeat (1500) @(posedge clk_core);

    $display("%0d extrinsic and %0d status beats seen", extrinsic_beats, status_beats);
    if (unknown_count == 0 && extrinsic_beats != 0 && status_beats >= 4)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL (%0d unknown control outputs)", unknown_count);
    $finish;
  end

endmodule
