// Input unit on the channelizer clock, which fills the sample buffers and forwards requests to the core.
module mud_input_unit #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        chn_valid,
  output logic        chn_ready,
  input  logic [2:0]  chn_kind,
  input  logic [23:0] chn_data,
  output logic [1:0]  sample_write_enable,
  output logic [8:0]  sample_write_addr,
  output logic [23:0] sample_write_data,
  output logic [1:0]  buffer_full,
  output logic [37:0] descriptor0,
  output logic [37:0] descriptor1,
  input  logic [1:0]  buffer_taken,
  output logic        request,
  output logic [24:0] request_payload,
  input  logic        acknowledge
);

  localparam logic [1:0] PASSES_M1_RESET = (LANES == 16) ? 2'd3 : 2'd2;

  // CROSSINGS
  // Taken and acknowledge read as high during and just after a reset, so nothing is
  // reused until the core's true levels have come through.
  logic [1:0] taken_sync;
  logic       acknowledge_sync;

  mud_sync2 #(.RESET_VALUE(1'b1)) u_sync_taken0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buffer_taken[0]),
    .q     (taken_sync[0])
  );

  mud_sync2 #(.RESET_VALUE(1'b1)) u_sync_taken1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buffer_taken[1]),
    .q     (taken_sync[1])
  );

  mud_sync2 #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // SKID BUFFER
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_kind;
  logic [23:0] word_data;

  mud_skid #(.WIDTH(27)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (~core_in_reset),
    .in_valid  (chn_valid),
    .in_ready  (chn_ready),
    .in_data   ({chn_kind, chn_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_kind, word_data})
  );

  // WORD DECODE
  logic       word_sample;
  logic       word_first;
  logic       word_last;
  logic       word_write;
  logic       word_readback;
  logic [7:0] word_address;
  logic       local_address;
  logic       local_write;
  logic       word_request;

  assign word_sample = ~word_kind[1];
  assign word_first = word_sample & word_kind[2];
  assign word_last = word_sample & word_kind[0];
  assign word_write = (word_kind == 3'b010);
  assign word_readback = (word_kind == 3'b011);
  assign word_address = word_data[23:16];
  assign local_address = (word_address[7:1] == 7'd0);
  assign local_write = word_write & local_address;
  assign word_request = word_readback | (word_write & ~local_address);

  // FLOW CONTROL
  logic fill_side;
  logic buffer_free;
  logic request_free;
  logic word_move;

  assign buffer_free = ~buffer_full[fill_side] & ~taken_sync[fill_side];
  assign request_free = ~request & ~acknowledge_sync & ~core_in_reset;

  always_comb begin
    word_ready = 1'b1;
    if (word_first) begin
      word_ready = buffer_free;
    end else if (word_request) begin
      word_ready = request_free;
    end
  end

  assign word_move = word_valid & word_ready;

  // BURST CONFIGURATION
  logic [1:0] pilot_code;
  logic [8:0] data_len;
  logic [2:0] shift;
  logic [3:0] gain;
  logic [1:0] passes_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_code <= 2'd2;
      data_len <= 9'd56;
      shift <= 3'd2;
      gain <= 4'd8;
      passes_m1 <= PASSES_M1_RESET;
    end else if (word_move && local_write) begin
      if (word_address[0]) begin
        shift <= word_data[2:0];
        gain <= word_data[6:3];
        passes_m1 <= word_data[8:7];
      end else begin
        pilot_code <= word_data[1:0];
        data_len <= word_data[10:2];
      end
    end
  end

  // BURST ASSEMBLY
  logic       burst_open;
  logic [9:0] burst_length;
  logic [9:0] length_next;
  logic [7:0] sequence_number;
  logic       sample_move;
  logic       sample_in_burst;
  logic       sample_store;
  logic       handoff;

  assign sample_move = word_move & word_sample;
  assign sample_in_burst = sample_move & (word_first | burst_open);
  assign sample_store = sample_move & (word_first | (burst_open & ~burst_length[9]));
  assign handoff = sample_in_burst & word_last;

  // Past 512 samples the length sticks at 513 so that the core rejects the burst.
  always_comb begin
    if (word_first) begin
      length_next = 10'd1;
    end else if (burst_length[9]) begin
      length_next = burst_length | 10'd1;
    end else begin
      length_next = burst_length + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_in_burst) begin
      burst_length <= length_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      fill_side <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      if (sample_in_burst) begin
        burst_open <= ~word_last;
      end
      if (handoff) begin
        fill_side <= ~fill_side;
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // SAMPLE WRITE PORT
  // The enables, address and data are registers at the macro pins, because enables formed from flops that a reset
  // clears could pulse as the reset asserts and write into the buffer that the core is reading.
  logic [1:0] handoff_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write_enable <= 2'b00;
      handoff_written <= 2'b00;
    end else begin
      sample_write_enable <= {sample_store & fill_side, sample_store & ~fill_side};
      handoff_written <= {handoff & fill_side, handoff & ~fill_side};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_store) begin
      sample_write_addr <= word_first ? 9'd0 : burst_length[8:0];
      sample_write_data <= word_data;
    end
  end

  // BUFFER HANDOFF
  // Full rises with the write of the last sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      if (handoff_written[0]) begin
        buffer_full[0] <= 1'b1;
      end else if (taken_sync[0]) begin
        buffer_full[0] <= 1'b0;
      end
      if (handoff_written[1]) begin
        buffer_full[1] <= 1'b1;
      end else if (taken_sync[1]) begin
        buffer_full[1] <= 1'b0;
      end
    end
  end

  // DESCRIPTORS
  logic [19:0] burst_config;

  assign burst_config = {pilot_code, data_len, shift, gain, passes_m1};

  always_ff @(posedge clk) begin
    if (sample_move && word_first && !fill_side) begin
      descriptor0[19:0] <= burst_config;
    end
    if (handoff && !fill_side) begin
      descriptor0[37:20] <= {sequence_number, length_next};
    end
    if (sample_move && word_first && fill_side) begin
      descriptor1[19:0] <= burst_config;
    end
    if (handoff && fill_side) begin
      descriptor1[37:20] <= {sequence_number, length_next};
    end
  end

  // REQUESTS
  logic        request_start;
  logic [15:0] local_value;
  logic [15:0] request_data;

  assign request_start = word_move & word_request;
  assign local_value = word_address[0] ? {7'd0, passes_m1, gain, shift} : {5'd0, data_len, pilot_code};
  assign request_data = (word_readback && local_address) ? local_value : word_data[15:0];

  // A reset of the core alone drops a request that rose three or more clk_fe edges before core_in_reset, since the
  // core may have acted on it. A younger one rose after rst_core_n fell, so the core has not seen it, and it is kept
  // until the core has left reset. The age stops while core_in_reset is high.
  logic [1:0] request_age;
  logic       request_in_flight;

  assign request_in_flight = (request_age == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_age <= 2'd0;
    end else begin
      if (request_start) begin
        request <= 1'b1;
      end else if (acknowledge_sync || (core_in_reset && request_in_flight)) begin
        request <= 1'b0;
      end
      if (request_start) begin
        request_age <= 2'd0;
      end else if (!core_in_reset && !request_in_flight) begin
        request_age <= request_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_payload <= {word_readback, word_address, request_data};
    end
  end

endmodule
