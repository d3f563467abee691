r47: the testbench after a core reset, and 12 MBd at 144 MHz
============================================================

Release 1.4's 144 MHz configurations ended SIGNOFF OPEN on one run of the testbench, reset_both,seed=1, which
failed every RTL tried at 144 MHz, release 1.3's included. The layout, the pins, the LEF abstract and the limits
are those of r44. r47 is the four configurations' sign-off on r44's databases with the testbench of 3e864fb.

The fault
---------

A core reset caught burst 12 in its second pass. The bench's reset model then made burst 12 optional with its
extrinsic state cleared, and burst 13, the first burst waiting, optional too. Both bursts carry the same case. The
block ran one burst whole, every beat matched both candidates, and at the end of pass 1 the bench committed the
first live candidate by position, burst 12. The report carried sequence 0, which is burst 13's, so the bench then
found burst 13's report ahead of its beats. The block had done what the bench's own reset model allowed. At 120
MHz the same seed never left two equal candidates alive.

The interface note
------------------

The rst_core_n row of the interface note (section Resets) said that the burst in process ends without a report and
that a buffer still full is taken again. It now says exactly when the burst in process runs again:

    The burst in process runs again from its own buffer, from the start and under its own sequence number, only
    if rst_core_n falls within two clk_fe periods of the core taking it, before the input unit has seen the take.
    A burst that has sent an extrinsic beat never runs again, and its buffer is free for the next burst.

This follows the RTL. The core takes a burst only when idle with no report waiting, a core reset clears its taken
levels, and the input unit drops a buffer's full level once its two-stage synchronizer has seen the take. The
Status port section now also says that the core works on one burst at a time.

A seed sweep of the new bench found one more place where the note and the RTL differed. The input unit starts a
request whose words it takes on the clk_fe edges before the core's reset reaches it through the synchronizer, and
drops it when the reset arrives, so a readback taken then is lost. The note had said that such a request waits for
the core. It now says that a request taken in those edges can be lost like a request in flight, and the host
repeats it. The RTL is unchanged.

The testbench
-------------

- Reset model. A burst that has sent an extrinsic beat when rst_core_n falls is dropped, and its reappearance
  fails. So is a burst whose final pass was sent and whose report was not. A burst is optional only where the note
  allows either outcome: a waiting burst that may have been taken without sending a beat, up to the first one that
  must run, and only when no burst is known to be in process. A request taken on the three clk_fe edges after
  rst_core_n falls may be answered or lost.
- Bursts. Each beat is checked against every live candidate, and a candidate that misses drops out. The burst is
  settled when one candidate is left, when STATE's SIDE bit leaves one, or when the report's sequence, side, length
  and result name one. Its beats and report are then filed under it and the candidates ahead of it as dropped. No
  candidate is chosen by position. Candidates equal in every beat and every report field cannot be told apart by
  any port, and the report then goes to the earliest.
- Readbacks. Response matching had the same fault: a response went to the oldest unanswered optional request
  with its address, so a request lost in a reset could take a later request's response. The bench now keeps each
  history of which requests the responses answered that skips only optional requests, tries each response against
  every history by address and expected value, and settles a response once every history gives it the same
  request.
- Every check of the earlier bench stays with its bounds: each beat's word and its last and final marks, pass
  order on both links, the report's fields and its place after the final pass on both links, the readback order,
  address and value, and the dropped and whole counts.
- New run reset_core_pair: two bursts of one case wait while RUN is clear, and rst_core_n then ends the first at
  its take, in its estimation and halfway through each of its passes in turn. The run is the eleventh of both base
  configurations, and joins reset_core in the ECO configurations, which already have twelve runs.
- Run registers now reads ESTIMATE back for segments past the last burst. With the reset model made exact, two
  burst-check mutants had survived a first draw at 144 MHz (28 of 30, 19 of 20); the bench of ebe7dfb had failed
  them only through its misattribution in reset_both.
- Air pacing. The workload and the other runs paced at the air rate send a symbol every twelve clk_core periods
  in whole clk_fe cycles, from the period that sign-off passes in: six cycles at 120 MHz, as before, and five at
  144 MHz, which is 12 MBd. No unit failed at five cycles a symbol.

The directed run on the old and new bench
-----------------------------------------

reset_core_pair added to ebe7dfb's bench (its stimulus alone, no change to the model or the attribution), 144 MHz:

.. code-block:: text

   2773.739 ns:          rst_core_n  asserted after clk_core edge 399, clk_fe edge 165
   11557.899 ns:          rst_core_n  asserted after clk_core edge 1664, clk_fe edge 692
   ERROR at 14770.888 ns: burst report for burst 3 (sequence 3) before its final pass was accepted on both links
   ERROR at 848793.086 ns: burst 4 ran again after the reset in its pass 1
   summary: 0 clk_fe and 4 clk_core resets, bursts caught by a reset 4 finished whole and 0 dropped, 0 early a priori offers
   BENCH FAIL (11 errors)

At 120 MHz the same run fails the same way (first error at 16750.330 ns, 11 errors). The new bench, at each grade:

.. code-block:: text

   summary: 12 bursts handed over, 0 dropped open, 0 samples and 0 reserved words discarded, 2592 a priori beats (2031 LLRs of -32)
   summary: 0 clk_fe and 6 clk_core resets, bursts caught by a reset 1 finished whole and 5 dropped, 0 early a priori offers
   BENCH PASS

