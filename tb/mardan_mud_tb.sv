module mardan_mud_tb;

  // CLOCKS AND RESETS

  real core_period = 8.333;
  real core_high;
  real core_low;
  real core_phase = 1.0;
  real fe_period = 16.667;
  real fe_high;
  real fe_low;
  real fe_phase;
  real reset_length = 133.4;                   // 8 clk_fe and 16 clk_core cycles
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;

  // DESIGN

  logic chn_valid = 1'b0;
  logic chn_ready;
  logic [2:0] chn_kind = 3'b000;
  logic [23:0] chn_data = 24'h000000;
  logic [1:0] ap_valid = 2'b00;
  logic [1:0] ap_ready;
  logic [11:0] ap_data [2] = '{12'h000, 12'h000};
  logic [1:0] ex_valid;
  logic [1:0] ex_ready = 2'b00;
  logic [11:0] ex_data [2];
  logic [1:0] ex_last;
  logic [1:0] ex_final;
  logic sts_valid;
  logic sts_ready = 1'b0;
  logic [15:0] sts_data;
  logic sts_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  mardan_mud dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .chn_valid  (chn_valid),
    .chn_ready  (chn_ready),
    .chn_kind   (chn_kind),
    .chn_data   (chn_data),
    .ap0_valid  (ap_valid[0]),
    .ap0_ready  (ap_ready[0]),
    .ap0_data   (ap_data[0]),
    .ap1_valid  (ap_valid[1]),
    .ap1_ready  (ap_ready[1]),
    .ap1_data   (ap_data[1]),
    .ex0_valid  (ex_valid[0]),
    .ex0_ready  (ex_ready[0]),
    .ex0_data   (ex_data[0]),
    .ex0_last   (ex_last[0]),
    .ex0_final  (ex_final[0]),
    .ex1_valid  (ex_valid[1]),
    .ex1_ready  (ex_ready[1]),
    .ex1_data   (ex_data[1]),
    .ex1_last   (ex_last[1]),
    .ex1_final  (ex_final[1]),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CONSTANTS

  localparam logic [2:0] KIND_FIRST = 3'b100;
  localparam logic [2:0] KIND_SAMPLE = 3'b000;
  localparam logic [2:0] KIND_LAST = 3'b001;
  localparam logic [2:0] KIND_SINGLE = 3'b101;
  localparam logic [2:0] KIND_WRITE = 3'b010;
  localparam logic [2:0] KIND_READ = 3'b011;
  localparam logic [2:0] KIND_RESERVED_LOW = 3'b110;
  localparam logic [2:0] KIND_RESERVED_HIGH = 3'b111;

  localparam int ADDRESS_GEOMETRY = 8'h00;
  localparam int ADDRESS_DEMOD = 8'h01;
  localparam int ADDRESS_CONTROL = 8'h10;
  localparam int ADDRESS_STATE = 8'h11;
  localparam int ADDRESS_DONE = 8'h12;
  localparam int ADDRESS_REJECT = 8'h13;
  localparam int ADDRESS_ESTIMATE = 8'h20;
  localparam int GEOMETRY_RESET = 'h0E2;       // PILOT_CODE 2, DATA_LEN 56
  localparam int DEMOD_RESET = 'h1C2;          // SHIFT 2, GAIN 8, PASSES_M1 3
  localparam int DEMOD_RESET_LANES8 = 'h142;   // PASSES_M1 2

  localparam int PACE_FULL = 0;
  localparam int PACE_AIR = 1;
  localparam int PACE_RANDOM = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int REPLY_IDLE = 0;
  localparam int REPLY_DELAY = 1;
  localparam int REPLY_SEND = 2;
  localparam int REPLY_EARLY = 3;

  localparam int READ_EXACT = 0;
  localparam int READ_CONTROL = 1;
  localparam int READ_STATE = 2;
  localparam int READ_DONE = 3;
  localparam int READ_REJECT = 4;
  localparam int READ_ESTIMATE = 5;
  localparam int READ_ANY = 6;
  localparam int READ_IDLE_STATE = 7;

  localparam int STREAM_CHANNEL = 0;
  localparam int STREAM_READY = 1;
  localparam int STREAM_APRIORI = 2;
  localparam int STREAM_RESET = 3;
  localparam int STREAM_SCENARIO = 4;
  localparam int STREAM_SAMPLE = 5;

  localparam int R1 = 0;
  localparam int R2 = 1;
  localparam int R3 = 2;
  localparam int R4 = 3;
  localparam int R5 = 4;
  localparam int R6 = 5;
  localparam int C1 = 6;
  localparam int C2 = 7;
  localparam int C3 = 8;
  localparam int C4 = 9;

  localparam int RECORDS = 1024;
  localparam int READS = 4096;
  localparam int HISTORIES = 32;
  localparam int HELD = 16;

  // RUN STATE

  string test_name = "workload";
  int seed = 1;
  int lanes = 16;                              // the design's LANES, given by +lanes when it is built with 8
  int error_count = 0;
  int active_checks = 0;
  int check_exercised [10] = '{default: 0};
  int check_miss [10] = '{default: 0};
  string check_name [10] = '{"R1", "R2", "R3", "R4", "R5", "R6", "C1", "C2", "C3", "C4"};
  bit monitor_on = 1'b0;
  bit verbose = 1'b0;
  int unsigned random_state [6];

  // REPORTING

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void count_checks(input int checks);
    for (int c = 0; c < 10; c++)
      if (checks[c])
        check_miss[c]++;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    count_checks(active_checks);
    if (error_count <= 40)
      $display("ERROR at %s: %s", stamp(), message);
  endfunction

  function automatic void fail_check(input int check, input string message);
    check_miss[check]++;
    fail({check_name[check], ": ", message});
  endfunction

  // RANDOM NUMBERS

  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return range(stream, 1, 100) <= percent;
  endfunction

  // EDGE ARITHMETIC

  function automatic longint core_edge_index();
    return longint'($floor(($realtime - core_phase) / core_period + 1.0e-6));
  endfunction

  function automatic longint fe_edge_index();
    return longint'($floor(($realtime - fe_phase) / fe_period + 1.0e-6));
  endfunction

  function automatic real edge_distance(input real phase, input real period);
    real x;
    real fraction;
    x = ($realtime - phase) / period;
    fraction = x - $floor(x);
    if (fraction > 0.5)
      fraction = 1.0 - fraction;
    return fraction * period;
  endfunction

  // Moves an asynchronous reset edge away from both clocks so that the outcome is not
  // decided by the order of events inside one time step.
  task automatic avoid_edges();
    for (int i = 0; i < 8; i++) begin
      if (edge_distance(fe_phase, fe_period) > 0.4 && edge_distance(core_phase, core_period) > 0.4)
        break;
      #(0.5);
    end
  endtask

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  endtask

  task automatic run_fe_clock();
    #(fe_phase);
    forever begin
      clk_fe = 1'b1;
      #(fe_high);
      clk_fe = 1'b0;
      #(fe_low);
    end
  endtask

  // SIGNED FIELDS

  function automatic int signed_field(input int value, input int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // CASE FILES

  logic [31:0] case_words [0:65535];
  int case_top = 0;
  int library_count = 0;
  int lib_geometry [64];
  int lib_demod [64];
  int lib_length [64];
  int lib_symbols [64];
  int lib_passes [64];
  int lib_sample_at [64];
  int lib_extrinsic_at [64];
  int lib_estimate_at [64];
  bit lib_damped [64];

  function automatic int load_cases(input string name);
    int base;
    int position;
    int bursts;
    int first;
    base = case_top;
    first = library_count;
    for (int i = base; i < 65536; i++)
      case_words[i] = 32'hxxxxxxxx;
    $readmemh({"tests/cases/", name, ".hex"}, case_words, base);
    if ($isunknown(case_words[base]) || case_words[base] == 0 || case_words[base] > 32) begin
      fail($sformatf("case file %s has no bursts", name));
      return first;
    end
    bursts = int'(case_words[base]);
    position = base + 1;
    for (int b = 0; b < bursts; b++) begin
      int index;
      int segments;
      index = library_count++;
      lib_damped[index] = name.len() >= 7 && name.substr(0, 6) == "damping";
      lib_geometry[index] = int'(case_words[position]);
      lib_demod[index] = int'(case_words[position + 1]);
      lib_length[index] = int'(case_words[position + 2]);
      lib_symbols[index] = int'(case_words[position + 3]);
      lib_passes[index] = int'(case_words[position + 4]);
      position = position + 5;
      lib_sample_at[index] = position;
      position = position + lib_length[index];
      lib_extrinsic_at[index] = position;
      position = position + lib_passes[index] * lib_symbols[index];
      lib_estimate_at[index] = position;
      if (lib_passes[index] != 0) begin
        segments = lib_length[index] / ((2 << (lib_geometry[index] & 3)) + ((lib_geometry[index] >> 2) & 511));
        position = position + 2 * segments;
      end
      if ($isunknown(case_words[position - 1])) begin
        fail($sformatf("case file %s ends inside burst %0d", name, b));
        return first;
      end
    end
    case_top = position;
    $display("loaded %0d bursts from tests/cases/%s.hex", bursts, name);
    return first;
  endfunction

  // BURST RECORDS

  int rec_count = 0;
  int rec_scan_from = 0;
  int rec_case [RECORDS];
  int rec_length [RECORDS];
  int rec_code [RECORDS];
  int rec_sequence [RECORDS];
  int rec_side [RECORDS];
  int rec_geometry [RECORDS];
  int rec_demod [RECORDS];
  int rec_symbols [RECORDS];
  int rec_passes [RECORDS];
  int rec_segments [RECORDS];
  int rec_sample_at [RECORDS];
  int rec_expect_at [RECORDS];
  int rec_estimate_at [RECORDS];
  bit rec_optional [RECORDS];
  bit rec_absent [RECORDS];
  int rec_ex_state [RECORDS];                 // 0 waiting, 1 on the links, 2 every pass sent
  bit rec_reported [RECORDS];
  int rec_errors [RECORDS];
  int rec_tag [RECORDS];
  longint rec_handover_edge [RECORDS];
  longint rec_done_edge [RECORDS];
  longint rec_decoder_cycles [RECORDS];
  bit rec_damped [RECORDS];
  bit rec_alternate [RECORDS];             // a priori doubled on even symbols only

  logic [23:0] sample_pool [65536];
  int sample_top = 0;
  logic [23:0] expect_pool [262144];
  int expect_top = 0;
  logic [31:0] estimate_pool [65536];
  int estimate_top = 0;
  int estimate_record [64];

  // CHANNELIZER MODEL

  int geometry_reg = GEOMETRY_RESET;
  int demod_reset = DEMOD_RESET;
  int demod_reg = DEMOD_RESET;
  bit burst_open = 1'b0;
  int open_count;
  int open_sample_at;
  int open_geometry;
  int open_demod;
  int open_case;
  int driver_case = -1;
  int current_tag = 0;
  int sequence_next = 0;
  int side_next = 0;
  int last_record = -1;
  int dropped_bursts = 0;
  int discarded_samples = 0;
  int reserved_words = 0;
  int fe_reset_count = 0;
  int core_reset_count = 0;
  longint chn_handshake_edge = 0;
  int words_sent = 0;
  int words_accepted = 0;
  int stalled_samples = 0;

  // control register model
  int control_run = 1;
  int control_damping = 0;
  int damping_revision = -1;                   // CONTROL bit 1: -1 not yet seen, 0 spare, 1 DAMPING
  bit control_ambiguous = 1'b0;
  int control_alternate = 1;
  bit control_write_open = 1'b0;
  int control_before = 1;
  int request_serial = 0;
  int control_write_serial = -1;

  // READBACK SCOREBOARD

  int read_head = 0;
  int read_tail = 0;
  int read_address [READS];
  int read_argument [READS];
  int read_kind [READS];
  int read_expect [READS];
  int read_alternate [READS];
  int read_low [READS];
  int read_burst [READS];
  int read_pass [READS];
  int read_beats [READS];
  int read_serial [READS];
  int read_core_epoch [READS];
  bit read_idle [READS];
  bit read_optional [READS];
  bit read_answered [READS];
  longint read_issue_edge [READS];
  longint read_answer_edge [READS];

  // Responses that fit more than one waiting request are held, with each history of requests that can explain
  // them. No history skips a required request, and a response settles once every history agrees on it.
  int history_count = 0;                       // 0 while every response is settled
  int history_next [HISTORIES];                // first request still waiting in that history
  int history_pick [HISTORIES][HELD];          // request that each held response answered
  int held_count = 0;
  int held_value [HELD];
  longint held_edge [HELD];

  // counters seen since the last clk_core reset
  int done_reports = 0;
  int reject_reports = 0;
  int done_bursts = 0;

  // EXTRINSIC MATCHER

  int ex_record = -1;
  int ex_pass = 0;
  int ex_beat [2] = '{0, 0};
  int candidate_list [16];
  bit candidate_alive [16];
  int candidate_count = 0;
  bit candidates_done = 1'b0;                 // final pass sent, burst not yet told apart
  longint candidates_done_edge;
  int burst_serial = 0;                       // bursts seen on the links
  longint link_decoder_cycles = 0;
  bit ex_hold [2] = '{1'b0, 1'b0};
  logic [13:0] ex_hold_word [2];
  bit drain_event [2];
  bit drain_final [2];
  int drain_count [2];
  int final_flag_errors = 0;
  int caught_whole = 0;
  int caught_dropped = 0;

  // DECODER STAND-IN

  logic [11:0] standin_le [2][512];
  int standin_count [2] = '{0, 0};
  int reply_state [2] = '{REPLY_IDLE, REPLY_IDLE};
  int reply_delay [2];
  int reply_total [2];
  int reply_index [2];
  logic [11:0] reply_word [2][512];
  bit reply_armed [2] = '{1'b0, 1'b0};
  int reply_gap [2] = '{0, 0};
  bit early_accepted [2] = '{1'b0, 1'b0};
  logic [11:0] early_word [2];
  int early_symbols [2];
  longint set_complete_edge [2] = '{0, 0};
  int set_complete_serial [2] = '{0, 0};
  longint drain_edge [2];
  longint raise_edge [2];
  int gap_record [2];
  int gap_symbols [2];
  int raised_mask = 0;
  logic [1:0] ap_valid_next = 2'b00;
  logic [11:0] ap_data_next [2];
  int reply_delay_low [2] = '{0, 0};
  int reply_delay_high [2] = '{0, 0};
  int reply_gap_percent = 0;
  int reply_gap_max = 0;
  bit early_offer = 1'b0;
  int apriori_beats = 0;
  int apriori_minimum = 0;
  int early_checked = 0;
  int r6_gaps = 0;
  bit damped_seen [4][64];                     // a priori value + 32 taken by each LA_i of a damped burst

  // READY PATTERNS

  int ready_mode [3] = '{READY_HIGH, READY_HIGH, READY_HIGH};   // ex0, ex1, sts
  int ready_percent [3] = '{100, 100, 100};
  int ready_long_chance [3] = '{0, 0, 0};
  int ready_long_max [3] = '{0, 0, 0};
  int ready_low_left [3] = '{0, 0, 0};

  // STATUS MONITOR

  bit sts_hold = 1'b0;
  logic [16:0] sts_hold_word;
  bit sts_in_packet = 1'b0;
  logic [15:0] sts_first;
  bit report_stuck = 1'b0;
  int stuck_commits = 0;
  int priority_checks = 0;

  // RESET MONITORS

  int core_since_release = 100;
  int fe_since_release = 100;
  int core_low_fe_edges = 0;
  bit core_quiet = 1'b0;                       // clk_core out of reset since rst_fe_n rose
  bit fe_release_in_test = 1'b0;               // rst_fe_n rose with test_mode high
  bit reset_asserted = 1'b0;
  int c2_pending = 0;

  // REFERENCE MODEL

  int model_hi [64][2];
  int model_hq [64][2];
  int model_la [512][4];

  function automatic int damp(input int apriori);
    int magnitude;
    magnitude = (3 * (apriori < 0 ? -apriori : apriori)) >> 2;
    return apriori < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int reply_of(input int extrinsic, input int symbol, input bit alternate);
    if (alternate && symbol % 2 == 1)
      return extrinsic;
    return saturate(2 * extrinsic, -32, 31);
  endfunction

  function automatic bit damping_on();
    return control_damping == 1 && damping_revision != 0;
  endfunction

  function automatic int pilots_of(input int geometry);
    return 2 << (geometry & 3);
  endfunction

  function automatic int burst_code(input int length, input int geometry);
    int pilot_code;
    int data_length;
    pilot_code = geometry & 3;
    data_length = (geometry >> 2) & 511;
    if (length > 512)
      return 3;
    if (pilot_code == 3 || data_length == 0 || pilots_of(geometry) + data_length < 8)
      return 1;
    if (length % (pilots_of(geometry) + data_length) != 0)
      return 2;
    return 0;
  endfunction

  function automatic void user_point(input int u, input int v, input int bit0, input int bit1,
                                     output int point_i, output int point_q);
    if (bit0 == 0 && bit1 == 0) begin
      point_i = u;
      point_q = v;
    end else if (bit0 == 1 && bit1 == 1) begin
      point_i = -u;
      point_q = -v;
    end else if (bit0 == 0) begin
      point_i = v;
      point_q = -u;
    end else begin
      point_i = -v;
      point_q = u;
    end
  endfunction

  function automatic void model_burst(input int r);
    int pilots;
    int data_length;
    int period;
    int shift;
    int gain;
    int log2_pilots;
    int symbol;
    pilots = pilots_of(rec_geometry[r]);
    data_length = (rec_geometry[r] >> 2) & 511;
    period = pilots + data_length;
    shift = rec_demod[r] & 7;
    gain = (rec_demod[r] >> 3) & 15;
    log2_pilots = (rec_geometry[r] & 3) + 1;

    // estimates
    for (int s = 0; s < rec_segments[r]; s++) begin
      for (int user = 0; user < 2; user++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < pilots; k++) begin
          int yi;
          int yq;
          int walsh;
          yi = signed_field(int'(sample_pool[rec_sample_at[r] + s * period + k]), 12);
          yq = signed_field(int'(sample_pool[rec_sample_at[r] + s * period + k]) >> 12, 12);
          walsh = (user == 1 && k % 2 == 1) ? -1 : 1;
          sum_i = sum_i + walsh * (yi + yq);
          sum_q = sum_q + walsh * (yq - yi);
        end
        model_hi[s][user] = sum_i >>> log2_pilots;
        model_hq[s][user] = sum_q >>> log2_pilots;
        estimate_pool[rec_estimate_at[r] + 2 * s + user] = {model_hq[s][user][15:0], model_hi[s][user][15:0]};
      end
    end

    // demodulation passes
    for (int n = 0; n < rec_symbols[r]; n++)
      for (int i = 0; i < 4; i++)
        model_la[n][i] = 0;
    for (int pass = 0; pass < rec_passes[r]; pass++) begin
      symbol = 0;
      for (int s = 0; s < rec_segments[r]; s++) begin
        int u0;
        int v0;
        int u1;
        int v1;
        u0 = model_hi[s][0] - model_hq[s][0];
        v0 = model_hi[s][0] + model_hq[s][0];
        u1 = model_hi[s][1] - model_hq[s][1];
        v1 = model_hi[s][1] + model_hq[s][1];
        for (int d = 0; d < data_length; d++) begin
          int yi;
          int yq;
          int cost [16];
          int extrinsic [4];
          int apriori [4];
          logic [23:0] word;
          yi = signed_field(int'(sample_pool[rec_sample_at[r] + s * period + pilots + d]), 12);
          yq = signed_field(int'(sample_pool[rec_sample_at[r] + s * period + pilots + d]) >> 12, 12);
          for (int i = 0; i < 4; i++)
            apriori[i] = rec_damped[r] ? damp(model_la[symbol][i]) : model_la[symbol][i];
          for (int k = 0; k < 16; k++) begin
            int p0i;
            int p0q;
            int p1i;
            int p1q;
            int di;
            int dq;
            int metric;
            user_point(u0, v0, k & 1, (k >> 1) & 1, p0i, p0q);
            user_point(u1, v1, (k >> 2) & 1, (k >> 3) & 1, p1i, p1q);
            di = saturate((2 * yi - (p0i + p1i)) >>> shift, -63, 63);
            dq = saturate((2 * yq - (p0q + p1q)) >>> shift, -63, 63);
            metric = ((di * di + dq * dq) * gain) >> 4;
            if (metric > 127)
              metric = 127;
            cost[k] = metric;
            for (int i = 0; i < 4; i++) begin
              int la;
              la = apriori[i];
              if (((k >> i) & 1) != (la < 0 ? 1 : 0))
                cost[k] = cost[k] + (la < 0 ? -la : la);
            end
          end
          for (int i = 0; i < 4; i++) begin
            int best_one;
            int best_zero;
            best_one = 1000;
            best_zero = 1000;
            for (int k = 0; k < 16; k++) begin
              if ((k >> i) & 1) begin
                if (cost[k] < best_one)
                  best_one = cost[k];
              end else if (cost[k] < best_zero) begin
                best_zero = cost[k];
              end
            end
            extrinsic[i] = saturate(best_one - best_zero - apriori[i], -31, 31);
          end
          word = {extrinsic[3][5:0], extrinsic[2][5:0], extrinsic[1][5:0], extrinsic[0][5:0]};
          expect_pool[rec_expect_at[r] + pass * rec_symbols[r] + symbol] = word;
          for (int i = 0; i < 4; i++)
            model_la[symbol][i] = reply_of(extrinsic[i], symbol, rec_alternate[r]);
          symbol++;
        end
      end
    end
  endfunction

  // Takes the case file's extrinsic words when the burst went in exactly as the file has it,
  // and reports any difference from the bench's own model.
  function automatic void compare_with_case(input int r);
    int index;
    int differences;
    index = rec_case[r];
    if (index < 0 || lib_passes[index] == 0)
      return;
    if (lib_geometry[index] != rec_geometry[r] || lib_demod[index] != rec_demod[r] || lib_length[index] != rec_length[r])
      return;
    for (int i = 0; i < rec_length[r]; i++)
      if (sample_pool[rec_sample_at[r] + i] != case_words[lib_sample_at[index] + i][23:0])
        return;
    differences = 0;

    // a damping case run without DAMPING must still differ from its file, or the run shows nothing
    if (rec_damped[r] != lib_damped[index]) begin
      for (int i = 0; i < rec_passes[r] * rec_symbols[r]; i++)
        if (expect_pool[rec_expect_at[r] + i] != case_words[lib_extrinsic_at[index] + i][23:0])
          differences++;
      if (lib_damped[index] && differences == 0)
        fail($sformatf("case %0d gives the same LLRs with and without DAMPING", index));
      return;
    end
    for (int i = 0; i < rec_passes[r] * rec_symbols[r]; i++) begin
      if (expect_pool[rec_expect_at[r] + i] != case_words[lib_extrinsic_at[index] + i][23:0])
        differences++;
      expect_pool[rec_expect_at[r] + i] = case_words[lib_extrinsic_at[index] + i][23:0];
    end
    for (int i = 0; i < 2 * rec_segments[r]; i++)
      if (estimate_pool[rec_estimate_at[r] + i] != case_words[lib_estimate_at[index] + i])
        differences++;
    if (differences != 0)
      fail($sformatf("bench model and case %0d differ in %0d words", index, differences));
  endfunction

  function automatic logic [11:0] expected_word(input int r, input int pass, input int beat, input int user);
    logic [23:0] word;
    word = expect_pool[rec_expect_at[r] + pass * rec_symbols[r] + beat];
    return user == 1 ? word[23:12] : word[11:0];
  endfunction

  function automatic logic [11:0] apriori_of(input logic [11:0] extrinsic, input int symbol, input bit alternate);
    int low;
    int high;
    low = reply_of(signed_field(int'(extrinsic[5:0]), 6), symbol, alternate);
    high = reply_of(signed_field(int'(extrinsic[11:6]), 6), symbol, alternate);
    if (low == -32)
      apriori_minimum++;
    if (high == -32)
      apriori_minimum++;
    return {high[5:0], low[5:0]};
  endfunction

  // HANDOVER

  function automatic void handover();
    int r;
    int period;
    r = rec_count;
    if (r >= RECORDS) begin
      fail("too many bursts for the bench");
      return;
    end
    rec_count++;
    rec_case[r] = open_case;
    rec_length[r] = open_count;
    rec_geometry[r] = open_geometry;
    rec_demod[r] = open_demod;
    rec_code[r] = burst_code(open_count, open_geometry);
    rec_sequence[r] = sequence_next;
    rec_side[r] = side_next;
    sequence_next = (sequence_next + 1) % 256;
    side_next = 1 - side_next;
    rec_sample_at[r] = open_sample_at;
    rec_optional[r] = 1'b0;
    rec_absent[r] = 1'b0;
    rec_ex_state[r] = 0;
    rec_reported[r] = 1'b0;
    rec_errors[r] = 0;
    rec_tag[r] = current_tag;
    rec_handover_edge[r] = longint'($floor(($realtime - core_phase) / core_period + 1.0e-6)) + 1;
    rec_done_edge[r] = 0;
    rec_decoder_cycles[r] = 0;
    rec_symbols[r] = 0;
    rec_passes[r] = 0;
    rec_segments[r] = 0;
    rec_damped[r] = damping_on();
    rec_alternate[r] = open_case >= 0 && lib_damped[open_case];
    burst_open = 1'b0;
    last_record = r;
    if (rec_code[r] == 0) begin
      period = pilots_of(open_geometry) + ((open_geometry >> 2) & 511);
      rec_segments[r] = open_count / period;
      rec_symbols[r] = rec_segments[r] * ((open_geometry >> 2) & 511);
      rec_passes[r] = ((open_demod >> 7) & 3) + 1;
      rec_expect_at[r] = expect_top;
      expect_top = expect_top + rec_passes[r] * rec_symbols[r];
      rec_estimate_at[r] = estimate_top;
      estimate_top = estimate_top + 2 * rec_segments[r];
      if (expect_top > 262144 || estimate_top > 65536) begin
        fail("bench pools overflow");
        expect_top = 0;
        estimate_top = 0;
      end
      model_burst(r);
      compare_with_case(r);
    end
    if (open_case >= 0 && open_count == lib_length[open_case] && rec_geometry[r] == lib_geometry[open_case]
        && rec_demod[r] == lib_demod[open_case] && (rec_code[r] == 0) != (lib_passes[open_case] != 0))
      fail($sformatf("case %0d result disagrees with the burst check (code %0d)", open_case, rec_code[r]));
  endfunction

  function automatic void add_sample(input logic [23:0] data);
    if (open_count < 512) begin
      sample_pool[open_sample_at + open_count] = data;
      sample_top = open_sample_at + open_count + 1;
    end
    if (open_count < 513)
      open_count++;
  endfunction

  function automatic void open_burst();
    if (burst_open)
      dropped_bursts++;
    burst_open = 1'b1;
    open_count = 0;
    if (sample_top > 65536 - 520)
      sample_top = 0;
    open_sample_at = sample_top;
    open_geometry = geometry_reg;
    open_demod = demod_reg;
    open_case = driver_case;
  endfunction

  function automatic void register_write(input int address, input int value);
    if (address == ADDRESS_GEOMETRY) begin
      geometry_reg = value & 'h7FF;
    end else if (address == ADDRESS_DEMOD) begin
      demod_reg = value & 'h1FF;
    end else begin
      if (address == ADDRESS_CONTROL) begin
        if (!control_write_open)
          control_before = control_run | control_damping << 1;
        control_run = value & 1;
        control_damping = (value >> 1) & 1;
        control_write_open = 1'b1;
        control_write_serial = request_serial;
      end
      request_serial++;
    end
  endfunction

  function automatic void readback_request(input int address, input int argument);
    int i;
    i = read_tail;
    if (i >= READS) begin
      fail("too many readback requests for the bench");
      return;
    end
    read_tail++;
    read_address[i] = address;
    read_argument[i] = argument;
    read_optional[i] = 1'b0;
    read_answered[i] = 1'b0;
    read_serial[i] = request_serial;
    read_core_epoch[i] = core_reset_count;
    read_issue_edge[i] = core_edge_index();
    read_idle[i] = bench_idle();
    read_burst[i] = link_record() >= 0 ? burst_serial : -1;
    read_pass[i] = ex_pass;
    read_beats[i] = ex_beat[0] + ex_beat[1];
    read_alternate[i] = -1;
    read_low[i] = 0;
    request_serial++;
    case (address)
      ADDRESS_GEOMETRY: begin
        read_kind[i] = READ_EXACT;
        read_expect[i] = geometry_reg;
      end
      ADDRESS_DEMOD: begin
        read_kind[i] = READ_EXACT;
        read_expect[i] = demod_reg;
      end
      ADDRESS_CONTROL: begin
        read_kind[i] = READ_CONTROL;
        read_expect[i] = control_run | control_damping << 1;
        read_alternate[i] = control_ambiguous ? control_alternate : -1;
      end
      ADDRESS_STATE: begin
        read_kind[i] = READ_STATE;
        read_expect[i] = 0;
      end
      ADDRESS_DONE: begin
        read_kind[i] = READ_DONE;
        read_low[i] = done_reports;
      end
      ADDRESS_REJECT: begin
        read_kind[i] = READ_REJECT;
        read_low[i] = reject_reports;
      end
      ADDRESS_ESTIMATE: begin
        int owner;
        int word;
        int hi;
        int hq;
        read_kind[i] = READ_ANY;
        owner = estimate_record[argument & 63];
        if (read_idle[i] && owner >= 0 && (argument & 63) < rec_segments[owner]) begin
          word = int'(estimate_pool[rec_estimate_at[owner] + 2 * (argument & 63) + ((argument >> 6) & 1)]);
          hi = signed_field(word, 16);
          hq = signed_field(word >> 16, 16);
          read_kind[i] = READ_ESTIMATE;
          case ((argument >> 7) & 3)
            0: read_expect[i] = (hi - hq) & 'hFFFF;
            1: read_expect[i] = (hi + hq) & 'hFFFF;
            2: read_expect[i] = hi & 'hFFFF;
            default: read_expect[i] = hq & 'hFFFF;
          endcase
        end
      end
      default: begin
        read_kind[i] = READ_EXACT;
        read_expect[i] = 0;
      end
    endcase
  endfunction

  function automatic void chn_accept(input logic [2:0] kind, input logic [23:0] data);
    case (kind)
      KIND_FIRST, KIND_SINGLE: begin
        open_burst();
        add_sample(data);
        if (kind == KIND_SINGLE)
          handover();
      end
      KIND_SAMPLE, KIND_LAST: begin
        if (burst_open) begin
          add_sample(data);
          if (kind == KIND_LAST)
            handover();
        end else begin
          discarded_samples++;
        end
      end
      KIND_WRITE:
        register_write(int'(data[23:16]), int'(data[15:0]));
      KIND_READ:
        readback_request(int'(data[23:16]), int'(data[15:0]));
      default:
        reserved_words++;
    endcase
  endfunction

  function automatic bit bench_idle();
    if (burst_open)
      return 1'b0;
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit records_settled();
    while (rec_scan_from < rec_count && (rec_absent[rec_scan_from] || rec_reported[rec_scan_from]))
      rec_scan_from++;
    if (ex_record >= 0 || candidate_count > 0)
      return 1'b0;
    for (int r = rec_scan_from; r < rec_count; r++) begin
      if (rec_absent[r] || rec_reported[r])
        continue;
      if (rec_code[r] == 0) begin
        if (rec_ex_state[r] != 0 || !rec_optional[r])
          return 1'b0;
      end else if (!rec_optional[r]) begin
        return 1'b0;
      end
    end
    return !required_read_waiting();
  endfunction

  function automatic bit optional_open();
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r] && rec_optional[r])
        return 1'b1;
    if (held_count > 0)
      return 1'b1;
    for (int i = read_head; i < read_tail; i++)
      if (!read_answered[i] && read_optional[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Optional work that has not shown up after the settle time is taken as dropped, so a later
  // appearance is reported as unexpected.
  function automatic void close_optional();
    for (int r = rec_scan_from; r < rec_count; r++) begin
      if (rec_absent[r] || rec_reported[r])
        continue;
      if (rec_optional[r] && (rec_code[r] != 0 || rec_ex_state[r] == 0))
        drop_record(r);
    end
    if (history_count > 0)
      close_histories();
    for (int i = read_head; i < read_tail; i++)
      if (!read_answered[i] && read_optional[i])
        read_answered[i] = 1'b1;
  endfunction

  // RESET MODELS

  function automatic void drop_record(input int r);
    rec_absent[r] = 1'b1;
    caught_dropped++;
  endfunction

  // While both domains are in reset every buffer is emptied, so nothing handed over before survives.
  function automatic void drop_unreported();
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r])
        drop_record(r);
  endfunction

  function automatic void fe_reset_model();
    fe_reset_count++;
    reset_asserted = 1'b1;
    burst_open = 1'b0;
    geometry_reg = GEOMETRY_RESET;
    demod_reg = demod_reset;
    sequence_next = 0;
    side_next = 0;
    if (rst_core_n === 1'b0)
      drop_unreported();
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r] && rec_ex_state[r] == 0)
        rec_optional[r] = 1'b1;
    for (int i = read_head; i < read_tail; i++)
      if (!read_answered[i])
        read_optional[i] = 1'b1;
    if (control_write_open) begin
      if (!control_ambiguous) begin
        control_ambiguous = 1'b1;
        control_alternate = control_before;
      end
    end
  endfunction

  function automatic void core_reset_model();
    bit taken;
    int first_live;
    core_reset_count++;
    reset_asserted = 1'b1;

    // burst on the links
    // Exactly one live candidate is on the links. The earliest is gone whichever it is, because it either ran
    // or was passed over, and each later live one may still be waiting, so it becomes optional.
    taken = ex_record >= 0 || candidate_count > 0;
    if (ex_record >= 0)
      drop_record(ex_record);
    first_live = -1;
    for (int c = 0; c < candidate_count; c++) begin
      if (first_live < 0) begin
        drop_record(candidate_list[c]);
        if (candidate_alive[c])
          first_live = c;
      end else if (candidate_alive[c]) begin
        rec_optional[candidate_list[c]] = 1'b1;
      end
    end

    // bursts whose report was not sent
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r] && rec_code[r] == 0 && rec_ex_state[r] == 2) begin
        drop_record(r);
        taken = 1'b1;
      end

    // rejected burst whose report was cut after its first beat
    if (!taken && sts_in_packet && sts_first[15:12] == 4'b0010)
      for (int r = rec_scan_from; r < rec_count; r++)
        if (!rec_absent[r] && !rec_reported[r] && rec_code[r] == int'(sts_first[11:10])
            && rec_length[r] == int'(sts_first[9:0])) begin
          rec_optional[r] = 1'b1;
          taken = 1'b1;
          break;
        end

    // burst that may have been taken and sent no beat
    // It runs again only if the reset fell within two clk_fe periods of its take, which no port shows. The
    // core takes bursts in order, so any waiting one up to the first that must run may be the one.
    if (!taken)
      for (int r = rec_scan_from; r < rec_count; r++) begin
        bit required;
        if (rec_absent[r] || rec_reported[r] || rec_ex_state[r] != 0)
          continue;
        required = !rec_optional[r];
        rec_optional[r] = 1'b1;
        if (required)
          break;
      end

    // clk_fe in reset as well
    if (rst_fe_n === 1'b0)
      drop_unreported();

    // link and stand-in state
    ex_record = -1;
    ex_pass = 0;
    ex_beat[0] = 0;
    ex_beat[1] = 0;
    candidate_count = 0;
    candidates_done = 1'b0;
    ex_hold[0] = 1'b0;
    ex_hold[1] = 1'b0;
    for (int u = 0; u < 2; u++) begin
      standin_count[u] = 0;
      reply_state[u] = REPLY_IDLE;
      reply_armed[u] = 1'b0;
      reply_gap[u] = 0;
      early_accepted[u] = 1'b0;
    end
    raised_mask = 0;
    ap_valid_next = 2'b00;
    sts_hold = 1'b0;
    sts_in_packet = 1'b0;
    report_stuck = 1'b0;
    for (int i = read_head; i < read_tail; i++)
      if (!read_answered[i])
        read_optional[i] = 1'b1;
    if (control_write_open) begin
      control_ambiguous = 1'b1;
      control_alternate = 1;
    end else begin
      control_run = 1;
      control_damping = 0;
      control_ambiguous = 1'b0;
    end
    for (int s = 0; s < 64; s++)
      estimate_record[s] = -1;
    done_reports = 0;
    reject_reports = 0;
    done_bursts = 0;
    c2_pending = 1;
  endfunction

  // Asserts the chosen resets together for the given time, away from clock edges.
  task automatic pulse_reset(input bit fe, input bit core, input real length);
    avoid_edges();
    if (verbose)
      $display("%s: %s%s asserted after clk_core edge %0d, clk_fe edge %0d", stamp(), fe ? "rst_fe_n " : "",
               core ? "rst_core_n " : "", core_edge_index(), fe_edge_index());
    if (fe) begin
      fe_reset_model();
      rst_fe_n = 1'b0;
    end
    if (core) begin
      core_reset_model();
      rst_core_n = 1'b0;
    end
    #(length);
    avoid_edges();
    if (fe)
      rst_fe_n = 1'b1;
    if (core)
      rst_core_n = 1'b1;
  endtask

  // EXTRINSIC LINKS

  function automatic bit beat_matches(input int r, input int pass, input int beat, input int user,
                                      input logic [11:0] data, input logic last, input logic final_mark);
    if (beat >= rec_symbols[r])
      return 1'b0;
    if (data != expected_word(r, pass, beat, user))
      return 1'b0;
    if (last != (beat == rec_symbols[r] - 1))
      return 1'b0;
    if (final_mark != (pass == rec_passes[r] - 1))
      return 1'b0;
    return 1'b1;
  endfunction

  // Burst whose beats are on the links: the settled record, else the earliest live candidate.
  function automatic int link_record();
    if (ex_record >= 0)
      return ex_record;
    if (candidates_done)
      return -1;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c])
        return candidate_list[c];
    return -1;
  endfunction

  function automatic int candidate_index(input int r);
    for (int c = 0; c < candidate_count; c++)
      if (candidate_list[c] == r)
        return c;
    return -1;
  endfunction

  // Settles the burst on the links. Candidates ahead of it were passed over, and those behind it still wait.
  function automatic void commit_record(input int r);
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_list[c] == r)
        break;
      drop_record(candidate_list[c]);
    end
    if (rec_optional[r])
      caught_whole++;
    candidate_count = 0;
    if (candidates_done) begin
      rec_ex_state[r] = 2;
      candidates_done = 1'b0;
    end else begin
      ex_record = r;
      rec_ex_state[r] = 1;
    end
    for (int s = 0; s < rec_segments[r]; s++)
      estimate_record[s] = r;
    if (c2_pending != 0) begin
      rec_tag[r] = rec_tag[r] | (1 << C2);
      c2_pending = 0;
    end
  endfunction

  // Candidates for a burst that starts on the links: every waiting burst up to the first that must run.
  function automatic void build_candidates();
    candidate_count = 0;
    for (int r = rec_scan_from; r < rec_count && candidate_count < 16; r++) begin
      if (rec_code[r] != 0 || rec_absent[r] || rec_ex_state[r] != 0 || rec_reported[r])
        continue;
      candidate_list[candidate_count] = r;
      candidate_alive[candidate_count] = 1'b1;
      candidate_count++;
      if (rec_damped[r] != damping_on()) begin
        rec_damped[r] = damping_on();
        model_burst(r);
        compare_with_case(r);
      end
      if (!rec_optional[r])
        break;
    end
    if (candidate_count == 0)
      return;
    burst_serial++;
    link_decoder_cycles = 0;
    if (report_stuck) begin
      stuck_commits++;
      if (stuck_commits > 1)
        fail($sformatf("burst %0d started while a burst report waited on the status port", candidate_list[0]));
    end
  endfunction

  function automatic void record_fail(input int r, input string message);
    rec_errors[r]++;
    count_checks(rec_tag[r]);
    fail(message);
  endfunction

  // Every beat is checked against each live candidate. One that misses is out, and the burst settles when one
  // candidate is left or when its report names one.
  function automatic void extrinsic_beat(input int user, input logic [11:0] data, input logic last,
                                         input logic final_mark, input longint edge_index);
    int r;
    int beat;
    int alive;
    int chosen;
    if (ex_record < 0 && candidates_done) begin
      fail($sformatf("ex%0d beat %03h of a new burst before the report of burst %0d, which ended at clk_core edge %0d",
                     user, data, link_record(), candidates_done_edge));
      for (int c = 0; c < candidate_count; c++)
        if (candidate_alive[c]) begin
          commit_record(candidate_list[c]);
          break;
        end
    end
    if (ex_record < 0 && candidate_count == 0) begin
      build_candidates();
      if (candidate_count == 0) begin
        fail($sformatf("ex%0d beat %03h with no burst waiting for its extrinsic LLRs", user, data));
        return;
      end
    end
    r = link_record();
    beat = ex_beat[user];
    if (beat >= rec_symbols[r]) begin
      record_fail(r, $sformatf("ex%0d sent a beat after pass %0d of burst %0d while ex%0d had not sent that pass (R5)",
                               user, ex_pass + 1, r, 1 - user));
      if ((rec_tag[r] & (1 << R5)) == 0)
        check_miss[R5]++;
      return;
    end
    if (ex_record >= 0) begin
      if (!beat_matches(r, ex_pass, beat, user, data, last, final_mark)) begin
        record_fail(r, $sformatf("ex%0d pass %0d beat %0d of burst %0d (sequence %0d): expected %03h last %0d final %0d, seen %03h last %0d final %0d",
                                 user, ex_pass + 1, beat, r, rec_sequence[r], expected_word(r, ex_pass, beat, user),
                                 beat == rec_symbols[r] - 1, ex_pass == rec_passes[r] - 1, data, last, final_mark));
        if (final_mark != (ex_pass == rec_passes[r] - 1)) begin
          final_flag_errors++;
          check_miss[C1]++;
        end
      end
    end else begin
      alive = 0;
      chosen = -1;
      for (int c = 0; c < candidate_count; c++) begin
        if (!candidate_alive[c])
          continue;
        if (!beat_matches(candidate_list[c], ex_pass, beat, user, data, last, final_mark))
          candidate_alive[c] = 1'b0;
        else begin
          alive++;
          if (chosen < 0)
            chosen = candidate_list[c];
        end
      end
      if (alive == 0) begin
        record_fail(r, $sformatf("ex%0d pass %0d beat %0d of burst %0d (sequence %0d): expected %03h last %0d final %0d, seen %03h last %0d final %0d",
                                 user, ex_pass + 1, beat, r, rec_sequence[r], expected_word(r, ex_pass, beat, user),
                                 beat == rec_symbols[r] - 1, ex_pass == rec_passes[r] - 1, data, last, final_mark));
        if (final_mark != (ex_pass == rec_passes[r] - 1))
          final_flag_errors++;
        commit_record(r);
      end else if (alive == 1) begin
        commit_record(chosen);
      end
    end
    ex_beat[user]++;

    // pass complete on both links
    r = link_record();
    if (r >= 0 && ex_beat[0] >= rec_symbols[r] && ex_beat[1] >= rec_symbols[r]) begin
      ex_beat[0] = 0;
      ex_beat[1] = 0;
      if (ex_pass == rec_passes[r] - 1) begin
        if (ex_record >= 0) begin
          rec_ex_state[r] = 2;
          rec_done_edge[r] = edge_index;
          rec_decoder_cycles[r] = link_decoder_cycles;
          ex_record = -1;
        end else begin
          candidates_done = 1'b1;
          candidates_done_edge = edge_index;
          for (int c = 0; c < candidate_count; c++)
            if (candidate_alive[c]) begin
              rec_done_edge[candidate_list[c]] = edge_index;
              rec_decoder_cycles[candidate_list[c]] = link_decoder_cycles;
            end
        end
        done_bursts++;
        ex_pass = 0;
      end else begin
        ex_pass++;
      end
    end
  endfunction

  function automatic void extrinsic_monitor(input longint edge_index);
    for (int u = 0; u < 2; u++) begin
      drain_event[u] = 1'b0;
      if (ex_hold[u] && (ex_valid[u] !== 1'b1 || {ex_last[u], ex_final[u], ex_data[u]} !== ex_hold_word[u]))
        fail($sformatf("ex%0d dropped or changed a beat before it was accepted", u));
      if (ex_valid[u] === 1'b1 && ex_ready[u] === 1'b1) begin
        extrinsic_beat(u, ex_data[u], ex_last[u], ex_final[u], edge_index);
        if (standin_count[u] < 512)
          standin_le[u][standin_count[u]] = ex_data[u];
        standin_count[u]++;
        if (ex_last[u] === 1'b1) begin
          drain_event[u] = 1'b1;
          drain_final[u] = ex_final[u];
          drain_count[u] = standin_count[u];
          standin_count[u] = 0;
          if (drain_count[u] > 512)
            fail($sformatf("ex%0d pass of %0d beats", u, drain_count[u]));
        end
      end
      ex_hold[u] = ex_valid[u] === 1'b1 && ex_ready[u] !== 1'b1;
      ex_hold_word[u] = {ex_last[u], ex_final[u], ex_data[u]};
    end
  endfunction

  // DECODER STAND-IN

  function automatic void standin_step(input longint edge_index);
    int r;
    r = link_record();
    for (int u = 0; u < 2; u++) begin
      int upcoming;

      // a priori beat of the last cycle
      if (ap_valid[u] && ap_ready[u] === 1'b1) begin
        int owner;
        apriori_beats++;
        owner = reply_state[u] == REPLY_EARLY ? r : gap_record[u];
        if (owner >= 0 && rec_damped[owner]) begin
          damped_seen[2 * u][signed_field(int'(ap_data[u][5:0]), 6) + 32] = 1'b1;
          damped_seen[2 * u + 1][signed_field(int'(ap_data[u][11:6]), 6) + 32] = 1'b1;
        end
        if (reply_state[u] == REPLY_EARLY) begin
          int other;
          other = 1 - u;
          early_checked++;
          if ((reply_state[other] != REPLY_IDLE && reply_state[other] != REPLY_EARLY) || set_complete_serial[other] < set_complete_serial[u])
            fail($sformatf("ap%0d took the first beat of the next set while ap%0d still sent the current one", u, other));
          else if (edge_index < (set_complete_edge[0] > set_complete_edge[1] ? set_complete_edge[0] : set_complete_edge[1]) + early_symbols[u])
            fail($sformatf("ap%0d took an a priori beat %0d cycles after both sets were complete, while the next pass of %0d symbols ran",
                           u, edge_index - (set_complete_edge[0] > set_complete_edge[1] ? set_complete_edge[0] : set_complete_edge[1]), early_symbols[u]));
          early_accepted[u] = 1'b1;
        end else if (reply_state[u] == REPLY_SEND) begin
          reply_index[u]++;
          if (reply_index[u] >= reply_total[u]) begin
            reply_state[u] = REPLY_IDLE;
            reply_armed[u] = 1'b0;
            set_complete_edge[u] = edge_index;
            set_complete_serial[u]++;
          end else if (reply_gap_percent > 0 && chance(STREAM_APRIORI, reply_gap_percent)) begin
            reply_gap[u] = range(STREAM_APRIORI, 1, reply_gap_max);
          end
        end else begin
          fail($sformatf("ap%0d beat accepted while the stand-in offered none", u));
        end
      end else if (ap_valid[u] && reply_armed[u]) begin
        fail_check(R6, $sformatf("ap%0d beat %0d offered after the pass drained and not accepted", u, reply_index[u]));
      end

      // pass drained on this link
      if (drain_event[u] && !drain_final[u]) begin
        for (int i = 0; i < drain_count[u] && i < 512; i++)
          reply_word[u][i] = apriori_of(standin_le[u][i], i, r >= 0 && rec_alternate[r]);
        reply_total[u] = drain_count[u];
        drain_edge[u] = edge_index;
        gap_record[u] = r;
        gap_symbols[u] = drain_count[u];
        reply_armed[u] = 1'b1;
        r6_gaps++;
        if (reply_state[u] == REPLY_EARLY) begin
          if (early_accepted[u]) begin
            reply_index[u] = 1;
          end else begin
            reply_index[u] = 0;
            reply_word[u][0] = early_word[u];
          end
          reply_state[u] = REPLY_SEND;
          raise_edge[u] = edge_index;
          raised_mask = raised_mask | (1 << u);
        end else begin
          reply_state[u] = REPLY_DELAY;
          reply_index[u] = 0;
          reply_delay[u] = range(STREAM_APRIORI, reply_delay_low[u], reply_delay_high[u]);
        end
        early_accepted[u] = 1'b0;
        if (reply_index[u] >= reply_total[u]) begin
          reply_state[u] = REPLY_IDLE;
          reply_armed[u] = 1'b0;
          set_complete_edge[u] = edge_index;
          set_complete_serial[u]++;
        end
      end else if (drain_event[u] && drain_final[u] && reply_state[u] == REPLY_EARLY) begin
        fail($sformatf("ex%0d marked final a pass that the bench expected to be followed by a priori", u));
        reply_state[u] = REPLY_IDLE;
      end

      // reply delay
      if (reply_state[u] == REPLY_DELAY) begin
        if (reply_delay[u] <= 0) begin
          reply_state[u] = REPLY_SEND;
          raise_edge[u] = edge_index;
          raised_mask = raised_mask | (1 << u);
        end else begin
          reply_delay[u]--;
        end
      end

      // first beat of the next set offered during the pass
      if (early_offer && reply_state[u] == REPLY_IDLE && !early_accepted[u] && r >= 0 && !drain_event[u]
          && set_complete_edge[u] == edge_index) begin
        upcoming = ex_beat[u] >= rec_symbols[r] ? ex_pass + 1 : ex_pass;
        if (upcoming < rec_passes[r] - 1) begin
          early_word[u] = apriori_of(expected_word(r, upcoming, 0, u), 0, rec_alternate[r]);
          early_symbols[u] = rec_symbols[r];
          reply_state[u] = REPLY_EARLY;
        end
      end

      // next beat
      if (reply_state[u] == REPLY_EARLY) begin
        ap_valid_next[u] = !early_accepted[u];
        ap_data_next[u] = early_word[u];
      end else if (reply_state[u] == REPLY_SEND && reply_gap[u] == 0) begin
        ap_valid_next[u] = 1'b1;
        ap_data_next[u] = reply_word[u][reply_index[u]];
      end else begin
        ap_valid_next[u] = 1'b0;
        if (reply_gap[u] > 0)
          reply_gap[u]--;
      end
    end

    // decoder time of the gap: the wait for both valids plus one cycle a beat
    if (raised_mask == 3) begin
      longint drained;
      longint raised;
      drained = drain_edge[0] > drain_edge[1] ? drain_edge[0] : drain_edge[1];
      raised = raise_edge[0] > raise_edge[1] ? raise_edge[0] : raise_edge[1];
      if (gap_record[0] >= 0)
        link_decoder_cycles += (raised - drained) + gap_symbols[0];
      raised_mask = 0;
    end
  endfunction

  // STATUS PORT

  // CONTROL bit 1 is DAMPING in the ECO revision and reads zero in the base one. Until a
  // readback shows which, either is taken.
  function automatic bit control_matches(input int value, input int expected);
    if ((value & ~3) != 0 || (value & 1) != (expected & 1))
      return 1'b0;
    if (damping_revision == 1)
      return (value & 2) == (expected & 2);
    if (damping_revision == 0)
      return (value & 2) == 0;
    return (value & 2) == 0 || (value & 2) == (expected & 2);
  endfunction

  function automatic void side_settles(input int side);
    int alive;
    int chosen;
    alive = 0;
    chosen = -1;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_alive[c] && side != rec_side[candidate_list[c]])
        candidate_alive[c] = 1'b0;
      if (candidate_alive[c]) begin
        alive++;
        chosen = candidate_list[c];
      end
    end
    if (alive == 1)
      commit_record(chosen);
  endfunction

  // Checks a response value against request i and changes no model state, so that it can be tried on every
  // request that the response may answer. live is set for a STATE read during the burst on the links.
  function automatic bit read_value_fits(input int i, input int value, input bit report, output bit live);
    int side;
    int pass;
    bit good;
    good = 1'b1;
    live = 1'b0;
    case (read_kind[i])
      READ_EXACT, READ_ESTIMATE:
        good = value == read_expect[i];
      READ_CONTROL:
        good = control_matches(value, read_expect[i]) || (read_alternate[i] >= 0 && control_matches(value, read_alternate[i]));
      READ_IDLE_STATE:
        good = (value & 'hFFFD) == 0;
      READ_STATE: begin
        side = (value >> 1) & 1;
        pass = (value >> 2) & 7;
        if ((value & 'hFFE0) != 0 || pass > 4)
          good = 1'b0;
        else if (read_idle[i] && bench_idle() && read_core_epoch[i] == core_reset_count)
          good = (value & 'hFFFD) == 0;
        else if (read_burst[i] >= 0 && read_burst[i] == burst_serial && link_record() >= 0
                 && read_core_epoch[i] == core_reset_count) begin
          int r;
          int low;
          int high;
          bit side_seen;
          r = link_record();
          low = read_pass[i] + (read_beats[i] == 0 ? 0 : 1);
          if (low < 1)
            low = 1;
          high = ex_pass + 2;
          if (high > rec_passes[r])
            high = rec_passes[r];

          // SIDE also settles live candidates
          side_seen = ex_record >= 0 ? side == rec_side[r] : 1'b0;
          for (int c = 0; c < candidate_count; c++)
            if (candidate_alive[c] && side == rec_side[candidate_list[c]])
              side_seen = 1'b1;
          good = (value & 1) == 1 && side_seen && pass >= low && pass <= high;
          if (!good && report)
            fail($sformatf("STATE read during pass %0d of burst %0d: expected BUSY 1, SIDE %0d, PASS %0d to %0d",
                           ex_pass + 1, r, rec_side[r], low, high));
          live = good && ex_record < 0;
        end
      end
      READ_DONE:
        if (read_core_epoch[i] == core_reset_count)
          good = value >= read_low[i] && value <= done_bursts;
      READ_REJECT:
        if (read_core_epoch[i] == core_reset_count)
          good = value >= read_low[i] && value <= reject_reports + 1;
      default:
        good = 1'b1;
    endcase
    if (!good && report)
      fail($sformatf("readback of address %02h (argument %04h, requested at clk_core edge %0d, answered at %0d): expected %04h%s, seen %04h",
                     read_address[i], read_argument[i], read_issue_edge[i], read_answer_edge[i],
                     read_kind[i] == READ_DONE || read_kind[i] == READ_REJECT ? read_low[i] : read_expect[i],
                     read_kind[i] == READ_DONE ? $sformatf(" to %0d", done_bursts) :
                     read_kind[i] == READ_REJECT ? $sformatf(" to %0d", reject_reports + 1) :
                     read_kind[i] == READ_CONTROL && read_alternate[i] >= 0 ? $sformatf(" or %04h", read_alternate[i]) : "",
                     value));
    return good;
  endfunction

  function automatic void read_value_effects(input int i, input int value);
    if (read_kind[i] == READ_CONTROL && damping_revision < 0) begin
      if ((value & 2) != 0)
        damping_revision = 1;
      else if ((read_expect[i] & 2) != 0 && read_alternate[i] < 0)
        damping_revision = 0;
    end
    if (read_kind[i] == READ_CONTROL && read_serial[i] > control_write_serial) begin
      control_run = value & 1;
      control_damping = (value >> 1) & 1;
      control_ambiguous = 1'b0;
      control_write_open = 1'b0;
    end
    if (read_serial[i] > control_write_serial)
      control_write_open = 1'b0;
  endfunction

  // Requests before i that no held response answered are lost.
  function automatic void answer_request(input int i, input int value, input longint edge_index);
    for (int c = read_head; c < i; c++)
      read_answered[c] = 1'b1;
    read_answered[i] = 1'b1;
    read_answer_edge[i] = edge_index;
    read_value_effects(i, value);
    while (read_head < read_tail && read_answered[read_head])
      read_head++;
  endfunction

  // Two requests that leave the control model alike when they take a response.
  function automatic bit same_effects(input int a, input int b);
    if (a == b)
      return 1'b1;
    if ((read_serial[a] > control_write_serial) != (read_serial[b] > control_write_serial))
      return 1'b0;
    if (read_kind[a] != READ_CONTROL && read_kind[b] != READ_CONTROL)
      return 1'b1;
    return read_kind[a] == read_kind[b] && read_expect[a] == read_expect[b] && read_alternate[a] == read_alternate[b];
  endfunction

  // Histories that wait at the same request and differ only in picks with the same effects lead to the same
  // later checks, so one of them is kept.
  function automatic bit same_history(input int a, input int b);
    if (history_next[a] != history_next[b])
      return 1'b0;
    for (int k = 0; k < held_count; k++)
      if (!same_effects(history_pick[a][k], history_pick[b][k]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void settle_histories();
    while (held_count > 0) begin
      bit agreed;
      int kept;
      agreed = 1'b1;
      for (int h = 1; h < history_count; h++)
        if (history_pick[h][0] != history_pick[0][0])
          agreed = 1'b0;
      if (!agreed)
        return;
      answer_request(history_pick[0][0], held_value[0], held_edge[0]);

      // drop the settled response
      for (int k = 1; k < held_count; k++) begin
        held_value[k - 1] = held_value[k];
        held_edge[k - 1] = held_edge[k];
        for (int h = 0; h < history_count; h++)
          history_pick[h][k - 1] = history_pick[h][k];
      end
      held_count--;

      // merge histories that now agree
      kept = 0;
      for (int h = 0; h < history_count; h++) begin
        bit repeated;
        repeated = 1'b0;
        for (int g = 0; g < kept; g++)
          if (same_history(g, h))
            repeated = 1'b1;
        if (!repeated) begin
          history_next[kept] = history_next[h];
          history_pick[kept] = history_pick[h];
          kept++;
        end
      end
      history_count = kept;
    end
    for (int c = read_head; c < history_next[0]; c++)
      read_answered[c] = 1'b1;
    while (read_head < read_tail && read_answered[read_head])
      read_head++;
    history_count = 0;
  endfunction

  function automatic bit history_waits_required(input int h);
    for (int c = history_next[h]; c < read_tail; c++)
      if (!read_answered[c] && !read_optional[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // True while every history still waits for a required response.
  function automatic bit required_read_waiting();
    if (history_count == 0) begin
      for (int i = read_head; i < read_tail; i++)
        if (!read_answered[i] && !read_optional[i])
          return 1'b1;
      return 1'b0;
    end
    for (int h = 0; h < history_count; h++)
      if (!history_waits_required(h))
        return 1'b0;
    return 1'b1;
  endfunction

  // At the settle time no further response is due, so the histories that wait for a required one are out.
  // Of the rest, the one whose held responses answered the latest requests is kept, since a dropped request is
  // older than the ones taken after it.
  function automatic void close_histories();
    int chosen;
    chosen = -1;
    for (int h = 0; h < history_count; h++)
      if (!history_waits_required(h) && (chosen < 0 || history_next[h] > history_next[chosen]))
        chosen = h;
    if (chosen < 0)
      chosen = history_count - 1;
    history_next[0] = history_next[chosen];
    history_pick[0] = history_pick[chosen];
    history_count = 1;
    settle_histories();
  endfunction

  function automatic void readback_response(input int address, input int value, input longint edge_index);
    int next_count;
    int next_at [4 * HISTORIES];
    int next_pick [4 * HISTORIES][HELD];
    bit live;
    bit all_live;
    int oldest;

    if (history_count == 0) begin
      history_count = 1;
      history_next[0] = read_head;
    end

    // every request that each history can hand the response to
    next_count = 0;
    all_live = 1'b1;
    for (int h = 0; h < history_count; h++)
      for (int c = history_next[h]; c < read_tail; c++) begin
        if (read_answered[c])
          continue;
        if (read_address[c] == address && read_value_fits(c, value, 1'b0, live)) begin
          if (next_count == 4 * HISTORIES || held_count == HELD) begin
            fail("readback responses fit more waiting requests than the bench can follow");
            close_histories();
            return;
          end
          next_at[next_count] = c + 1;
          next_pick[next_count] = history_pick[h];
          next_pick[next_count][held_count] = c;
          next_count++;
          all_live &= live;
        end
        if (!read_optional[c])
          break;
      end

    // no request fits
    // The report names the request that the oldest history would have handed it to.
    if (next_count == 0) begin
      oldest = history_next[0];
      while (oldest < read_tail && read_answered[oldest])
        oldest++;
      while (oldest < read_tail && (read_answered[oldest] || (read_optional[oldest] && read_address[oldest] != address)))
        oldest++;
      close_histories();
      if (oldest >= read_tail) begin
        fail($sformatf("readback response for address %02h with no request waiting", address));
      end else if (read_address[oldest] != address) begin
        fail($sformatf("readback response for address %02h while the oldest request is for %02h", address, read_address[oldest]));
        read_answered[oldest] = 1'b1;
      end else begin
        read_answer_edge[oldest] = edge_index;
        void'(read_value_fits(oldest, value, 1'b1, live));
        read_answered[oldest] = 1'b1;
      end
      while (read_head < read_tail && read_answered[read_head])
        read_head++;
      return;
    end

    held_value[held_count] = value;
    held_edge[held_count] = edge_index;
    held_count++;
    history_count = 0;
    for (int h = 0; h < next_count; h++) begin
      bit repeated;
      if (history_count == HISTORIES) begin
        fail("readback responses fit more waiting requests than the bench can follow");
        close_histories();
        return;
      end
      history_next[history_count] = next_at[h];
      history_pick[history_count] = next_pick[h];
      repeated = 1'b0;
      for (int g = 0; g < history_count; g++)
        if (same_history(g, history_count))
          repeated = 1'b1;
      if (!repeated)
        history_count++;
    end
    if (all_live)
      side_settles((value >> 1) & 1);
    settle_histories();
  endfunction

  function automatic bit report_fits(input int r, input int code, input int length, input int sequence_number,
                                     input int side);
    return rec_sequence[r] == sequence_number && rec_side[r] == side && rec_length[r] == length && rec_code[r] == code;
  endfunction

  function automatic void burst_report(input logic [15:0] first, input logic [15:0] second);
    int code;
    int length;
    int sequence_number;
    int side;
    int found;
    code = int'(first[11:10]);
    length = int'(first[9:0]);
    sequence_number = int'(second[15:8]);
    side = int'(second[0]);
    if (second[7:1] != 0)
      fail($sformatf("burst report beat 1 %04h has bits 7 to 1 set", second));
    found = -1;
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r] && report_fits(r, code, length, sequence_number, side)) begin
        found = r;
        break;
      end
    if (found < 0) begin
      for (int r = rec_scan_from; r < rec_count; r++)
        if (!rec_absent[r] && !rec_reported[r] && rec_sequence[r] == sequence_number) begin
          found = r;
          break;
        end
      if (found < 0) begin
        fail($sformatf("burst report (result %0d, length %0d, sequence %0d, side %0d) matches no burst", code, length, sequence_number, side));
        return;
      end
      record_fail(found, $sformatf("burst report for sequence %0d: expected result %0d length %0d side %0d, seen result %0d length %0d side %0d",
                                   sequence_number, rec_code[found], rec_length[found], rec_side[found], code, length, side));
    end
    if (rec_code[found] != 0 && rec_optional[found])
      caught_whole++;

    // live candidates settled by the report
    // Candidates that agree in every beat and every report field can't be told apart. The report goes to the
    // earliest, and the later ones become optional, since one of them may still run.
    if (ex_record < 0 && candidate_index(found) >= 0 && candidate_alive[candidate_index(found)]) begin
      for (int c = candidate_index(found) + 1; c < candidate_count; c++)
        if (candidate_alive[c] && report_fits(candidate_list[c], code, length, sequence_number, side))
          rec_optional[candidate_list[c]] = 1'b1;
      commit_record(found);
    end
    if (rec_code[found] == 0 && rec_ex_state[found] != 2)
      record_fail(found, $sformatf("burst report for burst %0d (sequence %0d) before its final pass was accepted on both links",
                                   found, sequence_number));
    rec_reported[found] = 1'b1;
    if (code == 0)
      done_reports++;
    else
      reject_reports++;
  endfunction

  function automatic void status_packet(input logic [15:0] first, input logic [15:0] second, input longint edge_index);
    if (first[15:12] == 4'b0001) begin
      if (first[11:8] != 0)
        fail($sformatf("readback response beat 0 %04h has bits 11 to 8 set", first));
      readback_response(int'(first[7:0]), int'(second), edge_index);
    end else if (first[15:12] == 4'b0010) begin
      burst_report(first, second);
    end else begin
      fail($sformatf("status packet of unknown type %04h %04h", first, second));
    end
  endfunction

  function automatic void status_monitor(input longint edge_index);
    if (sts_hold && (sts_valid !== 1'b1 || {sts_last, sts_data} !== sts_hold_word))
      fail("sts dropped or changed a beat before it was accepted");

    // a readback response must not pass a burst report that is waiting
    if (sts_valid === 1'b1 && !sts_hold && !sts_in_packet && sts_data[15:12] == 4'b0001) begin
      priority_checks++;
      for (int r = rec_scan_from; r < rec_count; r++)
        if (!rec_absent[r] && !rec_reported[r] && rec_code[r] == 0 && rec_ex_state[r] == 2
            && rec_done_edge[r] + 8 <= edge_index) begin
          fail($sformatf("readback response sent while the report of burst %0d (sequence %0d) waited since edge %0d",
                         r, rec_sequence[r], rec_done_edge[r]));
          break;
        end
      if (ex_record < 0 && candidates_done && candidates_done_edge + 8 <= edge_index)
        fail($sformatf("readback response sent while the report of the burst that ended at edge %0d waited",
                       candidates_done_edge));
    end
    if (sts_valid === 1'b1 && !sts_in_packet && sts_ready !== 1'b1 && sts_data[15:12] == 4'b0010 && !report_stuck) begin
      report_stuck = 1'b1;
      stuck_commits = 0;
    end

    if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
      if (!sts_in_packet) begin
        if (sts_last !== 1'b0)
          fail($sformatf("sts_last high on beat 0 (%04h)", sts_data));
        sts_first = sts_data;
        sts_in_packet = 1'b1;
      end else begin
        if (sts_last !== 1'b1)
          fail($sformatf("sts_last low on beat 1 (%04h)", sts_data));
        sts_in_packet = 1'b0;
        report_stuck = 1'b0;
        status_packet(sts_first, sts_data, edge_index);
      end
    end
    sts_hold = sts_valid === 1'b1 && sts_ready !== 1'b1;
    sts_hold_word = {sts_last, sts_data};
  endfunction

  // READY PATTERNS

  function automatic bit ready_draw(input int port);
    if (ready_mode[port] == READY_HIGH)
      return 1'b1;
    if (ready_mode[port] == READY_LOW)
      return 1'b0;
    if (ready_low_left[port] > 0) begin
      ready_low_left[port]--;
      return 1'b0;
    end
    if (ready_long_chance[port] > 0 && range(STREAM_READY, 1, 10000) <= ready_long_chance[port]) begin
      ready_low_left[port] = range(STREAM_READY, 20, ready_long_max[port]);
      return 1'b0;
    end
    return chance(STREAM_READY, ready_percent[port]);
  endfunction

  // CLK_CORE MONITOR

  always @(posedge clk_core) begin
    longint edge_index;
    edge_index = core_edge_index();
    if (monitor_on && $isunknown({ap_ready, ex_valid, ex_last, ex_final, sts_valid, sts_last}))
      fail("a clk_core control output is unknown");
    if (rst_core_n !== 1'b1) begin
      core_since_release = 0;
      if (monitor_on && ap_ready !== 2'b00)
        fail("ap ready high while rst_core_n is low");
      if (monitor_on && ex_valid !== 2'b00)
        fail("ex valid high while rst_core_n is low");
      if (monitor_on && sts_valid !== 1'b0)
        fail("sts_valid high while rst_core_n is low");
      ap_valid <= 2'b00;
    end else begin
      core_since_release++;
      if (monitor_on && core_since_release <= 4 && ap_ready !== 2'b00)
        fail($sformatf("ap ready high on clk_core edge %0d after rst_core_n rose", core_since_release));
      if (monitor_on) begin
        extrinsic_monitor(edge_index);
        status_monitor(edge_index);
        standin_step(edge_index);
      end
      ap_valid <= ap_valid_next;
      ap_data[0] <= ap_data_next[0];
      ap_data[1] <= ap_data_next[1];
    end
    ex_ready[0] <= ready_draw(0);
    ex_ready[1] <= ready_draw(1);
    sts_ready <= ready_draw(2);
  end

  // CLK_FE MONITOR

  always @(posedge clk_fe) begin
    if (monitor_on && $isunknown(chn_ready))
      fail("chn_ready is unknown");
    if (rst_core_n !== 1'b1)
      core_low_fe_edges++;
    else
      core_low_fe_edges = 0;
    if (rst_fe_n !== 1'b1) begin
      fe_since_release = 0;
      core_quiet = rst_core_n === 1'b1 && core_since_release >= 3;
      fe_release_in_test = test_mode === 1'b1;
      if (monitor_on && chn_ready !== 1'b0)
        fail("chn_ready high while rst_fe_n is low");
    end else begin
      fe_since_release++;
      if (rst_core_n !== 1'b1)
        core_quiet = 1'b0;
      if (monitor_on && fe_since_release <= 5 && !fe_release_in_test && chn_ready !== 1'b0)
        fail($sformatf("chn_ready high on clk_fe edge %0d after rst_fe_n rose", fe_since_release));
      if (monitor_on && fe_since_release == 6 && core_quiet && !fe_release_in_test && chn_ready !== 1'b1)
        fail("chn_ready still low on clk_fe edge 6 after rst_fe_n rose, with clk_core out of reset");
    end
    if (monitor_on && core_low_fe_edges > 3 && chn_ready !== 1'b0)
      fail("chn_ready high while rst_core_n is low");

    // only the opening sample of a burst waits for a buffer
    if (monitor_on && chn_valid === 1'b1 && chn_ready !== 1'b1 && (chn_kind == KIND_SAMPLE || chn_kind == KIND_LAST)
        && burst_open && open_count >= 5 && fe_since_release > 20 && core_since_release > 40 && rst_core_n === 1'b1) begin
      stalled_samples++;
      if (stalled_samples == 1 || stalled_samples % 100 == 0)
        fail($sformatf("chn_ready low for sample %0d of an open burst (%0d such cycles)", open_count, stalled_samples));
    end
    if (chn_valid === 1'b1 && chn_ready === 1'b1) begin
      chn_handshake_edge = fe_edge_index();
      if (verbose)
        $display("%s: channelizer word %0b %06h accepted at clk_fe edge %0d", stamp(), chn_kind, chn_data, chn_handshake_edge);
      chn_accept(chn_kind, chn_data);
      words_accepted++;
    end
  end

  // CHANNELIZER DRIVER

  longint next_air_edge = 0;
  int air_cycles;                              // twelve clk_core periods in whole clk_fe cycles
  int inside_write_percent = 0;

  // The stream changes only on falling edges, so that the monitor and the design
  // both sample a settled word at the rising edge whatever order the simulator
  // runs the bench's processes in.
  task automatic chn_put(input logic [2:0] kind, input logic [23:0] data);
    if (clk_fe !== 1'b0)
      @(negedge clk_fe);
    chn_valid <= 1'b1;
    chn_kind <= kind;
    chn_data <= data;
    words_sent++;
    wait (words_accepted >= words_sent);
    @(negedge clk_fe);
    chn_valid <= 1'b0;
  endtask

  task automatic chn_idle(input int cycles);
    repeat (cycles) @(posedge clk_fe);
  endtask

  task automatic write_register(input int address, input int value);
    chn_put(KIND_WRITE, {address[7:0], value[15:0]});
  endtask

  task automatic read_register(input int address, input int argument);
    chn_put(KIND_READ, {address[7:0], argument[15:0]});
  endtask

  task automatic send_configuration(input int geometry, input int demod);
    if (geometry_reg != geometry)
      write_register(ADDRESS_GEOMETRY, geometry);
    if (demod_reg != demod)
      write_register(ADDRESS_DEMOD, demod);
  endtask

  task automatic pace(input int mode);
    if (mode == PACE_AIR) begin
      while (fe_edge_index() < next_air_edge - 1)
        @(posedge clk_fe);
    end else if (mode == PACE_RANDOM) begin
      if (chance(STREAM_CHANNEL, 3))
        chn_idle(range(STREAM_CHANNEL, 10, 60));
      else if (chance(STREAM_CHANNEL, 40))
        chn_idle(range(STREAM_CHANNEL, 1, 3));
    end
  endtask

  task automatic send_sample(input logic [2:0] kind, input logic [23:0] data, input int mode);
    pace(mode);
    chn_put(kind, data);
    if (mode == PACE_AIR)
      next_air_edge = chn_handshake_edge + air_cycles;
  endtask

  // Sends samples first to count - 1 of a case burst; the burst's marks follow its own length.
  task automatic send_samples(input int index, input int first, input int count, input int mode, input int reserved_percent);
    for (int i = first; i < count; i++) begin
      logic [2:0] kind;
      kind = {i == 0, 1'b0, i == lib_length[index] - 1};
      if (reserved_percent > 0 && chance(STREAM_CHANNEL, reserved_percent))
        chn_put(chance(STREAM_CHANNEL, 50) ? KIND_RESERVED_LOW : KIND_RESERVED_HIGH, draw(STREAM_CHANNEL));
      if (i > 0 && inside_write_percent > 0 && chance(STREAM_CHANNEL, inside_write_percent))
        write_register(chance(STREAM_CHANNEL, 50) ? ADDRESS_GEOMETRY : ADDRESS_DEMOD, draw(STREAM_CHANNEL));
      send_sample(kind, case_words[lib_sample_at[index] + i][23:0], mode);
    end
  endtask

  task automatic send_burst(input int index, input int mode);
    send_configuration(lib_geometry[index], lib_demod[index]);
    driver_case = index;
    send_samples(index, 0, lib_length[index], mode, 0);
    driver_case = -1;
  endtask

  task automatic send_burst_as_is(input int index, input int mode);
    driver_case = index;
    send_samples(index, 0, lib_length[index], mode, 0);
    driver_case = -1;
  endtask

  task automatic send_synthetic(input int mode);
    int pilot_code;
    int pilots;
    int data_length;
    int segments;
    int demod;
    int amplitude;
    int length;
    pilot_code = range(STREAM_SAMPLE, 0, 2);
    pilots = 2 << pilot_code;
    data_length = range(STREAM_SAMPLE, pilots >= 8 ? 1 : 8 - pilots, 40);
    segments = range(STREAM_SAMPLE, 1, 128 / (pilots + data_length) > 1 ? 128 / (pilots + data_length) : 1);
    length = segments * (pilots + data_length);
    demod = (range(STREAM_SAMPLE, 0, 3) << 7) | (range(STREAM_SAMPLE, 0, 15) << 3) | range(STREAM_SAMPLE, 0, 7);
    amplitude = chance(STREAM_SAMPLE, 30) ? 2047 : range(STREAM_SAMPLE, 60, 2047);
    if (chance(STREAM_SAMPLE, 25))
      demod = demod & ~7;
    send_configuration((data_length << 2) | pilot_code, demod);
    for (int i = 0; i < length; i++) begin
      int sample_i;
      int sample_q;
      sample_i = range(STREAM_SAMPLE, -amplitude, amplitude);
      sample_q = range(STREAM_SAMPLE, -amplitude, amplitude);
      if (amplitude == 2047 && chance(STREAM_SAMPLE, 50)) begin
        sample_i = chance(STREAM_SAMPLE, 50) ? 2047 : -2048;
        sample_q = chance(STREAM_SAMPLE, 50) ? 2047 : -2048;
      end
      if (i > 0 && inside_write_percent > 0 && chance(STREAM_SAMPLE, inside_write_percent))
        write_register(chance(STREAM_SAMPLE, 50) ? ADDRESS_GEOMETRY : ADDRESS_DEMOD, draw(STREAM_SAMPLE));
      send_sample({i == 0, 1'b0, i == length - 1}, {sample_q[11:0], sample_i[11:0]}, mode);
    end
  endtask

  // WAITING

  task automatic wait_settled(input int limit_cycles);
    int waited;
    waited = 0;
    forever begin
      while (!records_settled()) begin
        @(posedge clk_fe);
        waited++;
        if (waited > limit_cycles) begin
          fail($sformatf("design did not finish the bursts and readbacks sent within %0d clk_fe cycles", limit_cycles));
          show_waiting();
          return;
        end
      end
      if (!optional_open())
        return;
      repeat (400) begin
        @(posedge clk_fe);
        if (!records_settled())
          break;
      end
      if (records_settled()) begin
        close_optional();
        return;
      end
    end
  endtask

  function automatic void show_waiting();
    for (int c = 0; c < candidate_count; c++)
      if (candidate_alive[c])
        $display("  burst %0d: live candidate on the links, every pass sent %0d", candidate_list[c], candidates_done);
    for (int r = rec_scan_from; r < rec_count; r++)
      if (!rec_absent[r] && !rec_reported[r])
        $display("  burst %0d: sequence %0d side %0d length %0d result %0d extrinsic state %0d pass %0d beats %0d/%0d of %0d optional %0d",
                 r, rec_sequence[r], rec_side[r], rec_length[r], rec_code[r], rec_ex_state[r],
                 r == ex_record ? ex_pass + 1 : 0, ex_beat[0], ex_beat[1], rec_symbols[r], rec_optional[r]);
    for (int i = read_head; i < read_tail; i++)
      if (!read_answered[i])
        $display("  readback of %02h issued at clk_core edge %0d unanswered", read_address[i], read_issue_edge[i]);
    if (held_count > 0)
      $display("  %0d readback responses fit more than one request", held_count);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    @(posedge clk_fe);
  endtask

  task automatic wait_started(input int r, input int limit_cycles);
    for (int i = 0; i < limit_cycles && rec_ex_state[r] == 0; i++)
      @(posedge clk_fe);
    if (rec_ex_state[r] == 0)
      fail($sformatf("burst %0d did not start within %0d clk_fe cycles", r, limit_cycles));
  endtask

  task automatic wait_done(input int r, input int limit_cycles);
    for (int i = 0; i < limit_cycles && rec_ex_state[r] != 2; i++)
      @(posedge clk_fe);
    if (rec_ex_state[r] != 2)
      fail($sformatf("burst %0d did not finish within %0d clk_fe cycles", r, limit_cycles));
  endtask

  task automatic wait_reported(input int r, input int limit_cycles);
    for (int i = 0; i < limit_cycles && !rec_reported[r]; i++)
      @(posedge clk_fe);
    if (!rec_reported[r])
      fail($sformatf("burst %0d was not reported within %0d clk_fe cycles", r, limit_cycles));
  endtask

  task automatic wait_answers(input int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (!required_read_waiting())
        return;
      @(posedge clk_fe);
    end
    fail("readback responses missing");
    show_waiting();
  endtask

  // Starts a reset the given number of clk_core cycles from now, partway into the cycle.
  task automatic schedule_reset(input int cycles, input bit fe, input bit core, input real length);
    reset_asserted = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        #(0.3 * core_period);
        pulse_reset(fe, core, length);
      end
    join_none
  endtask

  task automatic wait_reset_asserted();
    wait (reset_asserted);
    @(posedge clk_fe);
  endtask

  task automatic wait_reset_over();
    wait (rst_fe_n === 1'b1 && rst_core_n === 1'b1);
    @(posedge clk_fe);
  endtask

  // COMMON CHECKS

  task automatic final_readbacks();
    wait_settled(40000);
    read_register(ADDRESS_DONE, 0);
    read_register(ADDRESS_REJECT, 0);
    read_register(ADDRESS_CONTROL, 0);
    read_register(ADDRESS_GEOMETRY, 0);
    read_register(ADDRESS_DEMOD, 0);
    read_register(ADDRESS_STATE, 0);
    wait_settled(4000);
  endtask

  function automatic void require_records(input int check, input int tag_bit);
    int seen;
    seen = 0;
    for (int r = 0; r < rec_count; r++) begin
      if ((rec_tag[r] & (1 << tag_bit)) == 0)
        continue;
      seen++;
      if (rec_absent[r] && !rec_optional[r])
        fail_check(check, $sformatf("burst %0d was dropped", r));
      else if (!rec_absent[r] && !rec_reported[r])
        fail_check(check, $sformatf("burst %0d was not reported", r));
      else if (!rec_absent[r] && rec_code[r] == 0 && rec_ex_state[r] != 2)
        fail_check(check, $sformatf("burst %0d did not send all passes", r));
    end
    if (seen == 0)
      fail_check(check, "no burst exercised the case");
  endfunction

  task automatic finish_run();
    for (int c = 0; c < 10; c++)
      if (check_exercised[c] > 0) begin
        if (check_miss[c] == 0)
          $display("CHECK %s pass", check_name[c]);
        else
          $display("CHECK %s miss (%0d)", check_name[c], check_miss[c]);
      end
    $display("summary: %0d bursts handed over, %0d dropped open, %0d samples and %0d reserved words discarded, %0d a priori beats (%0d LLRs of -32)",
             rec_count, dropped_bursts, discarded_samples, reserved_words, apriori_beats, apriori_minimum);
    $display("summary: %0d clk_fe and %0d clk_core resets, bursts caught by a reset %0d finished whole and %0d dropped, %0d early a priori offers",
             fe_reset_count, core_reset_count, caught_whole, caught_dropped, early_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, limit_ns));
    show_waiting();
    finish_run();
  endtask

  // TEST: WORKLOAD

  function automatic longint block_cycles(input int r);
    longint cycles;
    cycles = rec_done_edge[r] - rec_handover_edge[r] - rec_decoder_cycles[r];
    $display("burst %0d: %0d clk_core cycles from handover to last extrinsic beat, %0d of them decoder time, %0d block time",
             r, rec_done_edge[r] - rec_handover_edge[r], rec_decoder_cycles[r], cycles);
    return cycles;
  endfunction

  task automatic test_workload();
    int first;
    longint worst;
    first = load_cases("workload");
    check_exercised[R6] = 1;
    next_air_edge = fe_edge_index() + 1;
    for (int b = first; b < library_count; b++)
      send_burst(b, PACE_AIR);
    wait_settled(40000);
    worst = -1;
    for (int r = 0; r < rec_count; r++) begin
      longint cycles;
      if (rec_code[r] != 0 || rec_ex_state[r] != 2)
        continue;
      cycles = block_cycles(r);
      if (cycles > worst)
        worst = cycles;
    end
    if (done_bursts != library_count - first)
      fail($sformatf("workload finished %0d of %0d bursts", done_bursts, library_count - first));
    $display("FIGURE burst_cycles %0d", worst);
    if (worst > 2700)
      fail($sformatf("burst_cycles %0d is above the bound of 2700", worst));
    if (r6_gaps == 0)
      fail_check(R6, "no a priori set was sent");
    final_readbacks();
  endtask

  // TEST: GEOMETRY

  task automatic test_geometry();
    int first;
    first = load_cases("geometry");
    check_exercised[R1] = 1;
    check_exercised[C1] = 1;
    for (int b = first; b < library_count; b++) begin
      current_tag = b >= library_count - 2 ? (1 << R1) : 0;
      send_burst(b, PACE_FULL);
    end
    current_tag = 0;
    wait_settled(60000);
    require_records(R1, R1);
    for (int r = 0; r < rec_count; r++)
      if (rec_code[r] == 0 && rec_ex_state[r] != 2)
        fail_check(C1, $sformatf("burst %0d of %0d passes did not finish", r, rec_passes[r]));
    if (final_flag_errors != 0)
      fail_check(C1, $sformatf("%0d beats had a wrong ex_final", final_flag_errors));
    final_readbacks();
  endtask

  // TEST: REJECT

  task automatic test_reject();
    int first;
    first = load_cases("reject");
    check_exercised[R4] = 1;

    // each rejected burst followed at once by a good one
    for (int b = first; b < library_count; b++) begin
      current_tag = (1 << R4);
      send_burst(b, PACE_FULL);
    end
    current_tag = 0;
    wait_settled(40000);
    require_records(R4, R4);
    for (int r = 0; r < rec_count; r++)
      if (rec_case[r] >= 0 && lib_passes[rec_case[r]] == 0 && rec_code[r] == 0)
        fail_check(R4, $sformatf("burst %0d should have been rejected", r));

    // first mark inside an open burst
    send_configuration(lib_geometry[first + 1], lib_demod[first + 1]);
    driver_case = first + 1;
    send_samples(first + 1, 0, 12, PACE_FULL, 0);
    send_burst(first + 3, PACE_FULL);

    // reserved kinds between and inside bursts
    chn_put(KIND_RESERVED_LOW, 24'h123456);
    chn_put(KIND_RESERVED_HIGH, 24'hFEDCBA);
    send_configuration(lib_geometry[first + 5], lib_demod[first + 5]);
    driver_case = first + 5;
    send_samples(first + 5, 0, lib_length[first + 5], PACE_FULL, 20);
    driver_case = -1;

    // configuration writes inside a burst apply to the next one
    inside_write_percent = 15;
    send_burst(first + 11, PACE_FULL);
    inside_write_percent = 0;
    send_burst(first + 13, PACE_FULL);

    // samples while no burst is open
    chn_put(KIND_SAMPLE, 24'h000100);
    chn_put(KIND_SAMPLE, 24'h000200);
    chn_put(KIND_LAST, 24'h000300);
    send_burst(first + 7, PACE_FULL);

    // one-sample bursts, alone and closing an open burst
    chn_put(KIND_SINGLE, 24'h010203);
    driver_case = first + 9;
    send_samples(first + 9, 0, 5, PACE_FULL, 0);
    driver_case = -1;
    chn_put(KIND_SINGLE, 24'h040506);
    send_burst(first + 9, PACE_FULL);
    wait_settled(20000);
    if (discarded_samples != 3 || dropped_bursts != 2 || reserved_words == 0)
      fail($sformatf("bench sent %0d stray samples and %0d dropped bursts, expected 3 and 2", discarded_samples, dropped_bursts));
    final_readbacks();
  endtask

  // TEST: BACKPRESSURE

  task automatic test_backpressure();
    int first;
    int burst_a;
    bit sender_done;
    first = load_cases("short");
    check_exercised[R5] = 1;

    // random stalls on every port
    for (int port = 0; port < 3; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = 60;
      ready_long_chance[port] = 4;
      ready_long_max[port] = 600;
    end
    reply_delay_low = '{0, 0};
    reply_delay_high = '{200, 120};
    reply_gap_percent = 20;
    reply_gap_max = 6;
    for (int b = first; b < library_count; b++) begin
      send_burst(b, PACE_RANDOM);
      if (chance(STREAM_SCENARIO, 50))
        read_register(chance(STREAM_SCENARIO, 50) ? ADDRESS_STATE : ADDRESS_DONE, 0);
      if (chance(STREAM_SCENARIO, 30))
        read_register(ADDRESS_GEOMETRY, 0);
    end
    wait_settled(60000);

    // ex0_ready low for a long time across a burst boundary
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH};
    reply_delay_high = '{0, 0};
    reply_gap_percent = 0;
    current_tag = (1 << R5);
    send_burst(first + 3, PACE_FULL);
    burst_a = last_record;
    send_burst(first + 9, PACE_FULL);
    current_tag = 0;
    for (int i = 0; i < 20000 && !(ex_record == burst_a && ex_pass == rec_passes[burst_a] - 1); i++)
      @(posedge clk_fe);
    ready_mode[0] = READY_LOW;
    wait_core(1100);
    if (rec_ex_state[burst_a] == 2)
      fail_check(R5, "first burst finished while ex0_ready was low");
    ready_mode[0] = READY_HIGH;
    wait_settled(20000);
    require_records(R5, R5);

    // report and readback responses held on the status port
    ready_mode[2] = READY_LOW;
    send_burst(first + 0, PACE_FULL);
    burst_a = last_record;
    read_register(ADDRESS_GEOMETRY, 0);
    sender_done = 1'b0;
    fork
      begin
        send_burst(first + 1, PACE_FULL);
        read_register(ADDRESS_DEMOD, 0);
        sender_done = 1'b1;
      end
    join_none
    wait_done(burst_a, 4000);
    wait_core(1500);
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 50;
    wait (sender_done);
    @(posedge clk_fe);
    send_burst(first + 8, PACE_FULL);
    wait_settled(20000);
    if (priority_checks == 0)
      fail("no readback response was sent in the held status scenario");
    final_readbacks();
  endtask

  // TEST: REGISTERS

  task automatic test_registers();
    int first;
    int burst_a;
    int burst_b;
    int index;
    first = load_cases("short");
    check_exercised[C3] = 1;

    // reset values and unlisted addresses
    read_register(ADDRESS_GEOMETRY, 0);
    read_register(ADDRESS_DEMOD, 0);
    read_register(ADDRESS_CONTROL, 0);
    read_register(ADDRESS_STATE, 0);
    read_register(ADDRESS_DONE, 0);
    read_register(ADDRESS_REJECT, 0);
    read_register(ADDRESS_ESTIMATE, 0);
    read_register('h02, 0);
    read_register('h0F, 0);
    read_register('h14, 0);
    read_register('h1F, 0);
    read_register('h21, 0);
    read_register('h80, 0);
    read_register('hFF, 16'hFFFF);
    wait_answers(2000);

    // field masks, read-only fields and unlisted writes
    write_register(ADDRESS_GEOMETRY, 'hFFFF);
    write_register(ADDRESS_DEMOD, 'hFFFF);
    read_register(ADDRESS_GEOMETRY, 0);
    read_register(ADDRESS_DEMOD, 0);
    write_register(ADDRESS_CONTROL, 'hFFFF);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_STATE, 'hFFFF);
    write_register(ADDRESS_DONE, 'hFFFF);
    write_register(ADDRESS_REJECT, 'hFFFF);
    write_register(ADDRESS_ESTIMATE, 'hFFFF);
    write_register('h14, 'hFFFF);
    read_register(ADDRESS_STATE, 0);
    read_register(ADDRESS_DONE, 0);
    read_register(ADDRESS_REJECT, 0);
    read_register('h14, 0);
    write_register(ADDRESS_GEOMETRY, 'h0031);
    read_register(ADDRESS_GEOMETRY, 0);
    write_register(ADDRESS_DEMOD, 'h0000);
    read_register(ADDRESS_DEMOD, 0);
    wait_answers(2000);

    // a rejected burst for REJECT_COUNT
    chn_put(KIND_SINGLE, 24'h001001);
    wait_settled(4000);
    read_register(ADDRESS_REJECT, 0);

    // readback and RUN cleared during a pass
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 25;
    ready_percent[1] = 35;
    current_tag = (1 << C3);
    send_burst(first + 11, PACE_FULL);
    burst_a = last_record;
    wait_started(burst_a, 4000);
    index = read_tail;
    read_register(ADDRESS_STATE, 0);
    read_register(ADDRESS_CONTROL, 0);
    read_register(ADDRESS_DONE, 0);
    wait_answers(1000);
    if (read_answered[index] && read_answer_edge[index] - read_issue_edge[index] > 150)
      fail_check(C3, $sformatf("STATE readback during a pass took %0d clk_core cycles", read_answer_edge[index] - read_issue_edge[index]));
    if (rec_ex_state[burst_a] != 1)
      fail_check(C3, "the pass ended before the readback, so it was not read during a pass");
    write_register(ADDRESS_CONTROL, control_damping << 1);
    send_burst(first + 5, PACE_FULL);
    burst_b = last_record;
    wait_reported(burst_a, 8000);

    // pipeline field written while RUN is clear
    write_register(ADDRESS_CONTROL, 2);
    read_register(ADDRESS_CONTROL, 0);
    wait_core(2000);
    if (rec_ex_state[burst_b] != 0 || rec_reported[burst_b])
      fail_check(C3, $sformatf("burst %0d was taken while RUN was clear", burst_b));
    index = read_tail;
    read_register(ADDRESS_STATE, 0);
    read_kind[index] = READ_IDLE_STATE;
    read_register(ADDRESS_DONE, 0);
    read_register(ADDRESS_ESTIMATE, 0);
    wait_answers(1000);
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, 0);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    wait_settled(20000);
    current_tag = 0;
    require_records(C3, C3);

    // estimates of the last burst
    for (int s = 0; s < rec_segments[burst_b]; s++)
      for (int user = 0; user < 2; user++)
        for (int field = 0; field < 4; field++)
          read_register(ADDRESS_ESTIMATE, (field << 7) | (user << 6) | s);
    wait_answers(4000);

    // segments past the last burst keep the estimates of the burst before it
    send_burst(first + 9, PACE_FULL);
    send_burst(first + 11, PACE_FULL);
    wait_settled(20000);
    for (int s = 0; s < rec_segments[last_record - 1]; s++)
      for (int user = 0; user < 2; user++)
        for (int field = 0; field < 4; field++)
          read_register(ADDRESS_ESTIMATE, (field << 7) | (user << 6) | s);
    wait_answers(4000);

    // readback response waiting behind a held burst report while the next requests arrive
    ready_mode[2] = READY_LOW;
    send_burst(first + 0, PACE_FULL);
    burst_a = last_record;
    wait_done(burst_a, 4000);
    wait_core(20);
    index = read_tail;
    read_register(ADDRESS_GEOMETRY, 0);
    write_register('h14, 'h5A5A);
    read_register(ADDRESS_DEMOD, 0);
    wait_core(300);
    if (!report_stuck || read_answered[index])
      fail("the GEOMETRY response did not wait behind a held burst report");
    ready_mode[2] = READY_HIGH;
    wait_answers(2000);

    // write then read in one stream
    write_register(ADDRESS_GEOMETRY, 'h0109);
    read_register(ADDRESS_GEOMETRY, 0);
    write_register(ADDRESS_CONTROL, 0);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, 0);
    send_burst(first + 2, PACE_FULL);
    final_readbacks();
  endtask

  // TEST: APRIORI

  task automatic test_apriori();
    int first;
    first = load_cases("short");
    check_exercised[R6] = 1;
    for (int b = first; b < library_count; b++) begin
      case ((b - first) % 6)
        0: begin
          reply_delay_low = '{0, 0};
          reply_delay_high = '{0, 0};
          reply_gap_percent = 0;
          early_offer = 1'b0;
        end
        1: begin
          reply_delay_low = '{0, 300};
          reply_delay_high = '{0, 300};
        end
        2: begin
          reply_delay_low = '{150, 0};
          reply_delay_high = '{150, 0};
        end
        3: begin
          reply_delay_low = '{0, 0};
          reply_delay_high = '{40, 40};
          reply_gap_percent = 50;
          reply_gap_max = 4;
        end
        4: begin
          reply_delay_high = '{0, 0};
          reply_gap_percent = 0;
          early_offer = 1'b1;
        end
        default: begin
          early_offer = 1'b1;
          ready_mode[0] = READY_RANDOM;
          ready_mode[1] = READY_RANDOM;
          ready_percent = '{50, 70, 100};
        end
      endcase
      send_burst(b, PACE_FULL);
      wait_settled(20000);
      ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH};
    end
    if (early_checked == 0)
      fail("no a priori beat was offered during a pass");
    final_readbacks();
  endtask

  // TEST: RESET_FE

  task automatic test_reset_fe();
    int first;
    int geometry_first;
    int burst_a;
    first = load_cases("short");
    check_exercised[R2] = 1;
    check_exercised[R3] = 1;
    check_exercised[C4] = 1;

    // rst_fe_n in each clk_core cycle after a burst's last sample, then a held first sample
    active_checks = (1 << R2) | (1 << R3);
    for (int k = 0; k < 28; k++) begin
      send_burst(first + (k % 3 == 2 ? 8 : k % 3), PACE_FULL);
      schedule_reset(k, 1'b1, 1'b0, reset_length);
      wait_reset_asserted();
      send_burst_as_is(k % 2 == 0 ? first + 3 : first + 0, PACE_FULL);
      wait_settled(10000);
    end

    // rst_fe_n while the burst waits behind a busy core, and during passes
    for (int k = 0; k < 4; k++) begin
      send_burst(first + 3, PACE_FULL);
      burst_a = last_record;
      send_burst(first + 1, PACE_FULL);
      schedule_reset(k == 0 ? 10 : k * 150, 1'b1, 1'b0, reset_length);
      wait_reset_asserted();
      send_burst_as_is(first + 11, PACE_FULL);
      wait_settled(10000);
      if (rec_ex_state[burst_a] != 2)
        fail_check(R2, $sformatf("burst %0d in process was not finished after rst_fe_n", burst_a));
    end

    // rst_fe_n in each clk_core cycle after a control write and a readback
    active_checks = (1 << R3);
    for (int k = 0; k < 28; k++) begin
      write_register(ADDRESS_GEOMETRY, 'h0015);
      write_register(ADDRESS_CONTROL, 0);
      schedule_reset(k, 1'b1, 1'b0, reset_length);
      read_register(ADDRESS_GEOMETRY, 0);
      wait_reset_asserted();
      read_register(ADDRESS_CONTROL, 0);
      write_register(ADDRESS_CONTROL, 1);
      read_register(ADDRESS_CONTROL, 0);
      read_register(ADDRESS_GEOMETRY, 0);
      wait_settled(4000);
    end

    // rst_fe_n while an ESTIMATE readback waits for a pass with D of 1, which reads the
    // estimate buffers in every cycle
    active_checks = 0;
    geometry_first = load_cases("geometry");
    for (int k = 0; k < 6; k++) begin
      send_burst(geometry_first + 1, PACE_FULL);
      burst_a = last_record;
      for (int i = 0; i < 4000 && !(ex_record == burst_a && ex_pass == 1); i++)
        @(posedge clk_core);
      wait_core(40 + 15 * k);
      read_register(ADDRESS_ESTIMATE, k);
      schedule_reset(10, 1'b1, 1'b0, reset_length);
      wait_reset_asserted();
      wait_settled(10000);
      if (rec_ex_state[burst_a] != 2)
        fail_check(R2, $sformatf("burst %0d in process was not finished after rst_fe_n", burst_a));
    end

    // rest of an interrupted burst discarded up to the next first mark
    active_checks = (1 << C4);
    for (int k = 0; k < 2; k++) begin
      send_configuration(lib_geometry[first + 5], lib_demod[first + 5]);
      driver_case = first + 5;
      send_samples(first + 5, 0, 20 + k * 30, PACE_FULL, 0);
      schedule_reset(0, 1'b1, 1'b0, reset_length);
      send_samples(first + 5, 20 + k * 30, lib_length[first + 5], PACE_FULL, 0);
      driver_case = -1;
      send_burst(first + 4, PACE_FULL);
      burst_a = last_record;
      wait_settled(10000);
      if (rec_ex_state[burst_a] != 2)
        fail_check(C4, $sformatf("burst %0d after the interrupted one did not finish", burst_a));
    end
    if (discarded_samples == 0)
      fail_check(C4, "no sample of an interrupted burst was sent after the reset");
    active_checks = 0;
    final_readbacks();
  endtask

  // TEST: RESET_CORE

  task automatic test_reset_core();
    int first;
    int burst_a;
    first = load_cases("short");
    check_exercised[C2] = 1;
    active_checks = (1 << C2);

    // rst_core_n in each clk_core cycle after a burst's last sample
    for (int k = 0; k < 28; k++) begin
      send_burst(first + (k % 3 == 2 ? 8 : k % 3), PACE_FULL);
      schedule_reset(k, 1'b0, 1'b1, reset_length);
      wait_reset_asserted();
      if (k % 2 == 0)
        read_register(ADDRESS_DONE, 0);
      else
        write_register(ADDRESS_GEOMETRY, lib_geometry[first + 4]);
      send_burst(first + 4, PACE_FULL);
      wait_settled(10000);
    end

    // rst_core_n during estimation, passes, a priori replies and a held report
    reply_delay_high = '{30, 30};
    for (int k = 0; k < 6; k++) begin
      if (k == 5)
        ready_mode[2] = READY_LOW;
      send_burst(first + 11, PACE_FULL);
      burst_a = last_record;
      send_burst(first + 3, PACE_FULL);
      write_register(ADDRESS_GEOMETRY, 'h0049);
      case (k)
        0: schedule_reset(20, 1'b0, 1'b1, reset_length);
        1: schedule_reset(120, 1'b0, 1'b1, reset_length);
        2: schedule_reset(260, 1'b0, 1'b1, reset_length);
        3: schedule_reset(400, 1'b0, 1'b1, reset_length);
        default: begin
          wait_done(burst_a, 6000);
          schedule_reset(k == 4 ? 0 : 40, 1'b0, 1'b1, reset_length);
        end
      endcase
      wait_reset_asserted();
      ready_mode[2] = READY_HIGH;
      read_register(ADDRESS_GEOMETRY, 0);
      read_register(ADDRESS_CONTROL, 0);
      send_burst(first + 10, PACE_FULL);
      wait_settled(10000);
    end
    reply_delay_high = '{0, 0};

    // rst_core_n in each clk_core cycle after a control write
    for (int k = 0; k < 28; k++) begin
      write_register(ADDRESS_CONTROL, 0);
      schedule_reset(k, 1'b0, 1'b1, reset_length);
      read_register(ADDRESS_STATE, 0);
      wait_reset_asserted();
      read_register(ADDRESS_CONTROL, 0);
      write_register(ADDRESS_CONTROL, 1);
      read_register(ADDRESS_CONTROL, 0);
      wait_settled(4000);
    end
    send_burst(first + 6, PACE_FULL);
    wait_settled(10000);
    if (c2_pending != 0)
      fail_check(C2, "no burst followed the last clk_core reset");
    require_records(C2, C2);
    active_checks = 0;
    final_readbacks();
  endtask

  // TEST: RESET_CORE_PAIR

  // Two bursts of one case wait while RUN is clear, then rst_core_n ends the first at its take, in its
  // estimation, or halfway through one of its passes. Every beat of the first matches the second as well.
  task automatic test_reset_core_pair();
    int first;
    int index;
    int burst_a;
    int burst_b;
    int serial;
    int delay;
    string place;
    first = load_cases("short");
    index = first + 5;
    for (int k = 0; k < lib_passes[index] + 2; k++) begin

      // both bursts held
      write_register(ADDRESS_CONTROL, control_damping << 1);
      wait_settled(10000);
      send_burst(index, PACE_FULL);
      burst_a = last_record;
      send_burst(index, PACE_FULL);
      burst_b = last_record;
      wait_core(20);
      if (rec_ex_state[burst_a] != 0 || link_record() >= 0)
        fail($sformatf("burst %0d was taken while RUN was clear", burst_a));

      // reset placed after RUN is set
      serial = burst_serial;
      write_register(ADDRESS_CONTROL, control_damping << 1 | 1);
      // RUN reaches the sequencer about six clk_core cycles after the channelizer takes the write, and the
      // estimation of this case takes the next 33 cycles.
      if (k < 2) begin
        delay = k == 0 ? 6 : 28;
        place = k == 0 ? "take" : "estimation";
        schedule_reset(delay, 1'b0, 1'b1, reset_length);
        wait_reset_asserted();
        if (burst_serial != serial)
          fail($sformatf("rst_core_n meant for the %s of burst %0d came after its first beat", place, burst_a));
      end else begin
        for (int i = 0; i < 20000 && !(ex_record == burst_a && ex_pass == k - 2 && ex_beat[0] >= rec_symbols[burst_a] / 2); i++)
          @(posedge clk_core);
        if (ex_record != burst_a || ex_pass != k - 2)
          fail($sformatf("burst %0d did not reach pass %0d", burst_a, k - 1));
        pulse_reset(1'b0, 1'b1, reset_length);
      end
      wait_reset_over();
      read_register(ADDRESS_CONTROL, 0);
      wait_settled(20000);

      // outcome
      if (k >= 2 && (rec_reported[burst_a] || !rec_absent[burst_a]))
        fail($sformatf("burst %0d ran again after the reset in its pass %0d", burst_a, k - 1));
      if (rec_absent[burst_b] || !rec_reported[burst_b] || rec_ex_state[burst_b] != 2)
        fail($sformatf("burst %0d behind the reset did not run whole", burst_b));
    end
    final_readbacks();
  endtask

  // TEST: RESET_BOTH

  task automatic reset_storm(input int count);
    for (int i = 0; i < count; i++) begin
      int choice;
      repeat (range(STREAM_RESET, 300, 2500)) @(posedge clk_core);
      #(0.1 * range(STREAM_RESET, 1, 70));
      choice = range(STREAM_RESET, 0, 3);
      if (choice == 0)
        pulse_reset(1'b1, 1'b0, reset_length);
      else if (choice == 1)
        pulse_reset(1'b0, 1'b1, reset_length);
      else if (choice == 2)
        pulse_reset(1'b1, 1'b1, reset_length);
      else begin
        fork
          pulse_reset(1'b1, 1'b0, reset_length);
          begin
            #(0.1 * range(STREAM_RESET, 1, 1500));
            pulse_reset(1'b0, 1'b1, reset_length);
          end
        join
      end
    end
  endtask

  task automatic test_reset_both();
    int first;
    bit storm_over;
    first = load_cases("short");
    storm_over = 1'b0;
    ready_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM};
    ready_percent = '{85, 80, 75};
    reply_delay_high = '{20, 20};
    fork
      begin
        reset_storm(16);
        storm_over = 1'b1;
      end
    join_none
    while (!storm_over) begin
      int choice;
      choice = range(STREAM_SCENARIO, 0, 9);
      if (choice < 6)
        send_burst(first + range(STREAM_SCENARIO, 0, library_count - first - 1), PACE_RANDOM);
      else if (choice == 6)
        read_register(range(STREAM_SCENARIO, 0, 1) == 0 ? ADDRESS_GEOMETRY : ADDRESS_DONE, 0);
      else if (choice == 7)
        read_register(range(STREAM_SCENARIO, 0, 1) == 0 ? ADDRESS_CONTROL : ADDRESS_DEMOD, 0);
      else if (choice == 8)
        chn_put(KIND_SINGLE, draw(STREAM_SCENARIO));
      else
        chn_idle(range(STREAM_SCENARIO, 10, 300));
    end
    wait_reset_over();
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, 0);
    wait_settled(20000);
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH};

    // both resets with test_mode high, where the synchronizers pass the raw reset
    #(1.0);
    test_mode = 1'b1;
    pulse_reset(1'b1, 1'b1, reset_length);
    wait_core(40);
    #(1.0);
    test_mode = 1'b0;
    wait_core(10);
    send_burst(first + 7, PACE_FULL);
    final_readbacks();
  endtask

  // TEST: RANDOM

  task automatic test_random();
    int first;
    int rejects;
    first = load_cases("short");
    rejects = load_cases("reject");
    ready_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM};
    ready_percent = '{70, 80, 65};
    ready_long_chance = '{3, 3, 3};
    ready_long_max = '{300, 300, 300};
    reply_delay_high = '{60, 60};
    reply_gap_percent = 15;
    reply_gap_max = 5;
    inside_write_percent = 3;
    for (int action = 0; action < 48; action++) begin
      int choice;
      choice = range(STREAM_SCENARIO, 0, 19);
      if (choice < 7) begin
        send_burst(first + range(STREAM_SCENARIO, 0, rejects - first - 1), PACE_RANDOM);
      end else if (choice < 10) begin
        send_synthetic(PACE_RANDOM);
      end else if (choice == 10) begin
        send_burst(rejects + 2 * range(STREAM_SCENARIO, 0, 6), PACE_FULL);
      end else if (choice == 11) begin
        int index;
        index = first + range(STREAM_SCENARIO, 0, rejects - first - 1);
        send_configuration(lib_geometry[index], lib_demod[index]);
        driver_case = index;
        send_samples(index, 0, range(STREAM_SCENARIO, 1, lib_length[index] - 1), PACE_RANDOM, 10);
        driver_case = -1;
      end else if (choice == 12) begin
        chn_put(range(STREAM_SCENARIO, 0, 1) == 0 ? KIND_SAMPLE : KIND_LAST, draw(STREAM_SCENARIO));
        chn_put(KIND_SINGLE, draw(STREAM_SCENARIO));
      end else if (choice == 13) begin
        write_register(ADDRESS_CONTROL, 0);
        repeat (range(STREAM_SCENARIO, 1, 4))
          read_register(range(STREAM_SCENARIO, 0, 3) == 0 ? ADDRESS_STATE : ADDRESS_CONTROL, 0);
        chn_idle(range(STREAM_SCENARIO, 50, 600));
        write_register(ADDRESS_CONTROL, 1);
      end else if (choice < 17) begin
        int address;
        case (range(STREAM_SCENARIO, 0, 9))
          0: address = ADDRESS_GEOMETRY;
          1: address = ADDRESS_DEMOD;
          2: address = ADDRESS_CONTROL;
          3: address = ADDRESS_STATE;
          4: address = ADDRESS_DONE;
          5: address = ADDRESS_REJECT;
          6: address = ADDRESS_ESTIMATE;
          7: address = 'h03;
          8: address = 'h22;
          default: address = range(STREAM_SCENARIO, 0, 255);
        endcase
        read_register(address, range(STREAM_SCENARIO, 0, 511));
      end else if (choice == 17) begin
        chn_put(range(STREAM_SCENARIO, 0, 1) == 0 ? KIND_RESERVED_LOW : KIND_RESERVED_HIGH, draw(STREAM_SCENARIO));
      end else if (choice == 18) begin
        write_register(range(STREAM_SCENARIO, 0, 1) == 0 ? ADDRESS_GEOMETRY : ADDRESS_DEMOD, range(STREAM_SCENARIO, 0, 65535));
      end else begin
        wait_settled(20000);
        read_register(ADDRESS_ESTIMATE, range(STREAM_SCENARIO, 0, 511));
      end
    end
    final_readbacks();
  endtask

  // TEST: LANES8

  // At LANES 8 a pass takes two cycles a symbol. A burst's block time lies between its passes' 2 N cycles
  // and the schedule's bound of handoff, estimation and passes of 2 N + 16.
  task automatic test_lanes8();
    int first;
    int expected;
    longint worst;
    first = load_cases("lanes8");
    if (lanes != 8)
      fail($sformatf("run lanes8 needs the design built with LANES 8 and +lanes=8, not %0d", lanes));

    // the reset value of PASSES_M1 shows the design's LANES
    read_register(ADDRESS_DEMOD, 0);
    wait_answers(2000);
    next_air_edge = fe_edge_index() + 1;
    for (int b = first; b < library_count; b++)
      send_burst(b, PACE_AIR);
    wait_settled(40000);
    worst = -1;
    for (int r = 0; r < rec_count; r++) begin
      longint cycles;
      longint floor_cycles;
      longint bound;
      if (rec_code[r] != 0 || rec_ex_state[r] != 2)
        continue;
      cycles = block_cycles(r);
      floor_cycles = rec_passes[r] * 2 * rec_symbols[r];
      bound = 16 + 512 + rec_passes[r] * (2 * rec_symbols[r] + 16);
      if (cycles < floor_cycles || cycles > bound)
        fail($sformatf("burst %0d took %0d cycles, outside %0d to %0d for %0d passes of %0d symbols at LANES 8",
                       r, cycles, floor_cycles, bound, rec_passes[r], rec_symbols[r]));
      if (cycles > worst)
        worst = cycles;
    end
    if (done_bursts != library_count - first)
      fail($sformatf("lanes8 finished %0d of %0d bursts", done_bursts, library_count - first));
    $display("FIGURE burst_cycles %0d", worst);
    if ($value$plusargs("burst_cycles=%d", expected) && worst != expected)
      fail($sformatf("burst_cycles %0d, expected %0d", worst, expected));
    final_readbacks();
  endtask

  // TEST: DAMPING

  // RUN low with DAMPING as it is, then after the last burst report RUN high with the new DAMPING.
  task automatic set_damping(input int value);
    write_register(ADDRESS_CONTROL, control_damping << 1);
    wait_settled(40000);
    write_register(ADDRESS_CONTROL, value << 1 | 1);
  endtask

  function automatic void require_rounding_cases();
    int examples [8] = '{1, -1, 3, -3, 5, -5, 31, -32};
    for (int i = 0; i < 4; i++)
      for (int e = 0; e < 8; e++)
        if (!damped_seen[i][examples[e] + 32])
          fail($sformatf("no damped burst took an LA_%0d of %0d", i, examples[e]));
  endfunction

  function automatic void require_damping(input int r, input bit damped);
    if (rec_damped[r] != damped)
      fail($sformatf("burst %0d ran with DAMPING %0d, expected %0d", r, rec_damped[r], damped));
    if (!rec_reported[r] || rec_ex_state[r] != 2)
      fail($sformatf("burst %0d did not finish", r));
  endfunction

  task automatic test_damping();
    int first;
    first = load_cases("damping");
    damping_revision = 1;
    set_damping(1);
    read_register(ADDRESS_CONTROL, 0);

    // every case, half of them with stalled a priori replies
    for (int b = first; b < library_count; b++) begin
      reply_delay_high = (b - first) % 2 == 1 ? '{30, 60} : '{0, 0};
      reply_gap_percent = (b - first) % 2 == 1 ? 30 : 0;
      reply_gap_max = 4;
      early_offer = (b - first) % 3 == 2;
      send_burst(b, PACE_FULL);
    end
    wait_settled(40000);
    for (int r = 0; r < rec_count; r++)
      require_damping(r, 1'b1);
    require_rounding_cases();
    final_readbacks();
  endtask

  // TEST: DAMPING_RESET

  task automatic test_damping_reset();
    damping_revision = 1;

    // reset value, then written and read back like RUN
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 3);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 2);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 'hFFFF);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 'hFFFD);
    read_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 3);
    read_register(ADDRESS_CONTROL, 0);
    wait_answers(2000);

    // kept through a reset of clk_fe alone
    pulse_reset(1'b1, 1'b0, reset_length);
    wait_reset_over();
    read_register(ADDRESS_CONTROL, 0);
    wait_answers(2000);

    // cleared by a reset of clk_core
    pulse_reset(1'b0, 1'b1, reset_length);
    wait_reset_over();
    read_register(ADDRESS_CONTROL, 0);
    wait_answers(2000);
    final_readbacks();
  endtask

  // TEST: DAMPING_WRITE

  task automatic test_damping_write();
    int first;
    int burst_a;
    int burst_b;
    int burst_c;
    int burst_d;
    first = load_cases("damping");
    damping_revision = 1;

    // one burst without, then with DAMPING
    send_burst(first + 0, PACE_FULL);
    burst_a = last_record;
    set_damping(1);
    read_register(ADDRESS_CONTROL, 0);
    send_burst(first + 0, PACE_FULL);
    burst_b = last_record;
    wait_settled(40000);

    // A burst handed over while RUN is low is taken with the value written before RUN rises.
    write_register(ADDRESS_CONTROL, 2);
    wait_settled(40000);
    send_burst(first + 3, PACE_FULL);
    burst_c = last_record;
    wait_core(300);
    if (rec_ex_state[burst_c] != 0)
      fail($sformatf("burst %0d was taken while RUN was clear", burst_c));
    write_register(ADDRESS_CONTROL, 1);
    read_register(ADDRESS_CONTROL, 0);
    wait_settled(40000);

    // and back on for the next burst
    set_damping(1);
    send_burst(first + 3, PACE_FULL);
    burst_d = last_record;
    wait_settled(40000);
    require_damping(burst_a, 1'b0);
    require_damping(burst_b, 1'b1);
    require_damping(burst_c, 1'b0);
    require_damping(burst_d, 1'b1);
    final_readbacks();
  endtask

  // TEST: DAMPING_CORE_RESET

  task automatic test_damping_core_reset();
    int first;
    int burst_a;
    int burst_b;
    int burst_c;
    int burst_d;
    first = load_cases("damping");
    damping_revision = 1;

    // reset while idle
    set_damping(1);
    send_burst(first + 2, PACE_FULL);
    burst_a = last_record;
    wait_settled(40000);
    pulse_reset(1'b0, 1'b1, reset_length);
    wait_reset_over();
    read_register(ADDRESS_CONTROL, 0);
    send_burst(first + 2, PACE_FULL);
    burst_b = last_record;
    wait_settled(40000);

    // reset in the second pass of a damped burst, which ends without a report
    set_damping(1);
    read_register(ADDRESS_CONTROL, 0);
    send_burst(first + 4, PACE_FULL);
    burst_c = last_record;
    for (int i = 0; i < 20000 && !(ex_record == burst_c && ex_pass == 1 && ex_beat[0] > 10); i++)
      @(posedge clk_core);
    if (ex_record != burst_c || ex_pass != 1)
      fail($sformatf("burst %0d did not reach its second pass", burst_c));
    pulse_reset(1'b0, 1'b1, reset_length);
    wait_reset_over();
    read_register(ADDRESS_CONTROL, 0);
    send_burst(first + 5, PACE_FULL);
    burst_d = last_record;
    wait_settled(40000);
    require_damping(burst_a, 1'b1);
    require_damping(burst_b, 1'b0);
    if (rec_reported[burst_c] || !rec_absent[burst_c])
      fail($sformatf("burst %0d was reported after the reset that ended it", burst_c));
    require_damping(burst_d, 1'b0);
    final_readbacks();
  endtask

  // MAIN

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "geometry": test_geometry();
      "reject": test_reject();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "apriori": test_apriori();
      "reset_fe": test_reset_fe();
      "reset_core": test_reset_core();
      "reset_core_pair": test_reset_core_pair();
      "reset_both": test_reset_both();
      "random": test_random();
      "lanes8": test_lanes8();
      "damping": test_damping();
      "damping_reset": test_damping_reset();
      "damping_write": test_damping_write();
      "damping_core_reset": test_damping_core_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    real requested;
    longint period_ps;
    int fe_offset_ps;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("lanes=%d", lanes))
      ;
    if (lanes == 8)
      demod_reset = DEMOD_RESET_LANES8;
    demod_reg = demod_reset;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", requested))
      core_period = requested;
    period_ps = longint'(core_period * 1000.0);
    core_period = real'(period_ps) / 1000.0;
    core_high = real'(period_ps / 2) / 1000.0;
    core_low = core_period - core_high;
    air_cycles = int'(12.0 * core_period / fe_period);
    fe_high = 8.333;
    fe_low = 8.334;
    for (int stream = 0; stream < 6; stream++)
      random_state[stream] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (stream * 32'hC2B2AE35) ^ 32'h1;
    for (int stream = 0; stream < 6; stream++)
      void'(draw(stream));
    fe_offset_ps = range(STREAM_RESET, 1500, 15500);
    fe_phase = real'(fe_offset_ps) / 1000.0;
    for (int s = 0; s < 64; s++)
      estimate_record[s] = -1;
    ap_data_next[0] = 12'h000;
    ap_data_next[1] = 12'h000;
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_fe %0.3f ns from %0.3f ns", test_name, seed, core_period, fe_period, fe_phase);

    fork
      run_core_clock();
      run_fe_clock();
      watchdog(test_name == "workload" || test_name == "lanes8" ? 400000.0 : 1200000.0);
    join_none

    // both resets from the start
    #(1.0);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #(100.0);
    monitor_on = 1'b1;
    #(200.0);
    avoid_edges();
    rst_fe_n = 1'b1;
    #(0.1 * range(STREAM_RESET, 5, 300));
    avoid_edges();
    rst_core_n = 1'b1;
    @(posedge clk_fe);

    // a comma-separated list runs its tests one after the other
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    finish_run();
  end

endmodule

// ESTIMATE BUFFER ACCESS
// The schedule reads an estimate buffer only in cycles that do not write it, and a read enable beside a write
// enable is a write-through read that no step asks for. Its DOUT is never used before the next read, so no port
// shows it. The sign-off bench may not reach inside the design, so this check is bound into both estimate
// macros only by the project's own bench builds.
module mud_estimate_access_check (
  input logic       clock,
  input logic       enable,
  input logic       write_enable,
  input logic       read_enable,
  input logic [5:0] address
);

  always @(posedge clock)
    if (mardan_mud_tb.monitor_on && enable === 1'b1 && write_enable === 1'b1 && read_enable !== 1'b0)
      mardan_mud_tb.fail($sformatf("%m: estimate buffer read in a cycle that writes address %0d", address));

endmodule
