// Metric array: distribution registers, hypothesis lanes and max-log unit.
module mud_array #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  shift,
  input  logic [3:0]  gain,
  input  logic        damping0,      // user 0's LLRs
  input  logic        damping1,      // user 1's LLRs
  input  logic        a1_valid,
  input  logic        a1_phase,
  input  logic [11:0] a1_sample_i,
  input  logic [11:0] a1_sample_q,
  input  logic [11:0] a1_apriori0,   // one cycle ahead of the sample
  input  logic [11:0] a1_apriori1,
  input  logic        a1_zero_apriori,
  input  logic        a1_new_segment,
  input  logic [63:0] a1_estimate0,
  input  logic [63:0] a1_estimate1,
  input  logic [8:0]  a1_index,
  input  logic        a1_last,
  output logic        x_valid,
  output logic [8:0]  x_index,
  output logic [11:0] x_word0,
  output logic [11:0] x_word1,
  output logic        x_last
);

  localparam bit TWO_PHASES = LANES == 8;

  // Joint points are built from slots {minus, user 1 v, user 0 v}. The I part of
  // hypothesis k is (-1)^k[0] times slot {k[0]^k[2], k[2]^k[3], k[0]^k[1]}, the
  // Q part (-1)^k[1] times slot {k[1]^k[3], ~(k[2]^k[3]), ~(k[0]^k[1])}.
  function automatic int slot_i(input int hypothesis);
    int c0;
    int c1;
    int c2;
    int c3;
    c0 = hypothesis % 2;
    c1 = (hypothesis / 2) % 2;
    c2 = (hypothesis / 4) % 2;
    c3 = (hypothesis / 8) % 2;
    return 4 * (c0 ^ c2) + 2 * (c2 ^ c3) + (c0 ^ c1);
  endfunction

  function automatic int slot_q(input int hypothesis);
    int c0;
    int c1;
    int c2;
    int c3;
    c0 = hypothesis % 2;
    c1 = (hypothesis / 2) % 2;
    c2 = (hypothesis / 4) % 2;
    c3 = (hypothesis / 8) % 2;
    return 4 * (c1 ^ c3) + 2 * (1 - (c2 ^ c3)) + (1 - (c0 ^ c1));
  endfunction

  // SCALING COPIES
  // The sequencer loads shift and gain when it takes a burst, long before a pass starts, so copies beside the
  // lanes serve as well as the originals. One gain register for every lane drove some 200 gates a bit, so each
  // group of four lanes has its own. Synthesis would merge equal copies, so each group loads from the one
  // before it. The last is loaded at the fourth array clock edge of a pass, and the first symbol is scaled into
  // its A6 register at the seventh.
  localparam int GROUPS = (LANES + 3) / 4;

  logic [2:0]             lane_shift;
  logic [GROUPS-1:0][3:0] group_gain;

  always_ff @(posedge clk) begin
    lane_shift <= shift;
    group_gain[0] <= gain;
    for (int group = 1; group < GROUPS; group++) begin
      group_gain[group] <= group_gain[group - 1];
    end
  end

  // A PRIORI DAMPING
  // trunc(3 x / 4) is taken as x less x / 4 rounded away from zero, so that each LLR needs one 6-bit adder
  // with a carry-in. With damping clear the subtrahend is zero and the adder passes x. Each user's two LLRs
  // take the DAMPING copy that stands beside them.
  logic [23:0] a1_apriori;
  logic [23:0] a1_apriori_scaled;
  logic [3:0]  llr_damping;

  assign a1_apriori = {a1_apriori1, a1_apriori0};
  assign llr_damping = {damping1, damping1, damping0, damping0};

  for (genvar index = 0; index < 4; index++) begin : g_damping
    logic [5:0] llr;
    logic [5:0] quarter;
    logic       round_up;

    assign llr = a1_apriori[6*index +: 6];
    assign quarter = llr_damping[index] ? {{2{llr[5]}}, llr[5:2]} : 6'd0;
    assign round_up = llr_damping[index] & ~llr[5] & (llr[1] | llr[0]);
    assign a1_apriori_scaled[6*index +: 6] = llr + ~quarter + {5'd0, ~round_up};
  end

  // A PRIORI STAGE A1P
  // The a priori words are read a cycle ahead of the sample and wait here, so that they meet it at A2.
  logic [23:0] a1p_apriori;          // {LA3, LA2, LA1, LA0}

  always_ff @(posedge clk) begin
    a1p_apriori <= a1_apriori_scaled;
  end

  // DISTRIBUTION REGISTERS
  // The a priori words reach A2 through the pass 1 zero and nothing else.
  logic        a2_valid;
  logic        a2_phase;
  logic [8:0]  a2_index;
  logic        a2_last;
  logic [11:0] a2_sample_i;
  logic [11:0] a2_sample_q;
  logic [23:0] a2_apriori;           // {LA3, LA2, LA1, LA0}

  always_ff @(posedge clk) begin
    a2_phase <= a1_phase;
    a2_index <= a1_index;
    a2_last <= a1_last;
    a2_sample_i <= a1_sample_i;
    a2_sample_q <= a1_sample_q;
    a2_apriori <= a1_zero_apriori ? 24'd0 : a1p_apriori;
  end

  logic [7:0][14:0] point;

  mud_hypothesis_gen u_hypothesis_gen (
    .clk(clk),
    .load(a1_valid & a1_new_segment),
    .estimate0(a1_estimate0),
    .estimate1(a1_estimate1),
    .point(point)
  );

  // TOKEN DELAY
  logic        a3_valid;
  logic        a4_valid;
  logic        a5_valid;
  logic        a6_valid;
  logic        a3_phase;
  logic        a4_phase;
  logic        a5_phase;
  logic        a6_phase;
  logic [8:0]  a3_index;
  logic [8:0]  a4_index;
  logic [8:0]  a5_index;
  logic [8:0]  a6_index;
  logic        a3_last;
  logic        a4_last;
  logic        a5_last;
  logic        a6_last;
  logic [23:0] a3_apriori;
  logic [23:0] a4_apriori;
  logic [23:0] a5_apriori;
  logic [23:0] a6_apriori;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      a6_valid <= a5_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_phase <= a2_phase;
    a4_phase <= a3_phase;
    a5_phase <= a4_phase;
    a6_phase <= a5_phase;
    a3_index <= a2_index;
    a4_index <= a3_index;
    a5_index <= a4_index;
    a6_index <= a5_index;
    a3_last <= a2_last;
    a4_last <= a3_last;
    a5_last <= a4_last;
    a6_last <= a5_last;
    a3_apriori <= a2_apriori;
    a4_apriori <= a3_apriori;
    a5_apriori <= a4_apriori;
    a6_apriori <= a5_apriori;
  end

  // A PRIORI TERMS
  // A lane adds the LLR of every bit that its hypothesis sets to 1. This differs
  // from the penalty sum by the same amount in every lane, so the extrinsic LLRs
  // are unchanged. At two phases bit 3 is the phase, and LA3 is masked by it.
  logic signed [5:0] a4_bit3_masked;
  logic signed [6:0] a5_pair_low;
  logic signed [6:0] a5_pair_high;

  assign a4_bit3_masked = (TWO_PHASES && !a4_phase) ? 6'sd0 : a4_apriori[23:18];

  always_ff @(posedge clk) begin
    a5_pair_low <= 7'($signed(a4_apriori[5:0])) + 7'($signed(a4_apriori[11:6]));
    a5_pair_high <= 7'($signed(a4_apriori[17:12])) + 7'(a4_bit3_masked);
  end

  logic signed [5:0] apriori_bit0;
  logic signed [5:0] apriori_bit1;
  logic signed [5:0] apriori_bit2;
  logic signed [5:0] apriori_bit3;

  assign apriori_bit0 = a5_apriori[5:0];
  assign apriori_bit1 = a5_apriori[11:6];
  assign apriori_bit2 = a5_apriori[17:12];
  assign apriori_bit3 = (TWO_PHASES && !a5_phase) ? 6'sd0 : a5_apriori[23:18];

  logic [LANES-1:0][7:0] apriori_term;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    localparam int LOW = lane % 4;
    localparam int HIGH = TWO_PHASES ? 2 + (lane / 4) % 2 : (lane / 4) % 4;

    logic signed [6:0] low_part;
    logic signed [6:0] high_part;

    if (LOW == 0) begin : g_low_none
      assign low_part = 7'sd0;
    end else if (LOW == 1) begin : g_low_bit0
      assign low_part = 7'(apriori_bit0);
    end else if (LOW == 2) begin : g_low_bit1
      assign low_part = 7'(apriori_bit1);
    end else begin : g_low_pair
      assign low_part = a5_pair_low;
    end

    if (HIGH == 0) begin : g_high_none
      assign high_part = 7'sd0;
    end else if (HIGH == 1) begin : g_high_bit2
      assign high_part = 7'(apriori_bit2);
    end else if (HIGH == 2) begin : g_high_bit3
      assign high_part = 7'(apriori_bit3);
    end else begin : g_high_pair
      assign high_part = a5_pair_high;
    end

    assign apriori_term[lane] = 8'(low_part) + 8'(high_part);
  end

  // METRIC LANES
  logic [LANES-1:0][8:0] cost;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SLOT_I0 = slot_i(lane);
    localparam int SLOT_Q0 = slot_q(lane);
    localparam int SLOT_I1 = slot_i(lane + 8);
    localparam int SLOT_Q1 = slot_q(lane + 8);

    logic [14:0] point_i;
    logic [14:0] point_q;

    if (TWO_PHASES) begin : g_phase_select
      assign point_i = a2_phase ? point[SLOT_I1] : point[SLOT_I0];
      assign point_q = a2_phase ? point[SLOT_Q1] : point[SLOT_Q0];
    end else begin : g_fixed
      assign point_i = point[SLOT_I0];
      assign point_q = point[SLOT_Q0];
    end

    mud_lane #(
      .ADD_POINT_I((lane % 2) == 1),
      .ADD_POINT_Q(((lane / 2) % 2) == 1)
    ) u_lane (
      .clk(clk),
      .shift(lane_shift),
      .gain(group_gain[lane / 4]),
      .sample_i(a2_sample_i),
      .sample_q(a2_sample_q),
      .point_i(point_i),
      .point_q(point_q),
      .apriori_term(apriori_term[lane]),
      .cost(cost[lane])
    );
  end

  // MAX-LOG
  mud_maxlog #(
    .LANES(LANES)
  ) u_maxlog (
    .clk(clk),
    .rst_n(rst_n),
    .a6_valid(a6_valid),
    .a6_phase(a6_phase),
    .a6_index(a6_index),
    .a6_last(a6_last),
    .a6_apriori(a6_apriori),
    .cost(cost),
    .x_valid(x_valid),
    .x_index(x_index),
    .x_word0(x_word0),
    .x_word1(x_word1),
    .x_last(x_last)
  );

endmodule