Seed sweeps of reset_both (seeds 1 to 40) and random (1 to 20) at both grades: the bench of ebe7dfb failed 22 of
the 40 reset_both seeds at 120 MHz and 24 at 144 MHz; the new bench before its readback change failed 4 of the 120
runs (reset_both 5, 12 and 39 at 120 MHz, 8 at 144 MHz), and after it none.

Bad inputs
----------

Each patch went into a scratch copy of the RTL and none was committed.

- The input unit holds a buffer's full level for 255 clk_fe cycles after it sees the take, so a core reset in a
  burst's first passes finds the buffer still full and the burst runs again after sending beats. reset_core_pair
  fails at both grades:

  .. code-block:: text

     ERROR at 24298.056 ns: burst report (result 0, length 64, sequence 4, side 0) matches no burst
     ERROR at 24645.256 ns: ex0 beat 4df with no burst waiting for its extrinsic LLRs
     BENCH FAIL (1542 errors)

- The sequencer ends a burst and pushes its report once ex0 alone has sent the final pass. backpressure,
  reset_both,seed=1 and random,seed=2 fail at both grades; reset_core_pair passes, since its ready inputs stay high:

  .. code-block:: text

     ERROR at 16263.848 ns: burst report for burst 4 (sequence 4) before its final pass was accepted on both links
     BENCH FAIL (3 errors)

- After each core reset the input unit raises its last readback request again, so the core answers it twice.
  reset_core, reset_fe and reset_both,seed=1 fail:

  .. code-block:: text

     ERROR at 4359.159 ns: readback response for address 12 with no request waiting
     BENCH FAIL (14 errors)

10 and 12 MBd at 144 MHz
------------------------

The 10 MBd column is r44's record (the bench of ebe7dfb) for power and burst cycles, and for mutants and
coverage a run of the new bench with its air pacing held at six clk_fe cycles a symbol in a scratch copy
(``signoff run --only design,bench,coverage,mutants,power`` on r44's base, which also gave r44's power to the
digit, 27.838 mW, so the workload's stimulus at 10 MBd is unchanged). The 12 MBd column is r47.

.. list-table::
   :header-rows: 1

   * - figure at 144 MHz
     - 10 MBd
     - 12 MBd
   * - power at the workload, base (mW)
     - 27.84 (clock 15.10, sequential 9.07, combinational 2.31, macros 1.36)
     - 29.68 (clock 15.53, sequential 9.64, combinational 2.72, macros 1.80)
   * - power at the workload, ECO revision (mW)
     - 27.86
     - 29.71
   * - burst cycles, workload
     - 1,944
     - 1,944
   * - mutants, all and control (base)
     - 29 of 30, 20 of 20 (r44: not run, the bench failed)
     - 29 of 30, 20 of 20
   * - coverage, lines and branches (base)
     - 100%, 100% (r44: not run)
     - 100%, 100%

The power split is sign-off's. At 12 MBd the bursts arrive a sixth sooner, so the core idles less between them,
and the rise of 1.84 mW is spread over the clock (0.43 mW), the flops (0.56 mW), the other cells (0.40 mW) and
the macros (0.44 mW). Release 1.4's record had estimated about 28.7 mW. The limit is 30.2 mW, so 0.52 mW is
left in the base and 0.49 mW in the ECO revision.

The lock
--------

The testbench differs from its locked copy, so sign-off's lock check fails in every configuration until the lock
is renewed from the tb/ files of e3b952e. Sign-off refuses a pending row for the lock ("the lock can't be left open"), so no
configuration can end SIGNOFF OPEN on it: each ends SIGNOFF FAIL with the lock as its only failed check. CI leaves
the lock check out of its sign-off runs for that reason, and its early run on the placed database too, which
always makes the lock check. It now runs the 144 MHz configurations' mutants and coverage, which pass.

Sign-off
--------

``signoff run --record`` on r44's databases (base_repair, and eco15 for the ECO revision) with the testbench of
3e864fb, the four configurations side by side:

.. code-block:: text

   SIGNOFF FAIL mardan_mud_144 (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL mardan_mud_144_eco (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL mardan_mud (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL mardan_mud_eco (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
           fail files: 1 of 13 locked files are missing or changed: tb/mardan_mud_tb.sv

The bench (11 runs in the base, 12 in the ECO revision), gate-level simulation on the synthesized and final
netlists from three random starts and from all ones, coverage and the mutant draw pass in all four. Every other
figure equals r44's: setup +0.127 and +1.474 ns, hold +0.068 ns, cells, area and wire length. runs/signoff.csv
changed only in the two 144 MHz power figures. The bench's runs take 0.54 to 0.61 s of simulation together. The
layout is r44's, whose pictures are runs/r44_final.png and runs/r44_spares_eco.png.

What failed or went unchecked
-----------------------------

- The lock check fails in all four configurations until the lock is renewed.
- A request that waits in the skid buffer through the whole core reset and starts only after it should not be
  lost, but no port shows when it starts, so the bench accepts its loss.
- Where the readback histories are still open when the bench settles, the one that answered the latest requests
  is kept, and the control-model effects of the others are dropped.
- Candidates equal in every beat and every report field are told apart by no port; the bench files the report
  under the earliest.
- Gate-level simulation ran only as sign-off's gatesim check; the seed sweeps ran on the RTL alone.
