// One user's LLR links: a priori beats into their buffer, extrinsic words out to the decoder.
module mud_llr_link (
  input  logic        clk,
  input  logic        rst_n,

  // pass control
  input  logic        pass_start,
  input  logic [9:0]  pass_symbols,
  input  logic        pass_final,
  output logic        apriori_complete,
  output logic        extrinsic_drained,

  // array writes into the extrinsic buffer
  input  logic        x_valid,
  input  logic        x_last,

  // extrinsic buffer read port
  output logic        extrinsic_read_enable,
  output logic [8:0]  extrinsic_read_addr,
  input  logic [11:0] extrinsic_read_data,

  // a priori buffer write port
  output logic        apriori_write_enable,
  output logic [8:0]  apriori_write_addr,
  output logic [11:0] apriori_write_data,

  // decoder links
  input  logic        ap_valid,
  output logic        ap_ready,
  input  logic [11:0] ap_data,
  output logic        ex_valid,
  input  logic        ex_ready,
  output logic [11:0] ex_data,
  output logic        ex_last,
  output logic        ex_final
);

  // PASS SETTINGS
  logic [8:0] symbol_last;
  logic       final_pass;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      symbol_last <= pass_symbols[8:0] - 9'd1;
      final_pass <= pass_final;
    end
  end

  // WRITE TRACKING
  // A word becomes readable one cycle after its write is counted. Its read therefore
  // comes at least two cycles after the write on the other port.
  logic [9:0] written;
  logic [9:0] readable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 10'd0;
      readable <= 10'd0;
    end else if (pass_start) begin
      written <= 10'd0;
      readable <= 10'd0;
    end else begin
      if (x_valid) begin
        written <= written + 10'd1;
      end
      readable <= written;
    end
  end

  // EXTRINSIC READ
  // The read enable is a register at the macro pin, set from the next cycle's counts. Five places cover the output
  // register, the queue and both read stages. A read is issued only when its word is sure of a place, even if the
  // output register does not move in the cycle before, so that ex_ready stays off this path.
  logic       read_issue;
  logic [9:0] read_count;
  logic [9:0] read_count_next;
  logic [9:0] readable_next;
  logic [2:0] held;
  logic       stage1_valid;
  logic       stage1_last;
  logic       stage2_valid;
  logic       stage2_last;
  logic [11:0] read_word;

  assign read_count_next = pass_start ? 10'd0 : read_count + {9'd0, read_issue};
  assign readable_next = pass_start ? 10'd0 : written;
  assign extrinsic_read_enable = read_issue;
  assign extrinsic_read_addr = read_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_count <= 10'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      read_issue <= (read_count_next != readable_next)
                  & ({1'b0, held} + {3'd0, stage2_valid} + {3'd0, read_issue} + {3'd0, stage1_valid} < 4'd5);
      read_count <= read_count_next;
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= (read_count[8:0] == symbol_last);
    stage2_last <= stage1_last;
    read_word <= extrinsic_read_data;
  end

  // OUTPUT QUEUE
  logic        queue_last [4];
  logic [11:0] queue_data [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        pop;
  logic        out_free;
  logic        from_queue;
  logic        bypass;
  logic        push;

  assign pop = ex_valid & ex_ready;
  assign out_free = ~ex_valid | ex_ready;
  assign from_queue = out_free & (queue_count != 3'd0);
  assign bypass = out_free & (queue_count == 3'd0) & stage2_valid;
  assign push = stage2_valid & ~bypass;
  assign held = queue_count + {2'd0, ex_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      ex_valid <= 1'b0;
    end else begin
      if (from_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, from_queue};
      if (out_free) begin
        ex_valid <= from_queue | bypass;
      end
    end
  end

  // A word is written at the tail even when it passes the queue, since the queue is then empty, so that ex_ready
  // reaches only the output register and the pointers.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      queue_data[queue_tail] <= read_word;
      queue_last[queue_tail] <= stage2_last;
    end
    if (from_queue || bypass) begin
      ex_data <= (queue_count != 3'd0) ? queue_data[queue_head] : read_word;
    end
  end

  // The flags are reset so that they read low outside a pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_last <= 1'b0;
      ex_final <= 1'b0;
    end else if (from_queue) begin
      ex_last <= queue_last[queue_head];
      ex_final <= final_pass;
    end else if (bypass) begin
      ex_last <= stage2_last;
      ex_final <= final_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_drained <= 1'b1;
    end else if (pass_start) begin
      extrinsic_drained <= 1'b0;
    end else if (pop && ex_last) begin
      extrinsic_drained <= 1'b1;
    end
  end

  // A PRIORI WINDOW
  // The window opens when a pass that is not the final one has written its last word.
  // Ready is a register, and the skid is disabled in the cycle that the last beat moves.
  logic       window;
  logic [9:0] remaining;
  logic       one_left;
  logic       beat;
  logic       skid_enable;

  assign beat = ap_valid & ap_ready;
  assign skid_enable = window & ~(beat & one_left);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      remaining <= pass_symbols;
      one_left <= (pass_symbols == 10'd1);
    end else if (beat) begin
      remaining <= remaining - 10'd1;
      one_left <= (remaining == 10'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else if (x_valid && x_last && !final_pass) begin
      window <= 1'b1;
    end else if (beat && one_left) begin
      window <= 1'b0;
    end
  end

  mud_skid #(.WIDTH(12)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_enable),
    .in_valid  (ap_valid),
    .in_ready  (ap_ready),
    .in_data   (ap_data),
    .out_valid (apriori_write_enable),
    .out_ready (1'b1),
    .out_data  (apriori_write_data)
  );

  // A PRIORI WRITE
  // The set is complete at the handshake of its last beat, as the ports count it. The skid's output register
  // takes that word at the same edge and the macro writes it at the next one, at which the sequencer's read enable
  // register takes pass_go at the earliest, so the macro reads the set's first word an edge after its last word
  // is written, also when N is 1.
  logic [9:0] stored;

  assign apriori_write_addr = stored[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 10'd0;
    end else if (pass_start) begin
      stored <= 10'd0;
    end else if (apriori_write_enable) begin
      stored <= stored + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori_complete <= 1'b0;
    end else if (pass_start) begin
      apriori_complete <= 1'b0;
    end else if (beat && one_left) begin
      apriori_complete <= 1'b1;
    end
  end

endmodule
