// Two-user joint max-log QPSK demodulator, one slice of the gateway receiver.
module mardan_mud #(
  parameter int LANES = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fe,
  input  logic        rst_fe_n,

  // channelizer
  input  logic        chn_valid,
  output logic        chn_ready,
  input  logic [2:0]  chn_kind,
  input  logic [23:0] chn_data,

  // a priori links
  input  logic        ap0_valid,
  input  logic        ap1_valid,
  output logic        ap0_ready,
  output logic        ap1_ready,
  input  logic [11:0] ap0_data,
  input  logic [11:0] ap1_data,

  // extrinsic links
  output logic        ex0_valid,
  output logic        ex1_valid,
  input  logic        ex0_ready,
  input  logic        ex1_ready,
  output logic [11:0] ex0_data,
  output logic [11:0] ex1_data,
  output logic        ex0_last,
  output logic        ex1_last,
  output logic        ex0_final,
  output logic        ex1_final,

  // status
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [15:0] sts_data,
  output logic        sts_last,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_core_sync_n;
  logic rst_fe_sync_n;
  logic fe_in_reset;
  logic core_in_reset;

  mud_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (rst_core_sync_n)
  );

  mud_reset_sync u_reset_fe (
    .clk        (clk_fe),
    .rst_port_n (rst_fe_n),
    .test_mode  (test_mode),
    .rst_n      (rst_fe_sync_n)
  );

  mud_sync2 #(.RESET_VALUE(1'b1)) u_sync_fe_in_reset (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (~rst_fe_sync_n),
    .q     (fe_in_reset)
  );

  mud_sync2 #(.RESET_VALUE(1'b1)) u_sync_core_in_reset (
    .clk   (clk_fe),
    .rst_n (rst_fe_sync_n),
    .d     (~rst_core_sync_n),
    .q     (core_in_reset)
  );

  // CLOCK GATES
  logic array_clock_enable;
  logic estimator_clock_enable;
  logic array_clk;
  logic estimator_clk0;
  logic estimator_clk1;
  logic estimator_clk_control;

  mud_clock_gate u_gate_array (
    .clk         (clk_core),
    .enable      (array_clock_enable),
    .test_enable (test_mode),
    .gclk        (array_clk)
  );

  // The estimator has three gates on the same enable, one for each user's registers and one for its segment and write
  // pipeline, so that no gated clock spans two groups of registers far apart (specification, section Floorplan).
  mud_clock_gate u_gate_estimator0 (
    .clk         (clk_core),
    .enable      (estimator_clock_enable),
    .test_enable (test_mode),
    .gclk        (estimator_clk0)
  );

  mud_clock_gate u_gate_estimator1 (
    .clk         (clk_core),
    .enable      (estimator_clock_enable),
    .test_enable (test_mode),
    .gclk        (estimator_clk1)
  );

  mud_clock_gate u_gate_estimator_control (
    .clk         (clk_core),
    .enable      (estimator_clock_enable),
    .test_enable (test_mode),
    .gclk        (estimator_clk_control)
  );

  // INPUT UNIT
  logic [1:0]  sample_write_enable;
  logic [8:0]  sample_write_addr;
  logic [23:0] sample_write_data;
  logic [1:0]  buffer_full;
  logic [37:0] descriptor0;
  logic [37:0] descriptor1;
  logic [1:0]  buffer_taken;
  logic        request;
  logic [24:0] request_payload;
  logic        acknowledge;

  mud_input_unit #(.LANES(LANES)) u_input_unit (
    .clk                 (clk_fe),
    .rst_n               (rst_fe_sync_n),
    .core_in_reset       (core_in_reset),
    .chn_valid           (chn_valid),
    .chn_ready           (chn_ready),
    .chn_kind            (chn_kind),
    .chn_data            (chn_data),
    .sample_write_enable (sample_write_enable),
    .sample_write_addr   (sample_write_addr),
    .sample_write_data   (sample_write_data),
    .buffer_full         (buffer_full),
    .descriptor0         (descriptor0),
    .descriptor1         (descriptor1),
    .buffer_taken        (buffer_taken),
    .request             (request),
    .request_payload     (request_payload),
    .acknowledge         (acknowledge)
  );

  // SAMPLE BUFFERS
  logic [1:0]  sample_read_enable;
  logic [8:0]  sample_read_addr;
  logic [23:0] sample_read_data0;
  logic [23:0] sample_read_data1;

  mud_sram_sample u_sample0 (
    .write_clk    (clk_fe),
    .write_enable (sample_write_enable[0]),
    .write_addr   (sample_write_addr),
    .write_data   (sample_write_data),
    .read_clk     (clk_core),
    .read_enable  (sample_read_enable[0]),
    .read_addr    (sample_read_addr),
    .read_data    (sample_read_data0)
  );

  mud_sram_sample u_sample1 (
    .write_clk    (clk_fe),
    .write_enable (sample_write_enable[1]),
    .write_addr   (sample_write_addr),
    .write_data   (sample_write_data),
    .read_clk     (clk_core),
    .read_enable  (sample_read_enable[1]),
    .read_addr    (sample_read_addr),
    .read_data    (sample_read_data1)
  );

  // ESTIMATE BUFFERS
  logic        estimate_enable;
  logic        estimate_write_enable;
  logic        estimate_read_enable;
  logic [5:0]  estimate_addr;
  logic [63:0] estimate_write_data0;
  logic [63:0] estimate_write_data1;
  logic [63:0] estimate_read_data0;
  logic [63:0] estimate_read_data1;

  mud_sram_estimate u_estimate0 (
    .clk          (clk_core),
    .enable       (estimate_enable),
    .write_enable (estimate_write_enable),
    .read_enable  (estimate_read_enable),
    .addr         (estimate_addr),
    .write_data   (estimate_write_data0),
    .read_data    (estimate_read_data0)
  );

  mud_sram_estimate u_estimate1 (
    .clk          (clk_core),
    .enable       (estimate_enable),
    .write_enable (estimate_write_enable),
    .read_enable  (estimate_read_enable),
    .addr         (estimate_addr),
    .write_data   (estimate_write_data1),
    .read_data    (estimate_read_data1)
  );

  // A PRIORI BUFFERS
  logic        apriori_read_enable;
  logic [8:0]  apriori_read_addr;
  logic [11:0] apriori_read_data0;
  logic [11:0] apriori_read_data1;
  logic        apriori_write_enable0;
  logic        apriori_write_enable1;
  logic [8:0]  apriori_write_addr0;
  logic [8:0]  apriori_write_addr1;
  logic [11:0] apriori_write_data0;
  logic [11:0] apriori_write_data1;

  mud_sram_llr u_apriori0 (
    .write_clk    (clk_core),
    .write_enable (apriori_write_enable0),
    .write_addr   (apriori_write_addr0),
    .write_data   (apriori_write_data0),
    .read_clk     (clk_core),
    .read_enable  (apriori_read_enable),
    .read_addr    (apriori_read_addr),
    .read_data    (apriori_read_data0)
  );

  mud_sram_llr u_apriori1 (
    .write_clk    (clk_core),
    .write_enable (apriori_write_enable1),
    .write_addr   (apriori_write_addr1),
    .write_data   (apriori_write_data1),
    .read_clk     (clk_core),
    .read_enable  (apriori_read_enable),
    .read_addr    (apriori_read_addr),
    .read_data    (apriori_read_data1)
  );

  // EXTRINSIC BUFFERS
  logic        x_valid;
  logic [8:0]  x_index;
  logic [11:0] x_word0;
  logic [11:0] x_word1;
  logic        x_last;
  logic        extrinsic_read_enable0;
  logic        extrinsic_read_enable1;
  logic [8:0]  extrinsic_read_addr0;
  logic [8:0]  extrinsic_read_addr1;
  logic [11:0] extrinsic_read_data0;
  logic [11:0] extrinsic_read_data1;

  mud_sram_llr u_extrinsic0 (
    .write_clk    (clk_core),
    .write_enable (x_valid),
    .write_addr   (x_index),
    .write_data   (x_word0),
    .read_clk     (clk_core),
    .read_enable  (extrinsic_read_enable0),
    .read_addr    (extrinsic_read_addr0),
    .read_data    (extrinsic_read_data0)
  );

  mud_sram_llr u_extrinsic1 (
    .write_clk    (clk_core),
    .write_enable (x_valid),
    .write_addr   (x_index),
    .write_data   (x_word1),
    .read_clk     (clk_core),
    .read_enable  (extrinsic_read_enable1),
    .read_addr    (extrinsic_read_addr1),
    .read_data    (extrinsic_read_data1)
  );

  // SEQUENCER
  logic        run;
  logic        damping0;
  logic        damping1;
  logic        report_waiting;
  logic        report_push;
  logic [1:0]  report_code;
  logic [9:0]  report_length;
  logic [7:0]  report_sequence;
  logic        busy;
  logic        side;
  logic [2:0]  pass;
  logic        readback_request;
  logic [5:0]  readback_segment;
  logic        readback_grant;
  logic        readback_valid;
  logic [1:0]  pilot_code;
  logic        a1_pilot_valid;
  logic        a1_segment_first;
  logic        a1_segment_last;
  logic [5:0]  a1_segment;
  logic        estimator_write;
  logic [5:0]  estimator_addr;
  logic        estimator_write_next;
  logic [5:0]  estimator_addr_next;
  logic [2:0]  shift;
  logic [3:0]  gain;
  logic        a1_valid;
  logic        a1_phase;
  logic        a1_zero_apriori;
  logic        a1_new_segment;
  logic [8:0]  a1_index;
  logic        a1_last;
  logic [11:0] a1_sample_i;
  logic [11:0] a1_sample_q;
  logic [11:0] a1_apriori0;
  logic [11:0] a1_apriori1;
  logic [63:0] a1_estimate0;
  logic [63:0] a1_estimate1;
  logic        pass_start;
  logic [9:0]  pass_symbols;
  logic        pass_final;
  logic [1:0]  apriori_complete;
  logic [1:0]  extrinsic_drained;

  mud_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .fe_in_reset            (fe_in_reset),
    .run                    (run),
    .buffer_full            (buffer_full),
    .descriptor0            (descriptor0),
    .descriptor1            (descriptor1),
    .buffer_taken           (buffer_taken),
    .report_waiting         (report_waiting),
    .report_push            (report_push),
    .report_code            (report_code),
    .report_length          (report_length),
    .report_sequence        (report_sequence),
    .busy                   (busy),
    .side                   (side),
    .pass                   (pass),
    .sample_read_enable     (sample_read_enable),
    .sample_read_addr       (sample_read_addr),
    .sample_read_data0      (sample_read_data0),
    .sample_read_data1      (sample_read_data1),
    .apriori_read_enable    (apriori_read_enable),
    .apriori_read_addr      (apriori_read_addr),
    .apriori_read_data0     (apriori_read_data0),
    .apriori_read_data1     (apriori_read_data1),
    .estimate_enable        (estimate_enable),
    .estimate_write_enable  (estimate_write_enable),
    .estimate_read_enable   (estimate_read_enable),
    .estimate_addr          (estimate_addr),
    .estimate_read_data0    (estimate_read_data0),
    .estimate_read_data1    (estimate_read_data1),
    .readback_request       (readback_request),
    .readback_segment       (readback_segment),
    .readback_grant         (readback_grant),
    .readback_valid         (readback_valid),
    .pilot_code             (pilot_code),
    .a1_pilot_valid         (a1_pilot_valid),
    .a1_segment_first       (a1_segment_first),
    .a1_segment_last        (a1_segment_last),
    .a1_segment             (a1_segment),
    .estimator_write        (estimator_write),
    .estimator_addr         (estimator_addr),
    .estimator_write_next   (estimator_write_next),
    .estimator_addr_next    (estimator_addr_next),
    .shift                  (shift),
    .gain                   (gain),
    .a1_valid               (a1_valid),
    .a1_phase               (a1_phase),
    .a1_zero_apriori        (a1_zero_apriori),
    .a1_new_segment         (a1_new_segment),
    .a1_index               (a1_index),
    .a1_last                (a1_last),
    .x_valid                (x_valid),
    .x_last                 (x_last),
    .a1_sample_i            (a1_sample_i),
    .a1_sample_q            (a1_sample_q),
    .a1_apriori0            (a1_apriori0),
    .a1_apriori1            (a1_apriori1),
    .a1_estimate0           (a1_estimate0),
    .a1_estimate1           (a1_estimate1),
    .pass_start             (pass_start),
    .pass_symbols           (pass_symbols),
    .pass_final             (pass_final),
    .apriori_complete       (apriori_complete),
    .extrinsic_drained      (extrinsic_drained),
    .array_clock_enable     (array_clock_enable),
    .estimator_clock_enable (estimator_clock_enable)
  );

  // ESTIMATOR
  mud_estimator u_estimator (
    .clk_user0        (estimator_clk0),
    .clk_user1        (estimator_clk1),
    .clk_control      (estimator_clk_control),
    .rst_n            (rst_core_sync_n),
    .pilot_code       (pilot_code),
    .a1_valid         (a1_pilot_valid),
    .a1_sample_i      (a1_sample_i),
    .a1_sample_q      (a1_sample_q),
    .a1_segment_first (a1_segment_first),
    .a1_segment_last  (a1_segment_last),
    .a1_segment       (a1_segment),
    .estimate_write   (estimator_write),
    .estimate_addr    (estimator_addr),
    .write_next       (estimator_write_next),
    .addr_next        (estimator_addr_next),
    .estimate0_data   (estimate_write_data0),
    .estimate1_data   (estimate_write_data1)
  );

  // METRIC ARRAY
  mud_array #(.LANES(LANES)) u_array (
    .clk             (array_clk),
    .rst_n           (rst_core_sync_n),
    .shift           (shift),
    .gain            (gain),
    .damping0        (damping0),
    .damping1        (damping1),
    .a1_valid        (a1_valid),
    .a1_phase        (a1_phase),
    .a1_sample_i     (a1_sample_i),
    .a1_sample_q     (a1_sample_q),
    .a1_apriori0     (a1_apriori0),
    .a1_apriori1     (a1_apriori1),
    .a1_zero_apriori (a1_zero_apriori),
    .a1_new_segment  (a1_new_segment),
    .a1_estimate0    (a1_estimate0),
    .a1_estimate1    (a1_estimate1),
    .a1_index        (a1_index),
    .a1_last         (a1_last),
    .x_valid         (x_valid),
    .x_index         (x_index),
    .x_word0         (x_word0),
    .x_word1         (x_word1),
    .x_last          (x_last)
  );

  // LLR LINKS
  mud_llr_link u_link0 (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .pass_start            (pass_start),
    .pass_symbols          (pass_symbols),
    .pass_final            (pass_final),
    .apriori_complete      (apriori_complete[0]),
    .extrinsic_drained     (extrinsic_drained[0]),
    .x_valid               (x_valid),
    .x_last                (x_last),
    .extrinsic_read_enable (extrinsic_read_enable0),
    .extrinsic_read_addr   (extrinsic_read_addr0),
    .extrinsic_read_data   (extrinsic_read_data0),
    .apriori_write_enable  (apriori_write_enable0),
    .apriori_write_addr    (apriori_write_addr0),
    .apriori_write_data    (apriori_write_data0),
    .ap_valid              (ap0_valid),
    .ap_ready              (ap0_ready),
    .ap_data               (ap0_data),
    .ex_valid              (ex0_valid),
    .ex_ready              (ex0_ready),
    .ex_data               (ex0_data),
    .ex_last               (ex0_last),
    .ex_final              (ex0_final)
  );

  mud_llr_link u_link1 (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .pass_start            (pass_start),
    .pass_symbols          (pass_symbols),
    .pass_final            (pass_final),
    .apriori_complete      (apriori_complete[1]),
    .extrinsic_drained     (extrinsic_drained[1]),
    .x_valid               (x_valid),
    .x_last                (x_last),
    .extrinsic_read_enable (extrinsic_read_enable1),
    .extrinsic_read_addr   (extrinsic_read_addr1),
    .extrinsic_read_data   (extrinsic_read_data1),
    .apriori_write_enable  (apriori_write_enable1),
    .apriori_write_addr    (apriori_write_addr1),
    .apriori_write_data    (apriori_write_data1),
    .ap_valid              (ap1_valid),
    .ap_ready              (ap1_ready),
    .ap_data               (ap1_data),
    .ex_valid              (ex1_valid),
    .ex_ready              (ex1_ready),
    .ex_data               (ex1_data),
    .ex_last               (ex1_last),
    .ex_final              (ex1_final)
  );

  // CONTROL AND STATUS
  mud_control_status u_control_status (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .request          (request),
    .request_payload  (request_payload),
    .acknowledge      (acknowledge),
    .run              (run),
    .damping0         (damping0),
    .damping1         (damping1),
    .busy             (busy),
    .side             (side),
    .pass             (pass),
    .report_push      (report_push),
    .report_code      (report_code),
    .report_length    (report_length),
    .report_sequence  (report_sequence),
    .report_waiting   (report_waiting),
    .readback_request (readback_request),
    .readback_segment (readback_segment),
    .readback_grant   (readback_grant),
    .readback_valid   (readback_valid),
    .estimate0        (a1_estimate0),
    .estimate1        (a1_estimate1),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data),
    .sts_last         (sts_last)
  );

  // SCAN
  // The outputs stay tied low until the flow stitches the chains.
  assign scan_out = 8'd0;

endmodule
