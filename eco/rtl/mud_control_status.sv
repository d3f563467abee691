// Core registers, requests from the input unit and packets on the status port.
module mud_control_status (
  input  logic        clk,
  input  logic        rst_n,

  // request from the input unit
  input  logic        request,
  input  logic [24:0] request_payload,
  output logic        acknowledge,

  // control and state
  output logic        run,
  output logic        damping0,          // user 0's half, read back in CONTROL
  output logic        damping1,          // user 1's half
  input  logic        busy,
  input  logic        side,
  input  logic [2:0]  pass,

  // burst report
  input  logic        report_push,
  input  logic [1:0]  report_code,
  input  logic [9:0]  report_length,
  input  logic [7:0]  report_sequence,
  output logic        report_waiting,

  // estimate readback
  output logic        readback_request,
  output logic [5:0]  readback_segment,
  input  logic        readback_grant,
  input  logic        readback_valid,
  input  logic [63:0] estimate0,
  input  logic [63:0] estimate1,

  // status port
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [15:0] sts_data,
  output logic        sts_last
);

  localparam logic [7:0] ADDRESS_GEOMETRY = 8'h00;
  localparam logic [7:0] ADDRESS_DEMOD = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATE = 8'h11;
  localparam logic [7:0] ADDRESS_DONE_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_REJECT_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_ESTIMATE = 8'h20;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  mud_sync2 u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The payload is copied once the synchronized request is seen and decoded from the copy one cycle
  // later, so that the crossing from the input unit carries no logic.
  logic [24:0] request_held;
  logic        request_readback;
  logic [7:0]  request_address;
  logic [15:0] request_data;

  assign request_readback = request_held[24];
  assign request_address = request_held[23:16];
  assign request_data = request_held[15:0];

  // REQUEST HANDLING
  // A request that falls before its response is queued was dropped by a reset of
  // clk_fe, so it is dropped here too and never acknowledged.
  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_DECODE,
    REQUEST_ESTIMATE,
    REQUEST_RESPOND,
    REQUEST_RELEASE
  } request_state_t;

  request_state_t request_state;

  logic        request_new;
  logic        control_write;
  logic        response_waiting;
  logic        response_done;
  logic [15:0] value;
  logic [15:0] register_value;
  logic [63:0] estimate_word;
  logic [15:0] estimate_field;
  logic [15:0] done_count;
  logic [15:0] reject_count;

  logic        response_push;

  assign request_new = (request_state == REQUEST_DECODE) & request_sync;
  assign response_push = (request_state == REQUEST_RESPOND) & request_sync & ~response_waiting;
  assign control_write = request_new & ~request_readback & (request_address == ADDRESS_CONTROL);

  // The CONTROL readback of DAMPING is a net of its own, ORed in at the readback register, so that the metal-only
  // ECO adds it at that register's input instead of copying the readback multiplexer, whose estimate inputs stand at
  // the west end (flow/eco_cones.py, delta forms).
  (* keep *) logic damping_read;

  assign damping_read = request_new & (request_address == ADDRESS_CONTROL) & damping0;

  always_comb begin
    case (request_address)
      ADDRESS_GEOMETRY: register_value = request_data;
      ADDRESS_DEMOD: register_value = request_data;
      ADDRESS_CONTROL: register_value = {14'd0, 1'b0, run};
      ADDRESS_STATE: register_value = {11'd0, pass, side, busy};
      ADDRESS_DONE_COUNT: register_value = done_count;
      ADDRESS_REJECT_COUNT: register_value = reject_count;
      default: register_value = 16'd0;
    endcase
  end

  // The estimate field select is a copy of the request's bits 8 to 6, taken one cycle after the request is held. The
  // estimate read registers stand at the estimate buffers at the west end and this unit at the east end, so the select
  // would otherwise cross the die to the multiplexer and its result cross back in one cycle (-0.94 ns in r26). The
  // copy stands beside the multiplexer. The request is held from REQUEST_IDLE on and the field is taken no earlier
  // than REQUEST_ESTIMATE, two states later, so the copy always equals the request's bits when it is used.
  logic [2:0] readback_select;

  always_ff @(posedge clk) begin
    readback_select <= request_data[8:6];
  end

  assign estimate_word = readback_select[0] ? estimate1 : estimate0;

  always_comb begin
    case (readback_select[2:1])
      2'd0: estimate_field = estimate_word[15:0];
      2'd1: estimate_field = estimate_word[31:16];
      2'd2: estimate_field = estimate_word[47:32];
      default: estimate_field = estimate_word[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      acknowledge <= 1'b0;
      readback_request <= 1'b0;
      run <= 1'b1;
    end else begin
      if (control_write) begin
        run <= request_data[0];
      end
      if (readback_grant) begin
        readback_request <= 1'b0;
      end
      case (request_state)
        REQUEST_IDLE: begin
          if (request_sync) begin
            request_state <= REQUEST_DECODE;
          end
        end
        REQUEST_DECODE: begin
          if (!request_sync) begin
            request_state <= REQUEST_IDLE;
          end else begin
            if (!request_readback) begin
              acknowledge <= 1'b1;
              request_state <= REQUEST_RELEASE;
            end else if (request_address == ADDRESS_ESTIMATE) begin
              readback_request <= 1'b1;
              request_state <= REQUEST_ESTIMATE;
            end else begin
              request_state <= REQUEST_RESPOND;
            end
          end
        end
        REQUEST_ESTIMATE: begin
          if (!request_sync) begin
            readback_request <= 1'b0;
            request_state <= REQUEST_IDLE;
          end else if (readback_valid) begin
            request_state <= REQUEST_RESPOND;
          end
        end
        REQUEST_RESPOND: begin
          if (!request_sync) begin
            request_state <= REQUEST_IDLE;
          end else if (!response_waiting) begin
            acknowledge <= 1'b1;
            request_state <= REQUEST_RELEASE;
          end
        end
        REQUEST_RELEASE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            request_state <= REQUEST_IDLE;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // DAMPING COPIES
  // DAMPING is held twice, one flop beside each user's a priori registers, so that no one net crosses between the
  // halves. The copies are equal registers, which synthesis merges unless the block is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      damping0 <= 1'b0;
      damping1 <= 1'b0;
    end else if (control_write) begin
      damping0 <= request_data[1];
      damping1 <= request_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if ((request_state == REQUEST_IDLE) && request_sync) begin
      request_held <= request_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      value <= register_value | {14'd0, damping_read, 1'b0};
    end else if ((request_state == REQUEST_ESTIMATE) && readback_valid) begin
      value <= estimate_field;
    end
  end

  assign readback_segment = request_data[5:0];

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= 16'd0;
      reject_count <= 16'd0;
    end else if (report_push) begin
      if (report_code == 2'd0) begin
        done_count <= done_count + 16'd1;
      end else begin
        reject_count <= reject_count + 16'd1;
      end
    end
  end

  // PACKET SLOTS
  logic [11:0] report_fields;   // result code and length
  logic [8:0]  report_tail;     // sequence number and side
  logic [7:0]  response_address;
  logic [15:0] response_value;
  logic        report_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_waiting <= 1'b0;
      response_waiting <= 1'b0;
    end else begin
      if (report_push) begin
        report_waiting <= 1'b1;
      end else if (report_done) begin
        report_waiting <= 1'b0;
      end
      if (response_push) begin
        response_waiting <= 1'b1;
      end else if (response_done) begin
        response_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_push) begin
      report_fields <= {report_code, report_length};
      report_tail <= {report_sequence, side};
    end
    if (response_push) begin
      response_address <= request_address;
      response_value <= value;
    end
  end

  // STATUS PORT
  // A packet is chosen only between packets, and a waiting report is chosen first. The next word is formed from
  // registers alone, so that sts_ready only selects between it and the word on the port. Between packets the data
  // and the report flag take values that nothing reads, because a flag or word held there would put the packet
  // choice in front of every enable, behind sts_ready.
  logic        sending_report;
  logic        advance;
  logic        next_valid;
  logic        next_last;
  logic        next_report;
  logic [15:0] next_data;

  assign advance = ~sts_valid | sts_ready;
  assign report_done = sts_valid & sts_ready & sts_last & sending_report;
  assign response_done = sts_valid & sts_ready & sts_last & ~sending_report;

  always_comb begin
    next_valid = 1'b0;
    next_last = 1'b0;
    next_report = 1'b0;
    next_data = 16'd0;
    if (sts_valid && !sts_last) begin
      next_valid = 1'b1;
      next_last = 1'b1;
      next_report = sending_report;
      next_data = sending_report ? {report_tail[8:1], 7'd0, report_tail[0]} : response_value;
    end else if (!sts_valid && report_waiting) begin
      next_valid = 1'b1;
      next_report = 1'b1;
      next_data = {4'b0010, report_fields};
    end else if (!sts_valid && response_waiting) begin
      next_valid = 1'b1;
      next_report = 1'b0;
      next_data = {4'b0001, 4'd0, response_address};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_last <= 1'b0;
      sending_report <= 1'b0;
    end else if (advance) begin
      sts_valid <= next_valid;
      sts_last <= next_last;
      sending_report <= next_report;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sts_data <= next_data;
    end
  end

endmodule
