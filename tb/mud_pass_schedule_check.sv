// Pass schedule at the ports (specification, section Pass schedule and throughput), bound into mardan_mud by
// the project's own bench builds (make/bench.mk). A demodulation pass after an a priori set is counted from the
// clk_core edge after the a priori handshake that completes both sets, or after the previous pass's last
// extrinsic beat if that comes later, to the edge of the pass's last extrinsic beat, and must take at most
// C x N + 16 cycles, where N is the pass's beats on a link and C is 1 at LANES 16 and 2 at LANES 8 (+lanes=8).
// Only passes during which ex0_ready and ex1_ready stay high are judged, since the figure assumes decoders that
// take every beat. A core reset clears what the check has seen. The final line gives the passes judged and
// skipped, and the worst pass against its bound.
module mud_pass_schedule_check (
  input logic       clock,
  input logic       reset_n,
  input logic [1:0] ap_valid,
  input logic [1:0] ap_ready,
  input logic [1:0] ex_valid,
  input logic [1:0] ex_ready,
  input logic [1:0] ex_last,
  input logic [1:0] ex_final
);

  int lanes = 16;
  longint unsigned cycle = 0;
  longint unsigned judged = 0;
  longint unsigned skipped = 0;
  longint unsigned unmatched = 0;
  longint worst_over = -1000000;               // worst of cycles - (C x N + 16) over judged passes
  longint unsigned worst_cycles = 0;
  longint unsigned worst_n = 0;

  // Per link: a priori beats since reset, the count that completes the awaited set, the edge at which it was
  // reached, the beats of the pass in flight and whether its last beat has gone.
  longint unsigned ap_total [2];
  longint unsigned ap_target [2];
  longint unsigned ap_done_edge [2];
  bit              ap_awaited [2];
  longint unsigned ex_count [2];
  longint unsigned ex_done_edge [2];
  longint unsigned ex_n [2];
  bit              ex_done [2];
  bit              ex_was_final [2];

  // The pass in flight: judged when it starts after a complete a priori set, and the edge its count starts at.
  bit              timed;
  bit              stalled;
  longint unsigned start_edge;
  bit              start_known;
  longint unsigned previous_end;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    clear();
  end

  function automatic void clear();
    for (int i = 0; i < 2; i++) begin
      ap_total[i] = 0;
      ap_target[i] = 0;
      ap_done_edge[i] = 0;
      ap_awaited[i] = 1'b0;
      ex_count[i] = 0;
      ex_done_edge[i] = 0;
      ex_n[i] = 0;
      ex_done[i] = 1'b0;
      ex_was_final[i] = 1'b0;
    end
    timed = 1'b0;
    stalled = 1'b0;
    start_known = 1'b0;
    start_edge = 0;
    previous_end = 0;
  endfunction

  function automatic longint unsigned later(input longint unsigned a, input longint unsigned b);
    return (a > b) ? a : b;
  endfunction

  always @(posedge clock) begin
    cycle++;
    if (reset_n !== 1'b1) begin
      clear();
    end else begin
      // A PRIORI
      for (int i = 0; i < 2; i++) begin
        if (ap_valid[i] === 1'b1 && ap_ready[i] === 1'b1) begin
          ap_total[i]++;
          if (ap_awaited[i] && ap_total[i] == ap_target[i]) begin
            ap_awaited[i] = 1'b0;
            ap_done_edge[i] = cycle;
          end
        end
      end
      if (timed && !start_known && !ap_awaited[0] && !ap_awaited[1]) begin
        start_known = 1'b1;
        start_edge = later(previous_end, later(ap_done_edge[0], ap_done_edge[1]));
      end

      // EXTRINSIC
      if (timed && start_known && cycle > start_edge && ex_ready !== 2'b11)
        stalled = 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (ex_valid[i] === 1'b1 && ex_ready[i] === 1'b1) begin
          ex_count[i]++;
          if (ex_last[i] === 1'b1) begin
            ex_done[i] = 1'b1;
            ex_done_edge[i] = cycle;
            ex_n[i] = ex_count[i];
            ex_was_final[i] = (ex_final[i] === 1'b1);
            ex_count[i] = 0;
          end
        end
      end

      // END OF A PASS ON BOTH LINKS
      if (ex_done[0] && ex_done[1]) begin
        longint unsigned pass_end;
        pass_end = later(ex_done_edge[0], ex_done_edge[1]);
        if (ex_n[0] != ex_n[1] || ex_was_final[0] != ex_was_final[1])
          mardan_mud_tb.fail($sformatf("pass schedule: the links ended a pass with %0d and %0d beats, final %0b and %0b",
                                       ex_n[0], ex_n[1], ex_was_final[0], ex_was_final[1]));
        // A pass that ends while a set is still awaited is not the one the set was for: the set is dropped.
        if (timed && !start_known) begin
          unmatched++;
          for (int i = 0; i < 2; i++)
            ap_target[i] = ap_total[i];
        end else if (timed && stalled)
          skipped++;
        else if (timed) begin
          longint unsigned cycles;
          longint bound;
          cycles = pass_end - start_edge - 1;
          bound = ((lanes == 8) ? 2 : 1) * longint'(ex_n[0]) + 16;
          judged++;
          if (longint'(cycles) - bound > worst_over) begin
            worst_over = longint'(cycles) - bound;
            worst_cycles = cycles;
            worst_n = ex_n[0];
          end
          if (longint'(cycles) > bound)
            mardan_mud_tb.fail($sformatf("pass schedule: a pass of N = %0d took %0d clk_core cycles, from edge %0d to edge %0d, over the bound of %0d",
                                         ex_n[0], cycles, start_edge + 1, pass_end, bound));
        end
        // The next pass is timed if this one was not the final one: it waits for a priori sets of N beats.
        ex_done[0] = 1'b0;
        ex_done[1] = 1'b0;
        timed = !ex_was_final[0];
        stalled = 1'b0;
        start_known = 1'b0;
        previous_end = pass_end;
        if (timed) begin
          for (int i = 0; i < 2; i++) begin
            ap_target[i] += ex_n[0];
            ap_awaited[i] = (ap_total[i] < ap_target[i]);
            if (!ap_awaited[i])
              ap_done_edge[i] = 0;
          end
          if (!ap_awaited[0] && !ap_awaited[1]) begin
            start_known = 1'b1;
            start_edge = pass_end;
          end
        end
      end
    end
  end

  final
    if (judged == 0)
      $display("PASS SCHEDULE judged 0 passes, %0d skipped for backpressure, %0d without their a priori sets",
               skipped, unmatched);
    else
      $display("PASS SCHEDULE judged %0d passes, %0d skipped for backpressure, %0d without their a priori sets, worst %0d cycles for N = %0d (%0d against the bound)",
               judged, skipped, unmatched, worst_cycles, worst_n, worst_over);

endmodule
