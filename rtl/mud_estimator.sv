// Pilot correlator writing one channel estimate a segment for each user.
// Three gated clocks on the same enable clock the unit: clk_user0 its user 0 registers and the shared derotation
// registers, clk_user1 its user 1 registers, and clk_control the segment, valid and write pipeline that runs beside
// the sequencer. Each group has a gate of its own, so that no gated clock spans two groups far apart.
module mud_estimator (
  input  logic        clk_user0,
  input  logic        clk_user1,
  input  logic        clk_control,
  input  logic        rst_n,
  input  logic [1:0]  pilot_code,
  input  logic        a1_valid,
  input  logic [11:0] a1_sample_i,
  input  logic [11:0] a1_sample_q,
  input  logic        a1_segment_first,
  input  logic        a1_segment_last,
  input  logic [5:0]  a1_segment,
  output logic        estimate_write,
  output logic [5:0]  estimate_addr,
  output logic        write_next,        // estimate_write and estimate_addr at the next edge of clk_control
  output logic [5:0]  addr_next,
  output logic [63:0] estimate0_data,
  output logic [63:0] estimate1_data
);

  // DEROTATED PILOT
  // y (1 - j) has I = yI + yQ and Q = yQ - yI.
  logic               e2_valid;
  logic               e2_first;
  logic               e2_last;
  logic               e2_odd;      // pilot index k is odd
  logic [5:0]         e2_segment;
  logic signed [12:0] e2_rotated_i;
  logic signed [12:0] e2_rotated_q;

  always_ff @(posedge clk_control) begin
    e2_last <= a1_segment_last;
    e2_segment <= a1_segment;
  end

  always_ff @(posedge clk_user0) begin
    e2_first <= a1_segment_first;
    e2_rotated_i <= 13'($signed(a1_sample_i)) + 13'($signed(a1_sample_q));
    e2_rotated_q <= 13'($signed(a1_sample_q)) - 13'($signed(a1_sample_i));
  end

  always_ff @(posedge clk_user0) begin
    if (a1_valid) begin
      e2_odd <= ~a1_segment_first & ~e2_odd;
    end
  end

  // CORRELATION
  // User 1's Walsh cover negates the odd pilots, as the one's complement plus a
  // carry in. The sums stay within 16 bits for every P because half of user 1's
  // terms are negated.
  logic               e3_done;
  logic [5:0]         e3_segment;
  logic signed [15:0] user0_i;
  logic signed [15:0] user0_q;
  logic signed [15:0] user1_i;
  logic signed [15:0] user1_q;
  logic signed [15:0] covered_i;
  logic signed [15:0] covered_q;

  assign covered_i = 16'(e2_rotated_i) ^ {16{e2_odd}};
  assign covered_q = 16'(e2_rotated_q) ^ {16{e2_odd}};

  always_ff @(posedge clk_user0) begin
    if (e2_valid && e2_first) begin
      user0_i <= 16'(e2_rotated_i);
      user0_q <= 16'(e2_rotated_q);
    end else if (e2_valid) begin
      user0_i <= user0_i + 16'(e2_rotated_i);
      user0_q <= user0_q + 16'(e2_rotated_q);
    end
  end

  always_ff @(posedge clk_user1) begin
    if (e2_valid && e2_first) begin
      user1_i <= 16'(e2_rotated_i);
      user1_q <= 16'(e2_rotated_q);
    end else if (e2_valid) begin
      user1_i <= user1_i + covered_i + 16'(e2_odd);
      user1_q <= user1_q + covered_q + 16'(e2_odd);
    end
  end

  always_ff @(posedge clk_control) begin
    e3_segment <= e2_segment;
  end

  logic       e4_done;
  logic [5:0] e4_segment;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_done <= 1'b0;
      e4_done <= 1'b0;
      estimate_write <= 1'b0;
    end else begin
      e2_valid <= a1_valid;
      e3_done <= e2_valid & e2_last;
      e4_done <= e3_done;
      estimate_write <= e4_done;
    end
  end

  // FLOORED ESTIMATES
  // hI and hQ floor the sums by log2(P), and u and v are formed from the floored values
  // one stage later, because the shift select fans out to every bit.
  logic signed [12:0] user0_h_i;
  logic signed [12:0] user0_h_q;
  logic signed [12:0] user1_h_i;
  logic signed [12:0] user1_h_q;
  logic signed [12:0] e4_user0_h_i;
  logic signed [12:0] e4_user0_h_q;
  logic signed [12:0] e4_user1_h_i;
  logic signed [12:0] e4_user1_h_q;
  logic signed [13:0] user0_u;
  logic signed [13:0] user0_v;
  logic signed [13:0] user1_u;
  logic signed [13:0] user1_v;

  // The pilot code is copied next to the shifters, once for each user, because it comes from the sequencer's
  // descriptor across the block and selects every bit. It is stable for the whole burst and the copies are loaded on
  // the first gated edge, several cycles before the first pilot sum reaches the shifters.
  logic [1:0] local_pilot_code0;
  logic [1:0] local_pilot_code1;

  always_ff @(posedge clk_user0) begin
    local_pilot_code0 <= pilot_code;
  end

  always_ff @(posedge clk_user1) begin
    local_pilot_code1 <= pilot_code;
  end

  always_comb begin
    case (local_pilot_code0)
      2'd0: begin
        user0_h_i = 13'(user0_i >>> 1);
        user0_h_q = 13'(user0_q >>> 1);
      end
      2'd1: begin
        user0_h_i = 13'(user0_i >>> 2);
        user0_h_q = 13'(user0_q >>> 2);
      end
      default: begin
        user0_h_i = 13'(user0_i >>> 3);
        user0_h_q = 13'(user0_q >>> 3);
      end
    endcase
  end

  always_comb begin
    case (local_pilot_code1)
      2'd0: begin
        user1_h_i = 13'(user1_i >>> 1);
        user1_h_q = 13'(user1_q >>> 1);
      end
      2'd1: begin
        user1_h_i = 13'(user1_i >>> 2);
        user1_h_q = 13'(user1_q >>> 2);
      end
      default: begin
        user1_h_i = 13'(user1_i >>> 3);
        user1_h_q = 13'(user1_q >>> 3);
      end
    endcase
  end

  always_ff @(posedge clk_control) begin
    e4_segment <= e3_segment;
  end

  always_ff @(posedge clk_user0) begin
    e4_user0_h_i <= user0_h_i;
    e4_user0_h_q <= user0_h_q;
  end

  always_ff @(posedge clk_user1) begin
    e4_user1_h_i <= user1_h_i;
    e4_user1_h_q <= user1_h_q;
  end

  // ESTIMATE WORDS
  assign user0_u = 14'(e4_user0_h_i) - 14'(e4_user0_h_q);
  assign user0_v = 14'(e4_user0_h_i) + 14'(e4_user0_h_q);
  assign user1_u = 14'(e4_user1_h_i) - 14'(e4_user1_h_q);
  assign user1_v = 14'(e4_user1_h_i) + 14'(e4_user1_h_q);

  always_ff @(posedge clk_control) begin
    estimate_addr <= e4_segment;
  end

  assign write_next = e4_done;
  assign addr_next = e4_segment;

  always_ff @(posedge clk_user0) begin
    estimate0_data <= {16'(e4_user0_h_q), 16'(e4_user0_h_i), 16'(user0_v), 16'(user0_u)};
  end

  always_ff @(posedge clk_user1) begin
    estimate1_data <= {16'(e4_user1_h_q), 16'(e4_user1_h_i), 16'(user1_v), 16'(user1_u)};
  end

endmodule
