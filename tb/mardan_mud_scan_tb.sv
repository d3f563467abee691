`timescale 1ns / 1ps

module mardan_mud_scan_tb;

  // SHIFT CLOCKS
  // Both clocks run at 25 MHz. clk_fe is offset by a quarter period, because no chain crosses
  // between them and the offset keeps each chain's edges apart from the other clock's.

  reg clk_core = 1'b0;
  reg clk_fe = 1'b0;

  always #20 clk_core = ~clk_core;

  initial begin
    #10;
    forever #20 clk_fe = ~clk_fe;
  end

  // DESIGN

  reg rst_core_n = 1'b1;
  reg rst_fe_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire chn_ready;
  wire ap0_ready;
  wire ap1_ready;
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

  mardan_mud dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .chn_valid  (1'b0),
    .chn_ready  (chn_ready),
    .chn_kind   (3'b000),
    .chn_data   (24'h000000),
    .ap0_valid  (1'b0),
    .ap0_ready  (ap0_ready),
    .ap0_data   (12'h000),
    .ap1_valid  (1'b0),
    .ap1_ready  (ap1_ready),
    .ap1_data   (12'h000),
    .ex0_valid  (ex0_valid),
    .ex0_ready  (1'b0),
    .ex0_data   (ex0_data),
    .ex0_last   (ex0_last),
    .ex0_final  (ex0_final),
    .ex1_valid  (ex1_valid),
    .ex1_ready  (1'b0),
    .ex1_data   (ex1_data),
    .ex1_last   (ex1_last),
    .ex1_final  (ex1_final),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b0),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, long enough to fill the chain and then
  // push EXTRA more bits through it.

  localparam integer CHAINS = 8;
  localparam integer DEPTH = 8192;
  localparam integer EXTRA = 256;

  integer expected [0:CHAINS-1];
  integer cycles;
  reg pattern [0:CHAINS-1][0:DEPTH-1];
  reg seen [0:CHAINS-1][0:DEPTH-1];
  integer shifts [0:CHAINS-1];
  integer errors = 0;

  function automatic integer lfsr_next(input integer state);
    lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    integer state;
    integer longest;
    integer length;
    longest = 0;
    for (integer chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("ERROR: no +length%0d given", chain);
        errors++;
      end
      expected[chain] = length;
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = longest + EXTRA;
    if (cycles > DEPTH) begin
      $display("ERROR: chains of %0d flops do not fit the bench's %0d-bit buffers", longest, DEPTH);
      $display("SCAN FAIL");
      $finish;
    end
    for (integer chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1F2E3D4C ^ (chain * 32'h9E3779B9);
      for (integer i = 0; i < DEPTH; i++) begin
        state = lfsr_next(state);
        pattern[chain][i] = state[0];
      end
      shifts[chain] = 0;
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge of the chain's clock, half a
  // period away from the edge that shifts.

  task automatic shift_edge(input integer chain);
    if (shifts[chain] < DEPTH) begin
      seen[chain][shifts[chain]] = scan_out[chain];
      shifts[chain] = shifts[chain] + 1;
      scan_in[chain] = pattern[chain][shifts[chain]];
    end
  endtask

  always @(negedge clk_fe)
    shift_edge(0);

  always @(negedge clk_core)
    for (integer chain = 1; chain < CHAINS; chain++)
      shift_edge(chain);

  // CHECK
  // The measured length is the delay at which scan_out repeats scan_in for every bit after
  // the chain has filled. Bit k is shifted in at rising edge k and leaves the last flop of
  // a chain of L flops after edge k + L - 1.

  function automatic integer measure(input integer chain);
    integer length;
    integer good;
    measure = -1;
    for (length = 1; length <= cycles - EXTRA && measure < 0; length++) begin
      good = 1;
      for (integer k = length - 1; k < cycles && good; k++)
        if (seen[chain][k] !== pattern[chain][k - length + 1])
          good = 0;
      if (good)
        measure = length;
    end
  endfunction

  initial begin
    integer length;
    integer first_bad;
    for (integer chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = 1'b0;
    #1;
    for (integer chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    wait (shifts[0] >= cycles && shifts[1] >= cycles);
    #100;
    for (integer chain = 0; chain < CHAINS; chain++) begin
      length = measure(chain);
      if (length == expected[chain]) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, as expected", chain, length, cycles - length + 1);
      end else if (length < 0) begin
        first_bad = -1;
        for (integer k = expected[chain] - 1; k < cycles && first_bad < 0; k++)
          if (k >= 0 && seen[chain][k] !== pattern[chain][k - expected[chain] + 1])
            first_bad = k;
        $display("ERROR: chain %0d does not shift as a chain of any length up to %0d; with the expected %0d flops the first wrong bit is at shift %0d (seen %b)",
                 chain, cycles - EXTRA, expected[chain], first_bad, first_bad >= 0 ? seen[chain][first_bad] : 1'bx);
        errors++;
      end else begin
        $display("ERROR: chain %0d shifts through %0d flops, expected %0d", chain, length, expected[chain]);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
