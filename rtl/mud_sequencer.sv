// Pass sequencer: buffer handoff, estimation pass and demodulation passes.
module mud_sequencer #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_in_reset,
  input  logic        run,

  // buffer handoff
  input  logic [1:0]  buffer_full,
  input  logic [37:0] descriptor0,
  input  logic [37:0] descriptor1,
  output logic [1:0]  buffer_taken,

  // burst report and state
  input  logic        report_waiting,
  output logic        report_push,
  output logic [1:0]  report_code,
  output logic [9:0]  report_length,
  output logic [7:0]  report_sequence,
  output logic        busy,
  output logic        side,
  output logic [2:0]  pass,

  // sample buffers
  output logic [1:0]  sample_read_enable,
  output logic [8:0]  sample_read_addr,
  input  logic [23:0] sample_read_data0,
  input  logic [23:0] sample_read_data1,

  // a priori buffers
  output logic        apriori_read_enable,
  output logic [8:0]  apriori_read_addr,
  input  logic [11:0] apriori_read_data0,
  input  logic [11:0] apriori_read_data1,

  // estimate buffers
  output logic        estimate_enable,
  output logic        estimate_write_enable,
  output logic        estimate_read_enable,
  output logic [5:0]  estimate_addr,
  input  logic [63:0] estimate_read_data0,
  input  logic [63:0] estimate_read_data1,

  // estimate readback
  input  logic        readback_request,
  input  logic [5:0]  readback_segment,
  output logic        readback_grant,
  output logic        readback_valid,

  // estimator
  output logic [1:0]  pilot_code,
  output logic        a1_pilot_valid,
  output logic        a1_segment_first,
  output logic        a1_segment_last,
  output logic [5:0]  a1_segment,
  input  logic        estimator_write,
  input  logic [5:0]  estimator_addr,
  input  logic        estimator_write_next,
  input  logic [5:0]  estimator_addr_next,

  // metric array
  output logic [2:0]  shift,
  output logic [3:0]  gain,
  output logic        a1_valid,
  output logic        a1_phase,
  output logic        a1_zero_apriori,
  output logic        a1_new_segment,
  output logic [8:0]  a1_index,
  output logic        a1_last,
  input  logic        x_valid,
  input  logic        x_last,

  // A1 read registers
  output logic [11:0] a1_sample_i,
  output logic [11:0] a1_sample_q,
  output logic [11:0] a1_apriori0,
  output logic [11:0] a1_apriori1,
  output logic [63:0] a1_estimate0,
  output logic [63:0] a1_estimate1,

  // LLR links
  output logic        pass_start,
  output logic [9:0]  pass_symbols,
  output logic        pass_final,
  input  logic [1:0]  apriori_complete,
  input  logic [1:0]  extrinsic_drained,

  // clock gates
  output logic        array_clock_enable,
  output logic        estimator_clock_enable
);

  // At 8 lanes every symbol goes through the array twice.
  localparam bit TWO_PHASES = (LANES == 8);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    ESTIMATE,
    ESTIMATE_WAIT,
    PASS_WAIT,
    PASS_RUN,
    PASS_FLUSH,
    DRAIN
  } state_t;

  state_t state;

  // FULL SYNCHRONIZERS
  logic [1:0] full_sync;

  mud_sync2 u_sync_full0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buffer_full[0]),
    .q     (full_sync[0])
  );

  mud_sync2 u_sync_full1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buffer_full[1]),
    .q     (full_sync[1])
  );

  // TAKE DECISION
  // When both buffers are full, the later burst is exactly one sequence number ahead.
  logic [1:0] available;
  logic [7:0] sequence_ahead;
  logic       take;
  logic       take_side;
  logic [37:0] take_descriptor;

  assign available = full_sync & ~buffer_taken;
  assign sequence_ahead = descriptor0[37:30] - descriptor1[37:30];
  assign take_side = available[1] & (~available[0] | (sequence_ahead == 8'd1));
  assign take = (state == IDLE) & run & ~report_waiting & ~fe_in_reset & (available != 2'b00);
  assign take_descriptor = take_side ? descriptor1 : descriptor0;

  // BURST DESCRIPTOR
  logic [7:0] burst_sequence;
  logic [9:0] burst_length;
  logic [8:0] data_len;
  logic [1:0] passes_m1;

  always_ff @(posedge clk) begin
    if (take) begin
      burst_sequence <= take_descriptor[37:30];
      burst_length <= take_descriptor[29:20];
      pilot_code <= take_descriptor[19:18];
      data_len <= take_descriptor[17:9];
      shift <= take_descriptor[8:6];
      gain <= take_descriptor[5:2];
      passes_m1 <= take_descriptor[1:0];
    end
  end

  // TAKEN AND RELEASE
  // A finished buffer is held until its report is out and the input unit has dropped full.
  logic [1:0] finished;
  logic       finish;
  logic [1:0] take_mask;
  logic [1:0] finish_mask;
  logic [1:0] release_mask;

  assign take_mask = {take & take_side, take & ~take_side};
  assign finish_mask = {finish & side, finish & ~side};
  assign release_mask = finished & ~full_sync & {2{~report_waiting}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_taken <= 2'b00;
      finished <= 2'b00;
      side <= 1'b0;
    end else begin
      buffer_taken <= (buffer_taken | take_mask) & ~release_mask;
      finished <= (finished | finish_mask) & ~release_mask;
      if (take) begin
        side <= take_side;
      end
    end
  end

  assign busy = buffer_taken[0] | buffer_taken[1];

  // BURST CHECK
  logic       check_start;
  logic       check_done;
  logic [1:0] check_result;
  logic [6:0] segments;
  logic [9:0] symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_start <= 1'b0;
    end else begin
      check_start <= take;
    end
  end

  mud_burst_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (check_start),
    .length     (burst_length),
    .pilot_code (pilot_code),
    .data_len   (data_len),
    .done       (check_done),
    .result     (check_result),
    .segments   (segments),
    .symbols    (symbols)
  );

  // BURST GEOMETRY
  logic [3:0] pilots;
  logic [2:0] pilot_last;
  logic [5:0] segment_last;
  logic [8:0] symbol_last;
  logic [8:0] data_last;
  logic [2:0] passes;

  assign pilots = 4'd2 << pilot_code;
  assign pilot_last = pilots[2:0] - 3'd1;
  assign passes = {1'b0, passes_m1} + 3'd1;

  always_ff @(posedge clk) begin
    if (check_done) begin
      segment_last <= segments[5:0] - 6'd1;
      symbol_last <= symbols[8:0] - 9'd1;
      data_last <= data_len - 9'd1;
      pass_symbols <= symbols;
    end
  end

  // ADDRESS COUNTERS
  logic       a0_pilot_valid;
  logic       a0_symbol_valid;
  logic [8:0] a0_sample_addr;
  logic [2:0] a0_pilot;
  logic [5:0] a0_segment;
  logic [8:0] a0_data;
  logic [8:0] a0_index;
  logic       a0_phase;
  logic       a0_new_segment;
  logic       a0_pilot_end;
  logic       a0_segment_end;
  logic       a0_data_end;
  logic       a0_symbol_end;
  logic       a0_phase_end;
  logic       pass_go;
  logic       pilot_go;

  assign a0_pilot_end = (a0_pilot == pilot_last);
  assign a0_segment_end = (a0_segment == segment_last);
  assign a0_data_end = (a0_data == data_last);
  assign a0_symbol_end = (a0_index == symbol_last);
  assign a0_phase_end = ~TWO_PHASES | a0_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a0_pilot_valid <= 1'b0;
      a0_symbol_valid <= 1'b0;
    end else begin
      if (pilot_go) begin
        a0_pilot_valid <= 1'b1;
      end else if (a0_pilot_end && a0_segment_end) begin
        a0_pilot_valid <= 1'b0;
      end
      if (pass_go) begin
        a0_symbol_valid <= 1'b1;
      end else if (a0_phase_end && a0_symbol_end) begin
        a0_symbol_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_go) begin
      a0_sample_addr <= 9'd0;
      a0_pilot <= 3'd0;
      a0_segment <= 6'd0;
    end else if (pass_go) begin
      a0_sample_addr <= {5'd0, pilots};
      a0_segment <= 6'd0;
      a0_data <= 9'd0;
      a0_index <= 9'd0;
      a0_phase <= 1'b0;
      a0_new_segment <= 1'b1;
    end else if (a0_pilot_valid) begin
      if (a0_pilot_end) begin
        a0_sample_addr <= a0_sample_addr + data_len + 9'd1;
        a0_pilot <= 3'd0;
        a0_segment <= a0_segment + 6'd1;
      end else begin
        a0_sample_addr <= a0_sample_addr + 9'd1;
        a0_pilot <= a0_pilot + 3'd1;
      end
    end else if (a0_symbol_valid) begin
      if (!a0_phase_end) begin
        a0_phase <= 1'b1;
        a0_new_segment <= 1'b0;
      end else if (a0_data_end) begin
        a0_sample_addr <= a0_sample_addr + {5'd0, pilots} + 9'd1;
        a0_segment <= a0_segment + 6'd1;
        a0_data <= 9'd0;
        a0_index <= a0_index + 9'd1;
        a0_phase <= 1'b0;
        a0_new_segment <= 1'b1;
      end else begin
        a0_sample_addr <= a0_sample_addr + 9'd1;
        a0_data <= a0_data + 9'd1;
        a0_index <= a0_index + 9'd1;
        a0_phase <= 1'b0;
        a0_new_segment <= 1'b0;
      end
    end
  end

  // MACRO PORTS
  // Every enable and address is a register at the macro pins, so that no reset can raise an enable through gates.
  // The reads go out a cycle after the address counters, and their tokens wait a cycle longer. The estimator's writes
  // keep their cycle, because the port registers take the estimator's next write and address. Its gate closes
  // only after the last write, when both are low, so the next write needs no term for the gate.
  logic sample_read;
  logic estimate_read;
  logic apriori_read_next;
  logic readback_take;

  assign sample_read = a0_pilot_valid | a0_symbol_valid;

  // The a priori words are read one cycle ahead of the sample and wait at A1P, which leaves the A1 to A1P stage
  // free for a scaler. The first read goes with pass_go, when the zero of pass 1 is not yet registered.
  assign apriori_read_next = a0_symbol_valid & ~(a0_phase_end & a0_symbol_end) & ~a1_zero_apriori;
  assign estimate_read = a0_symbol_valid & a0_new_segment;

  // The estimator's writes and the pass's reads come first, readback takes any idle cycle. The request clears a cycle
  // after its grant, so a grant masks it once.
  assign readback_take = readback_request & ~readback_grant & ~estimator_write_next & ~estimate_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_enable <= 2'b00;
      apriori_read_enable <= 1'b0;
      estimate_enable <= 1'b0;
      estimate_write_enable <= 1'b0;
      estimate_read_enable <= 1'b0;
      readback_grant <= 1'b0;
    end else begin
      sample_read_enable <= {sample_read & side, sample_read & ~side};
      apriori_read_enable <= pass_go ? (pass != 3'd0) : apriori_read_next;
      estimate_enable <= estimator_write_next | estimate_read | readback_take;
      estimate_write_enable <= estimator_write_next;
      estimate_read_enable <= estimate_read | readback_take;
      readback_grant <= readback_take;
    end
  end

  always_ff @(posedge clk) begin
    sample_read_addr <= a0_sample_addr;
    apriori_read_addr <= pass_go ? 9'd0 : a0_index + {8'd0, a0_phase_end};
    if (estimator_write_next) begin
      estimate_addr <= estimator_addr_next;
    end else if (estimate_read) begin
      estimate_addr <= a0_segment;
    end else begin
      estimate_addr <= readback_segment;
    end
  end

  // TOKEN PIPELINE
  // The token waits two cycles beside the macro read so that it meets its data at A1.
  logic       port_pilot_valid;
  logic       port_symbol_valid;
  logic       port_segment_first;
  logic       port_segment_last;
  logic [5:0] port_segment;
  logic       port_phase;
  logic       port_new_segment;
  logic [8:0] port_index;
  logic       port_last;
  logic       read_pilot_valid;
  logic       read_symbol_valid;
  logic       read_readback;
  logic       read_segment_first;
  logic       read_segment_last;
  logic [5:0] read_segment;
  logic       read_phase;
  logic       read_new_segment;
  logic [8:0] read_index;
  logic       read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pilot_valid <= 1'b0;
      port_symbol_valid <= 1'b0;
      read_pilot_valid <= 1'b0;
      read_symbol_valid <= 1'b0;
      read_readback <= 1'b0;
      a1_pilot_valid <= 1'b0;
      a1_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      port_pilot_valid <= a0_pilot_valid;
      port_symbol_valid <= a0_symbol_valid;
      read_pilot_valid <= port_pilot_valid;
      read_symbol_valid <= port_symbol_valid;
      read_readback <= readback_grant;
      a1_pilot_valid <= read_pilot_valid;
      a1_valid <= read_symbol_valid;
      readback_valid <= read_readback;
    end
  end

  always_ff @(posedge clk) begin
    port_segment_first <= (a0_pilot == 3'd0);
    port_segment_last <= a0_pilot_end;
    port_segment <= a0_segment;
    port_phase <= a0_phase;
    port_new_segment <= estimate_read;
    port_index <= a0_index;
    port_last <= a0_symbol_end;
    read_segment_first <= port_segment_first;
    read_segment_last <= port_segment_last;
    read_segment <= port_segment;
    read_phase <= port_phase;
    read_new_segment <= port_new_segment;
    read_index <= port_index;
    read_last <= port_last;
    a1_segment_first <= read_segment_first;
    a1_segment_last <= read_segment_last;
    a1_segment <= read_segment;
    a1_phase <= read_phase;
    a1_new_segment <= read_new_segment;
    a1_index <= read_index;
    a1_last <= read_last;
  end

  // A1 READ REGISTERS
  // These capture DOUT in every cycle with nothing in front, because the read leaves
  // too little of the period for any gate. The a priori words arrive one cycle ahead.
  logic [23:0] a1_sample0;
  logic [23:0] a1_sample1;

  always_ff @(posedge clk) begin
    a1_sample0 <= sample_read_data0;
    a1_sample1 <= sample_read_data1;
    a1_apriori0 <= apriori_read_data0;
    a1_apriori1 <= apriori_read_data1;
    a1_estimate0 <= estimate_read_data0;
    a1_estimate1 <= estimate_read_data1;
  end

  assign a1_sample_i = side ? a1_sample1[11:0] : a1_sample0[11:0];
  assign a1_sample_q = side ? a1_sample1[23:12] : a1_sample0[23:12];

  // PASS CONTROL
  logic estimate_done;
  logic pass_ready;
  logic pass_done;

  assign estimate_done = estimator_write & (estimator_addr == segment_last);
  assign pass_ready = (extrinsic_drained == 2'b11) & ((pass == 3'd0) | (apriori_complete == 2'b11));
  assign pass_done = x_valid & x_last;
  assign pilot_go = check_done & (check_result == 2'd0);
  assign pass_go = (state == PASS_WAIT) & pass_ready;
  assign finish = (check_done & (check_result != 2'd0)) | ((state == DRAIN) & (extrinsic_drained == 2'b11));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 3'd0;
      pass_start <= 1'b0;
      pass_final <= 1'b0;
      a1_zero_apriori <= 1'b0;
      array_clock_enable <= 1'b0;
      estimator_clock_enable <= 1'b0;
    end else begin
      pass_start <= pass_go;
      if (take) begin
        pass <= 3'd0;
      end
      if (pass_go) begin
        pass <= pass + 3'd1;
        pass_final <= (pass + 3'd1 == passes);
        a1_zero_apriori <= (pass == 3'd0);
      end
      if (pass_go) begin
        array_clock_enable <= 1'b1;
      end else if (pass_done) begin
        array_clock_enable <= 1'b0;
      end
      if (pilot_go) begin
        estimator_clock_enable <= 1'b1;
      end else if (estimate_done) begin
        estimator_clock_enable <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (check_done && (check_result == 2'd0)) begin
            state <= ESTIMATE;
          end else if (check_done) begin
            state <= IDLE;
          end
        end
        ESTIMATE: begin
          if (a0_pilot_end && a0_segment_end) begin
            state <= ESTIMATE_WAIT;
          end
        end
        ESTIMATE_WAIT: begin
          if (estimate_done) begin
            state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (pass_ready) begin
            state <= PASS_RUN;
          end
        end
        PASS_RUN: begin
          if (a0_phase_end && a0_symbol_end) begin
            state <= PASS_FLUSH;
          end
        end
        PASS_FLUSH: begin
          if (pass_done && pass_final) begin
            state <= DRAIN;
          end else if (pass_done) begin
            state <= PASS_WAIT;
          end
        end
        DRAIN: begin
          if (extrinsic_drained == 2'b11) begin
            state <= IDLE;
            pass <= 3'd0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The report is pushed in the finishing cycle to keep the next take and the release behind it.
  assign report_push = finish;
  assign report_code = check_result;
  assign report_length = burst_length;
  assign report_sequence = burst_sequence;

endmodule
