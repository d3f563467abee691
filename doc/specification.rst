Mardan-MUD specification
========================

Mardan-MUD is one slice of the gateway receiver. Two terminals share one return-link carrier, and the block
separates them. It estimates both users' channels from their superimposed pilots, demodulates every data
symbol jointly over the 16 points of the two-user QPSK constellation, and sends 6-bit extrinsic LLRs to each
user's decoder. The decoders return a priori LLRs, so a burst is demodulated up to four times. The block is
one flat level, ``mardan_mud``, in IHP SG13G2 with clk_core at 144 MHz or, on the same layout, 120 MHz, about
32,000 placed cells and eight SRAM macros.

What is seen at the ports and registers is given in the Mardan-MUD interface. This note is the plan inside
that boundary: the arithmetic, the units, the pipeline, the memories, the crossings, the floorplan and the
budgets.

Design overview
---------------

A burst arrives on the channelizer stream at 10 MBd and is written into one of two ping-pong sample buffers
in the clk_fe domain. When its last sample is written, the buffer and a descriptor of the burst are handed
to clk_core. The core first runs an estimation pass, which correlates each segment's pilots and stores one
estimate a segment for each user. It then runs the demodulation passes. In every cycle of a pass one joint
symbol (at LANES 16) moves through the metric array and the max-log unit, and two extrinsic words are
written, one for each user. Between passes each decoder returns its a priori LLRs, which the next pass
reads beside the samples.

Every macro input is driven from a register and every macro output goes straight into one. The array has
no stall, and every output of the block comes from a register.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input unit
     - mud_input_unit
     - clk_fe
     - skid buffer on the channelizer stream, packet decode, GEOMETRY and DEMOD, sample writes, buffer
       handoff with its descriptor, control and readback requests to the core
   * - pass sequencer
     - mud_sequencer
     - clk_core
     - takes a buffer, checks the burst, runs the estimation and demodulation passes, A0 addresses, A1 read
       registers, clock-gate enables
   * - channel estimator
     - mud_estimator
     - clk_core, gated
     - Walsh correlation of each segment's pilots, one estimate word a segment for each user
   * - hypothesis generator
     - mud_hypothesis_gen
     - clk_core, gated
     - the 16 joint points of the current segment, held in the A2 point registers
   * - metric array
     - mud_array, mud_lane
     - clk_core, gated
     - LANES lanes of scaled squared distance plus the a priori penalties
   * - max-log unit
     - mud_maxlog
     - clk_core, gated
     - eight min trees, APP difference, subtraction of the a priori LLR, saturation
   * - LLR link units
     - mud_llr_link (two)
     - clk_core
     - a priori link into the a priori buffer, extrinsic buffer onto the extrinsic link
   * - control and status
     - mud_control_status
     - clk_core
     - request synchronizer and acknowledge, CONTROL, STATE, counters, readback and burst reports

Arithmetic
----------

Signal model
~~~~~~~~~~~~

A user's QPSK symbol carries bit 0 in the sign of I and bit 1 in the sign of Q, x = (1 - 2 b0) + j (1 - 2 b1),
with no normalisation. The sample is y = h0 x0 + h1 x1 + n, with 12-bit two's complement I and Q.

Pilots
~~~~~~

Each segment starts with P pilot symbols. At pilot position k (0 to P - 1) user u sends w_u[k] (1 + j), with
the Walsh covers w_0[k] = 1 and w_1[k] = (-1)^k. The covers are orthogonal for every even P.

Channel estimate
~~~~~~~~~~~~~~~~

For each segment and user, with the sums over the segment's P pilots:

- e_I = sum of w_u[k] (yI_k + yQ_k), e_Q = sum of w_u[k] (yQ_k - yI_k), which is y (1 - j) under the cover
- hI = e_I >>> log2(P), hQ = e_Q >>> log2(P), arithmetic shifts (floor)
- u = hI - hQ, v = hI + hQ

Without noise and with one user, e = 2 P h, so hI and hQ hold h in units of half a sample. e lies in -32768 to
32760, which fits 16 bits. hI and hQ fit 13 bits, u and v 14 bits.

The estimate word has four 16-bit two's complement fields: [15:0] u, [31:16] v, [47:32] hI, [63:48] hQ.

Joint points
~~~~~~~~~~~~

Hypothesis k (0 to 15) has bits c0 = k[0] and c1 = k[1] for user 0's bit 0 and bit 1, and c2 = k[2] and
c3 = k[3] for user 1's. A user's point h x, in half samples, is

.. list-table::
   :header-rows: 1

   * - b0 b1
     - x
     - I
     - Q
   * - 0 0
     - 1 + j
     - u
     - v
   * - 1 1
     - -1 - j
     - -u
     - -v
   * - 0 1
     - 1 - j
     - v
     - -u
   * - 1 0
     - -1 + j
     - -v
     - u

The joint point is s_k = h0 x0 + h1 x1, 15-bit I and Q.

Lane metric
~~~~~~~~~~~

With S (0 to 7) and K (0 to 15) from the burst's DEMOD register, lane k computes:

- dI = 2 yI - sI, dQ = 2 yQ - sQ (16 bits)
- dI' = sat(dI >>> S, -63, 63), dQ' likewise
- q = dI'^2 + dQ'^2 (at most 7938, 13 bits)
- m = min(127, (q x K) >> 4)

The saturation of dI' and dQ' never changes m. \|dI'\| of 63 gives q of at least 3969, and (3969 x K) >> 4 is
above 127 for every K from 1. With K of 0 every metric is zero. The metric stands for
\|y - s\|^2 / (2 sigma^2), which K / 4^(S + 1) sets to 1 / (2 sigma^2).

A priori term
~~~~~~~~~~~~~

LA_i is the 6-bit two's complement a priori LLR of bit i: user 0's word gives LA_0 in [5:0] and LA_1 in
[11:6], user 1's gives LA_2 and LA_3. In pass 1 every LA_i is zero. The penalty of bit i is
pen_i(c) = \|LA_i\| when c differs from the sign bit of LA_i, else 0, so pen_i(1) - pen_i(0) = LA_i. The cost of
hypothesis k is

- cost_k = m_k + pen_0(c0) + pen_1(c1) + pen_2(c2) + pen_3(c3), at most 255 (8 bits)

Max-log
~~~~~~~

For each bit i:

- M1_i = min of cost_k over the eight k with c_i = 1, M0_i over the eight with c_i = 0
- APP_i = M1_i - M0_i
- LE_i = sat(APP_i - LA_i, -31, 31)

User 0's extrinsic word is {LE_1, LE_0} and user 1's {LE_3, LE_2}, each LE in 6 bits.

Widths
------

The widths follow from the 12-bit sample and the rules above. Every field is two's complement unless it is
marked unsigned.

.. list-table::
   :header-rows: 1

   * - signal
     - range
     - bits
     - derivation
   * - yI, yQ
     - -2048 to 2047
     - 12
     - sample port
   * - e_I, e_Q
     - -32768 to 32760
     - 16
     - at most eight terms of yI + yQ (-4096 to 4094) or yQ - yI (-4095 to 4095)
   * - hI, hQ
     - -4096 to 4095
     - 13
     - e shifted right by log2(P)
   * - u, v
     - -8191 to 8191
     - 14
     - sum or difference of hI and hQ, stored in 16-bit fields
   * - sI, sQ
     - -16382 to 16382
     - 15
     - sum of one user's u or v and the other's
   * - dI, dQ
     - -20478 to 20478
     - 16
     - 2 y (13 bits) less s (15 bits)
   * - dI', dQ'
     - -63 to 63
     - 7
     - the folded squarer takes \|d'\| in 6 bits unsigned
   * - q
     - 0 to 7938
     - 13 unsigned
     - two squares of at most 3969
   * - q x K
     - 0 to 119070
     - 17 unsigned
     - K of at most 15, m is bits [10:4], or 127 when any of bits [16:11] is set
   * - m
     - 0 to 127
     - 7 unsigned
     - cap
   * - pen_i
     - 0 to 32
     - 6 unsigned
     - \|LA\| with LA of -32 allowed
   * - cost_k, M0_i, M1_i
     - 0 to 255
     - 8 unsigned
     - 127 + 4 x 32
   * - APP_i - LA_i
     - -286 to 287
     - 10
     - APP within ±255, LA within -32 to 31
   * - LE_i
     - -31 to 31
     - 6
     - saturation

Pass schedule and throughput
----------------------------

A burst takes the sample buffer, runs one estimation pass and then PASSES_M1 + 1 demodulation passes.

.. list-table::
   :header-rows: 1

   * - step
     - clk_core cycles at LANES 16
     - starts when
   * - handoff
     - at most 16
     - the input unit has written the burst's last sample
   * - estimation pass
     - at most 512
     - the buffer is taken and the burst check has accepted it
   * - demodulation pass 1
     - N + at most 16
     - estimation has written its last segment and both extrinsic buffers are drained (a priori zero)
   * - passes 2 to 4
     - N + at most 16 each
     - both users' a priori sets are complete and both extrinsic links have sent the previous pass

The cycles of a pass are counted from the clk_core edge after the a priori handshake that completes both sets,
or after the previous pass's last extrinsic beat if that comes later, to the edge of the pass's last extrinsic
beat. At LANES 8 a pass takes 2 N + at most 16. The 16 cycles cover the address counters, the pipeline from
A0 to the extrinsic write at A10, the two cycles by which the extrinsic reader trails the writer, and the
start condition. A decoder's work and its a priori beats are decoder time, within the 6,144
cycles that a 512-symbol burst lasts on the air.

The handoff takes about 5 cycles for the synchronizer and the take, and up to 10 more for the burst check,
which divides the length by P + D one quotient bit a cycle. The block's own time for a burst is therefore at
most 16 + 512 + passes x (C x N + 16), where C is 1 at LANES 16 and 2 at LANES 8. The largest N is 510
(P = 2, D = 510), which gives 2,632 cycles at LANES 16 with four passes, and 3,636 at LANES 8 with three. The
workload geometry (P = 8, D = 56, N = 448) gives 2,384 at LANES 16 as a bound. Its estimation pass reads only
64 pilots, so the measured figure is lower.

The workload run of the testbench prints ``FIGURE burst_cycles N``, which sign-off reads as
bench_burst_cycles. N is the largest, over the run's bursts, of the clk_core cycles from the edge after the
burst's last channelizer handshake to the last extrinsic beat of its final pass, less decoder time. Decoder
time is counted between passes only. It is the cycles from the last extrinsic beat of a pass until the
decoder stand-in raises ap0_valid and ap1_valid, plus one cycle for each a priori beat (the two links carry
their N beats side by side, so that is N cycles). A cycle with ap0_valid or ap1_valid high and its ready low
is block time. The stand-in keeps ex0_ready and ex1_ready high and answers as soon as a pass is drained.

The bound is 2,700 cycles at LANES 16 and four passes. If the first synthesis sets LANES to 8, the bound for
three passes at two cycles a symbol (about 3,650, from the 3,636 above) replaces it in the limits before
any run relies on it.

Pipeline
--------

The array never stalls. A pass starts only when all of its inputs are stored and its outputs have room, and
a valid bit travels with the data from A1 to A9.

.. list-table::
   :header-rows: 1

   * - stage
     - registers at the end of the stage
     - module
   * - A0
     - sample and estimate buffer addresses and read enables, and the a priori address and read enable of
       the next cycle's symbol, registered at the macro pins a cycle after the address counters. The estimate
       buffers' write enable and address come from the estimator's next write, so its writes keep their cycle.
     - mud_sequencer
   * - A1
     - read registers on DOUT, with no logic in front of them, and the token (valid, index, last, new
       segment, phase, zero a priori). The a priori read registers hold the next cycle's words.
     - mud_sequencer
   * - A1P
     - the four a priori LLRs of the symbol at A1
     - mud_array
   * - A2
     - sample and four a priori LLRs broadcast to every lane, with the pass-1 zero, and the joint points
       when the symbol opens a segment
     - mud_array, mud_hypothesis_gen
   * - A3
     - shifted differences of each lane with their signs and overflow flags, a priori penalty sum of each
       hypothesis
     - mud_lane
   * - A4
     - squares of the rounded, saturated magnitudes
     - mud_lane
   * - A5
     - q
     - mud_lane
   * - A6
     - cost_k (m plus the penalty sum)
     - mud_lane
   * - A7, A8
     - eight min trees of three levels, each over eight costs, in two stages
     - mud_maxlog
   * - A9
     - LE of the four bits, the two extrinsic words
     - mud_maxlog
   * - A10
     - write into both extrinsic buffers
     - mud_sram_llr

The a priori buffers are read one cycle ahead of the sample, so from the a priori read to the extrinsic
write at A10 is 11 cycles, within the limit of 12, which leaves one stage for timing repair in the RTL. From
A1 to A9 is 8 cycles.

- Estimates are read together with the first data symbol of each segment. A0 drives the segment's address
  into both estimate buffers in the cycle in which it reads that symbol's sample, and A1 marks the symbol as
  opening a segment. The hypothesis generator forms the 16 points from the two estimate words and loads them
  into the A2 point registers with that symbol, and holds them for the rest of the segment. The symbol
  before it, one stage ahead, still sees the previous segment's points, so one set of point registers is
  enough.
- The a priori words wait at A1P, which stands between the a priori read registers and the array, so
  that the A1 to A1P stage carries nothing but wire and is left to a scaler of the a priori LLRs. From A1P to
  A2 they take only the pass-1 zero. The first read of a pass goes with the pass start, and the last
  symbol's cycle reads nothing. The max-log unit subtracts the A2 copy of LA, delayed to A9, so that every
  stage sees one a priori value.
- The lanes take shift and gain from local copies in mud_array, loaded in every cycle from the sequencer's
  registers, which change only when a burst is taken.
- At LANES 8 each symbol takes two cycles (phase 0, then phase 1). Lane j computes hypothesis j + 8 x phase,
  so phase 0 holds the hypotheses with c3 = 0. The min trees keep the phase-0 minima and combine them with
  phase 1, and A9 is valid once a symbol.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - port A
     - port B
     - word
   * - u_sample0, u_sample1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - write, clk_fe
     - read, clk_core
     - [11:0] I, [23:12] Q of symbol n at address n
   * - u_estimate0, u_estimate1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - read and write, clk_core
     -
     - the estimate word of user 0 or 1 for segment s at address s
   * - u_apriori0, u_apriori1
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - write from the a priori link, clk_core
     - read at A0, clk_core
     - [5:0] LA of bit 0, [11:6] LA of bit 1 of data symbol n at address n
   * - u_extrinsic0, u_extrinsic1
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - write at A10, clk_core
     - read by the extrinsic link, clk_core
     - [5:0] LE of bit 0, [11:6] LE of bit 1 of data symbol n at address n

Index 0 or 1 is the user for the estimate, a priori and extrinsic buffers, and the ping-pong side for the
sample buffers. Each macro sits in a wrapper (mud_sram_sample, mud_sram_estimate, mud_sram_llr) with the
instance name u_macro. DLY is tied to 1 and every BIST input to 0. Unused data bits are written as zero with
BM low and never read.

The macros have no collision logic. The protocol keeps the two ports of one macro off one word in one
cycle:

- A sample buffer is written only while the input unit owns it (full and taken both low) and read only
  while the core has taken it.
- An a priori buffer takes link beats only between passes, and ap0_ready and ap1_ready are low while a pass
  runs.
- The extrinsic reader trails the pass writer by at least two cycles, and the next pass starts only after
  the reader has sent every word of the previous one.
- An estimate buffer is written only in the estimation pass and read in the demodulation passes and for an
  ESTIMATE readback. A readback waits for a cycle in which the sequencer drives no access to the buffer.
  With D of 1 every cycle of a pass reads it, so the wait can last until the pass ends.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - clk_core
     - 6.944 ns at the 144 MHz grade, 8.333 ns at the 120 MHz grade (twelve times the symbol rate)
     - chip clock
     - sequencer, estimator, array, LLR links, control and status
   * - clk_fe
     - 16.667 ns (60 MHz)
     - channelizer, asynchronous to clk_core
     - input unit and the write port of both sample buffers
   * - both in shift mode
     - 40 ns (25 MHz)
     - tester
     - scan chains

Four clock gates (mud_clock_gate, a sg13g2_slgcp_1) derive the array clock and three estimator clocks from
clk_core. The array gate is enabled from the cycle before a demodulation pass starts until its last write at
A10. The three estimator gates share one enable, which is high during the estimation pass:
u_gate_estimator0 clocks the estimator's user 0 registers and its derotation registers, u_gate_estimator1
its user 1 registers, and u_gate_estimator_control its segment, valid and write pipeline. Each group stands
in a place of its own (the user 0 registers under estimate 0, the user 1 registers above estimate 1, the
pipeline beside the sequencer), and each gate stands among its own registers (section Floorplan). With one
enable all three clocks carry the same edges, and the estimator behaves as with one gate.

Clock tree
~~~~~~~~~~

Release 1.2 replaces the tree builder's tree over the whole strip by a trunk designed for it. In release 1.1 the
tree builder built one H-tree over the four clock gates (path depth 4, because two estimator gates stand at the
west end, 1,770 um from the array's gate), a register tree over the whole die (13 to 14 buffers at its default
100 um between buffers) and an array tree under its gate (10 to 11 buffers). Its latency balancer then raised
every tree to the latest one, the array's (2.685 ns average at the tree, r33), with 21 delay buffers: 2 ahead of
the register tree, 11 ahead of the estimator's pipeline gate and 8 ahead of the two user gates. In release 1.0 the
gate tree had two sinks and depth 2, and one delay buffer was inserted (r19). An H-tree in a 4:1 strip also leads a
register beside the clock's entry far away and back: in a trial at 300 um between buffers (e1), a register 60 um
from the entry reached its clock through 22 buffers, by way of x = 909 um.

- **Entry.** clk_core enters on the south edge at x = 1,917 um, in the channel between a priori 0 and a priori 1.
  An entry buffer stands at the pin, and its net rises 376 um through the channel to the junction on the
  mid-line between the macro rows (y = 387 um), where the band of logic between the rows is narrowest.
- **Trunk.** From the junction the trunk runs west and east along the mid-line, with a stop of one
  sg13g2_buf_16 every 400 um: four stops to the west (x = 1,517 to 317 um) and two to the east (x = 2,317 and
  2,717 um). The spacing comes from the slow-corner Liberty table of sg13g2_buf_16 and the flow's clock wire
  estimate (2.49 ohm/um, 0.145 fF/um), by scripts/trunk_spacing.py: a stop then takes 0.201 ns and leaves 0.111 ns
  of slew at the next stop, under sign-off's 0.15 ns clock-pin limit, and a wider spacing gains less than 3% of
  delay per millimetre while the slew grows by 40% per 100 um. Measured at the placement estimate, a stop took
  0.19 to 0.23 ns (trial t04). The trunk nets keep the kit's default routing rule and the signal layers
  Metal2 to Metal5; a non-default rule and a layer restriction were not tried.
- **Taps and clustering.** Each stop drives the next stop and one tap buffer. A tap's net takes the free
  registers of its band, the strip of the core nearest its stop, and the tree builder builds only these tap nets,
  the estimator's three gated nets and clk_fe, with leaves of at most seven sinks within 50 um and 200 um between
  its buffers. At 400 um its top nets drove up to 32 buffers (trial t04, over the fanout limit of 8), and the flow
  splits any tree net with more than eight loads into groups of at most eight by place.
- **The array's gate** stands at the junction, clocked from the entry buffer's net like the junction itself, and
  drives a spine of its own beside the trunk with a stop and a tap at each trunk stop. A gated and a free register
  in one band therefore reach their clock through the same number of buffers, and the array's registers come
  about 0.15 ns after their free neighbours, the gate's delay less the junction's. A split of the gate into one
  local gate at each stop, tried at the tree on the same placement (trial t08, by copies of the gate in the
  database), came out worse: mean arrival 1.777 against 1.672 ns, latest 2.558 against 2.144 ns, and setup slack at
  the tree 0.172 against 0.613 ns, because each sg13g2_slgcp_1 adds about 0.3 ns driving its band. The spine also
  leaves the RTL as frozen, so the array keeps its one gate.
- **Estimator gates.** Each stays fixed at the centre of its registers, clocked from the trunk net of its band (the
  user gates from the west end's stop, the pipeline gate from the junction), and no gate is left for the tree
  builder to clone.
- **SRAM taps.** Each SRAM port is clocked at least 0.2 ns ahead of its earliest read register (or, for a write
  port, of the registers that drive its address), and a read port also by the least lead of its macro type
  (section SRAM leads below). The trunk nets carry two to four loads, so their free sinks serve these taps and
  the port-register branches. The flow asks 0.05 ns more than the larger figure and hangs each port from the
  latest trunk net or net above its registers that still leads by that much, with a repeater every 400 um at
  0.21 ns each. Where no net does, the read registers that are short of the lead move onto a delay branch of
  their own.
- **A1 to A2.** A1's read registers are free and A2's are on the spine, so A2 comes after A1
  (trial t07: A1 1.000 to 1.447 ns, A2 1.252 to 1.524 ns, 0.15 ns apart on average), where r33 had A2 0.6 ns
  before A1 at the tree. The
  A1 to A2 slack of the base rises from 5.415 to 6.216 ns at the tree, and the ECO revision's stage gains the same
  (design review R17).
- **Targets**, at the slow corner: the mean clock arrival over every clk_core register, free and gated, at most
  2.4 ns and aimed at 2.0 ns, the slow Liberty view's tree maximum at most 2.9 ns, no delay buffer from the tree
  builder's balancer, port-register skew off the clock's mean at most 0.5 ns at sign-off, and the clock-pin slew
  within sign-off's limit. The balancer has nothing to balance, because the tree builder builds each tap's tree on
  its own. At the tree on r33's placement the mean is 1.672 ns and the latest register 2.144 ns (trial t07). On
  the routed base at sign-off's extracted parasitics the mean is 1.583 ns and the latest register 1.972 ns, the
  slow Liberty view's tree runs from 0.425 to 1.876 ns and port skew is 0.293 ns (run r38).

SRAM leads
^^^^^^^^^^

At 144 MHz a 512-word read cannot be captured at equal clock latency, so each read port's clock pin leads its
read registers (design review R27). scripts/sram_leads.py derives the least lead of each macro type and read port
from the Liberty views and writes it, with a ceiling, to flow/sram_leads.tcl, which the flow and the clock-tree
check read. The script fails on a view or table that it cannot find or read, and with ``--check`` it fails when
the file differs from what the views give.

A lead is measured as the clock-tree check measures it: the late arrival of the earliest read register less that
of the macro's clock pin, at the slow corner with the mode's derates. The macro's branch is derated late (1.05)
and the register's early (0.95), so setup at a read register holds when

  lead >= 1.05 (t_read + t_wire) + t_setup + 0.208 - 6.944 + 0.10 L

where L is the register's clock branch below the point that it shares with the macro. We take the terms as
follows:

- t_read is the larger of the rise and fall CLK to DOUT delays of the slow view at 0.15 ns of clock slew. That is
  the clock-pin slew limit of the clock-tree check and of sign-off, so the figure holds for any tree that passes
  the check. Each branch ends in a repeater at the pin, and the tree gives about 0.04 ns there, which would take
  about 0.035 ns off the figures.
- The DOUT load is the D pin of sg13g2_sdfrbpq_1 (2.6 fF) and 80 um of the flow's signal wire estimate, 16.5 fF in
  all. The read registers stand at the DOUT pins, and the longest DOUT net of the routed 1.3 base is 71 um.
  t_wire is the Elmore delay of that wire.
- t_setup is the larger of the rise and fall setup of sg13g2_sdfrbpq_1 at the DOUT transition, for any clock slew
  up to 0.15 ns.
- L is 2.4 ns, the limit on the mean clock arrival. Pessimism removal gives back the common path, so the real
  branch is shorter.

The ceiling keeps hold at the read register at the fast corner. With the fastest CLK to DOUT of the fast view
(t_fast, at the table's lowest slew with the D pin alone: 2.355, 2.291 and 1.850 ns for the three macros), the
register's hold (t_hold, -0.073 ns) and 0.05 ns of hold uncertainty, the lead at the fast corner must stay under
(0.95 t_fast - t_hold - 0.05 - 0.10 L) / 0.95. A tree's lead is shorter at the fast corner than at the slow one,
so the check holds the slow lead to 1.05 times that figure.

.. list-table::
   :header-rows: 1

   * - macro
     - read port
     - CLK to DOUT, slow, 0.15 ns slew (ns)
     - derated (ns)
     - setup (ns)
     - wire, derated (ns)
     - least lead (ns)
     - ceiling (ns)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - B
     - 6.642
     - 6.974
     - 0.370
     - 0.002
     - 0.85
     - 2.23
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - B
     - 6.444
     - 6.766
     - 0.370
     - 0.002
     - 0.65
     - 2.16
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - A
     - 5.245
     - 5.507
     - 0.370
     - 0.002
     - none (-0.62)
     - 1.70

Port A of the two-port macros is only written. The estimate buffers need no lead for their reads, and their port
keeps the 0.2 ns of the SRAM taps.

The lead is made in two steps:

- Each read port hangs from the latest net that still leads by its least lead, or 0.2 ns if that is more, and
  0.05 ns for routing. The earliest net is the trunk's entry net (0.14 ns), one sg13g2_buf_16 after the port.
  The port's own net would save that buffer, but each branch would add up to 400 um of wire to the net that
  clocks the whole trunk.
- A branch takes about 0.2 ns for every 400 um from the entry. Sample 0's port B is 1,258 um from the entry and
  cannot be clocked before about 0.9 ns, while its read registers hang from the nearby stops and arrive from
  about 1.2 ns. The read registers that are still short of the lead are therefore moved onto a delay branch of
  their own, fed from the leaf of the latest of them: a chain of sg13g2_buf_2 at 0.13 ns a stage, an
  sg13g2_buf_16 that drives the groups, and an sg13g2_buf_8 for each group of up to seven registers along the
  macro's edge. The move runs again after the port-register branches.

A read register that captures later takes the time from the paths that it launches. The a priori read registers
come 0.12 to 0.32 ns later than under the single 0.25 ns rule of release 1.3, and that time comes out of the A1 to
A1P stage that the ECO's scaler uses.

At the tree on the first 144 MHz placement, timed at the placement estimate at the slow corner, every read port
meets its least lead and every read path has setup slack:

.. list-table::
   :header-rows: 1

   * - read port
     - least lead (ns)
     - lead, single 0.25 ns rule (ns)
     - lead (ns)
     - read path slack, single rule (ns)
     - read path slack (ns)
   * - u_sample0 B
     - 0.85
     - 0.275
     - 1.104
     - -0.289
     - 0.466
   * - u_sample1 B
     - 0.85
     - 0.335
     - 1.066
     - -0.240
     - 0.420
   * - u_apriori0 B
     - 0.65
     - 0.503
     - 0.788
     - 0.103
     - 0.358
   * - u_apriori1 B
     - 0.65
     - 0.394
     - 0.738
     - 0.003
     - 0.310
   * - u_extrinsic0 B
     - 0.65
     - 0.488
     - 0.736
     - 0.071
     - 0.290
   * - u_extrinsic1 B
     - 0.65
     - 0.407
     - 0.768
     - 0.021
     - 0.319
   * - u_estimate0 A
     - 0
     - 0.276
     - 0.396
     - 1.150
     - 1.282
   * - u_estimate1 A
     - 0
     - 0.576
     - 0.590
     - 1.377
     - 1.387

The delay branches hold 27 buffers (753 um2), against 11 (499 um2) under the single rule. The read paths have
not yet been timed after routing or with extracted parasitics.

Crossings
~~~~~~~~~

Every signal that crosses between the clocks is either a level into a two-stage synchronizer (mud_sync2)
or the payload of a four-phase handshake, held stable from the request until the acknowledge. There are
four crossings.

- Buffer handoff, one for each sample buffer. At a burst's first sample the input unit copies GEOMETRY and
  DEMOD into that buffer's descriptor. At the last sample it adds the length (1 to 513, where 513 stands for
  any burst above 512) and the sequence number, and it raises ``full`` on the clk_fe edge that writes that
  sample into the buffer, one edge after the sample leaves the skid buffer. The core raises ``taken`` when it starts
  the burst and copies the descriptor at that edge. It drops ``taken`` only when it has finished with the
  buffer (burst reported, or rejected and reported) and sees ``full`` low, and it takes a buffer only while
  its own ``taken`` for that buffer is low. The input unit drops ``full`` on seeing ``taken``, and writes
  the buffer again only when it sees both low. A rejected burst completes the same handshake.
- Control writes and readback requests, clk_fe to clk_core, one in flight. The request carries a kind bit,
  the address and 16 data bits. For a readback of GEOMETRY or DEMOD the data field carries the register's
  value at the time of the request, so the core answers it without reading back across the crossing. For a
  core register it carries the request's argument. The next packet waits with chn_ready low once the skid
  buffer is full, until the acknowledge has returned low.
- Peer-in-reset levels, one each way.
- Each reset port into its own reset synchronizer (mud_reset_sync), which asserts asynchronously and
  releases on the second edge of its clock.

.. list-table::
   :header-rows: 1

   * - crossing payload
     - bits
     - layout
   * - descriptor (one for each buffer)
     - 38
     - [37:30] sequence, [29:20] length, [19:18] PILOT_CODE, [17:9] DATA_LEN, [8:6] SHIFT, [5:2] GAIN,
       [1:0] PASSES_M1
   * - request
     - 25
     - [24] kind (0 write, 1 readback), [23:16] address, [15:0] data

Descriptor and request payload registers have no reset, because they are read only while their request or
``full`` is high. A reset that strikes while they are sampled would otherwise change them inside the capture
window. The input unit's synchronized copies of ``taken`` and of the acknowledge, and its copy of the core's
peer-in-reset level, reset to 1. After a reset of clk_fe it therefore waits for the core's true levels and
never frees a buffer that the core is still reading.

Buffer order and the sequence number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input unit fills the buffers strictly in turn, 0, 1, 0, 1, and starts again at 0 after its own reset.
The sequence number counts the bursts that it hands over, modulo 256, and restarts at zero with it. Both
buffers can be full at once, while RUN is clear, while a burst report is waiting, or after a reset of
clk_core alone has released a buffer that was still shown full. In that case the core takes the older one,
which is the buffer whose sequence number plus one equals the other's, modulo 256. Two full buffers always
hold consecutive hand-overs, because a reset of clk_fe clears both ``full`` registers.

Resets
~~~~~~

rst_core_n and rst_fe_n each clear their own domain. The interface note gives what each reset does at the
ports (the Mardan-MUD interface, section Resets). Inside the block:

- A reset of clk_fe clears ``full`` and the request at once. A burst whose buffer the core took before its
  synchronizer showed the clear is processed whole. Otherwise the burst is dropped. The sample buffers' write
  enables, address and data are registers at the macro pins, and the enables reset to 0, so no reset can
  raise a write into the buffer that the core is reading.
- A reset of clk_core clears ``taken`` and the acknowledge. Seeing the core's peer-in-reset level, the input
  unit drops a request that rose three or more clk_fe edges before, because the core may have acted on it.
  A control write or readback caught that way is lost unless its response left the status port before the
  reset. The host repeats it, and it must rewrite CONTROL after such a reset anyway. A request that rose on
  either of the last two edges rose after rst_core_n fell, so the core has not seen it. The input unit
  keeps it through the reset, and the core carries it out once it has left reset.
- While the core's peer-in-reset level is high, the input unit keeps chn_ready low and raises no request.

The minimum length of both resets is 133.4 ns, which is 8 cycles of clk_fe and 16 of clk_core. It is set by
the longest chain that must finish inside a reset. That chain follows a reset of clk_core while a request is
in flight: the peer-in-reset level reaches the input unit through its synchronizer within 3 cycles of clk_fe
(50 ns), the input unit drops the request at the next edge (16.7 ns), and the low request passes the core's
synchronizer in 3 cycles of clk_core (25 ns), 91.7 ns in all. For a reset of clk_fe the chain is the dropped
request into the core (25 ns), the acknowledge falling (8.3 ns) and its way back through the input unit's
synchronizer (50 ns), 83.3 ns in all. The minimum leaves 41.7 ns of margin over the longer chain.

After release the reset synchronizer takes two edges, and the synchronized copies that reset to 1 take two
more to show the peer's true levels, and the ready register takes one. chn_ready therefore stays low on the
first five edges of clk_fe after rst_fe_n rises, and ap0_ready and ap1_ready on at least the first four edges
of clk_core after rst_core_n rises.

Floorplan
---------

The die is a strip between the channelizer on the north and the decoders on the south. Its core area is the
synthesized standard-cell area, before scan, clock tree and repair, plus the 756,206 um2 of the eight
macros, over 0.47. That is the flow's CORE_UTILIZATION of 47 on the synthesized netlist. Scan, the tree and
repair then add about a fifth to the cell area, so the utilisation of the final layout reads near 53%, which
we record and do not hold to 47.

The macro sizes come from their LEF views.

.. list-table::
   :header-rows: 1

   * - macro
     - width (um)
     - height (um)
     - count
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49
     - 219.77
     - 2
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48
     - 64.36
     - 2
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61
     - 219.77
     - 4

Every macro has its signal pins on one long edge and blocks Metal1 to Metal4. Macros stand in two rows, one
along each long edge, with their pins facing the logic at mid-strip.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - row width with halos
     - clear channel
     - row width with its channel
   * - north
     - u_estimate0, u_sample0, channelizer channel, u_sample1
     - R0, pins face south
     - 2,315.46 um
     - 160 um
     - 2,475.46 um
   * - south
     - u_estimate1, u_extrinsic0, u_apriori0, clk_core channel, u_apriori1, u_extrinsic1
     - MX, pins face north
     - 2,714.92 um
     - 240 um
     - 2,954.92 um

A row width is the sum of its macro widths plus 80 um for each pair of neighbours (a 40 um halo on each
side), and the channel adds its clear width between two halos. The outer halos of the end macros fall on the
core edge. Both rows fit the frozen core's 3,019.68 um, the north row with 544 um and the south row with
65 um to spare. The sample and a priori buffers, which are read in every cycle of a pass, stand nearest
mid-strip. The estimate buffers, read once a segment, stand at the west end, one in each row, one above the
other, with the channel estimator between them: the estimator writes both and is one unit, and the lanes that
read them stand at the west end of the array. Both estimate buffers in one row would need 3,179.94 um, which
does not leave a channel. In the north row estimate 0 is flush with the west edge, sample 0 follows two
halos east of it, and sample 1 stands the 160 um channel and two halos east of sample 0. The channelizer
channel then lies 160 um east of mid-strip. In the south row estimate 1, extrinsic 0 and a priori 0 pack
from the west edge, and the clk_core channel is centred on mid-strip where that leaves it 240 um wide.

Release 1.1 moved estimate 0 from the east to the west end of the north row. At the east end its write data
from the estimator, which the placer puts at the west end beside estimate 1, and its read data to the lanes at
the west end ran the length of the die under the north halos, and the gcells beside sample 1 reached 91.2%
after global routing (r19, r20). The move also moved the channelizer channel and its pins about 321 um east;
the pin orders keep their order and change their coordinates. The first trial of this move (r14) reached
86.7%, but the tree builder then cloned the estimator's single clock gate across its two groups of sinks,
raised the clock latency by about 0.6 ns, and port skew and removal in shift mode failed. The estimator
therefore has a clock gate for each user's registers and one for its segment and write pipeline, all on the
same enable (section Clocks, resets and crossings). The flow puts each gate at the centre of its own
registers, and legalises and fixes it before the tree is built, because the tree builder clones only a gate
that is not fixed. With two gates, user 0's gate also clocked the pipeline, which the placer puts beside the
sequencer 1,800 um east of user 0's registers, and its branch spread those registers' clock over 0.7 ns
(r25); with the third gate each estimator group's clock lies within 0.04 ns (r28).

.. list-table::
   :header-rows: 1

   * - synthesized cell area (um2)
     - core (um)
     - channelizer channel (um)
     - clk_core channel (um)
     - band between rows (um)
   * - 400,000
     - 3,136.9 x 784.2
     - 821
     - 422
     - 265
   * - 500,000
     - 3,269.7 x 817.4
     - 954
     - 555
     - 298

The core width is 2 x sqrt((cell area + 756,206) / 0.47), and its height a quarter of that. The band between
the rows is the core height less both rows' 219.77 um and their inner halos. The cell area is an estimate
until the first synthesis, and so is every figure in this table. The floorplan script derives the row widths
from the LEFs, and the CI floorplan check compares them with the core width.

- The channelizer pins (chn_* with clk_fe and rst_fe_n) are placed on the north edge in the channelizer
  channel. The input unit sits below them. The channel estimator sits at the west end between the two
  estimate buffers, its user 0 registers under estimate 0 and its user 1 registers above estimate 1.
- The decoder link pins are placed on the south edge in the clk_core channel, user 0's west of clk_core and
  rst_core_n and user 1's east of them. Each LLR link unit sits above its user's two macros.
- The status pins are on the east edge and the scan and test pins on the west edge, both in the band
  between the rows. The status unit sits at the east end. Each scan chain starts and ends near the scan
  ports' height on flops that read no SRAM and stand behind no clock gate, because the read registers at the
  macro edges hang on long clock branches, a gated branch is balanced apart from the free ones, and the skew
  of port registers is limited to 0.5 ns.
- The array, the hypothesis generator and the max-log unit form one compact block at mid-strip. Every SRAM
  read register (the A1 sample, a priori and estimate registers and the link units' read words) is placed
  before global placement in the first rows beyond the halo, centred on its DOUT pin in pin order, in two
  alternating rows where the pin pitch (11.24 um on the estimate buffers) is narrower than the register.
  The SRAM read takes 6.6 ns at the slow corner, so the wire to the register must stay short. About 150
  cells of room stay free near the A2 registers.
- The constant inputs of each SRAM (BIST, bit mask, DLY and unused data pins) share tie cells, one for each
  run of up to eight pins of one value within one DOUT pitch, placed in the row nearest the pins. One tie
  cell for each pin gave 1,528 ties whose wires ran along the halos.
- Rows are cut back 44 um across the pin edges, one row more than the halo, so that the gcells which
  straddle the halo's edge carry no pin access of the first row.
- The channels carry soft placement blockages, so that the placer leaves them to the buses. After global
  routing no gcell edge beside a macro is above 90% use and every SRAM pin is routed.
- Signals use Metal2 to Metal5, and only Metal5 crosses a macro. The grid has Metal1 followpins, Metal5
  straps over the macros to their Metal4 supply pins, and TopMetal1 straps over the whole block, which carry
  the block's supply pins. TopMetal2 stays empty for the chip. The static drop of each rail stays within 3%.

Timing budgets
--------------

The read path from a macro to its A1 register sets the period. At the slow corner (1.08 V, 125 C) with 5%
OCV and a 150 ps clock slew:

.. list-table::
   :header-rows: 1

   * - macro
     - CLK to DOUT (ns, 10 fF)
     - with 5% OCV (ns)
     - left at 120 MHz (ns)
     - left at 144 MHz (ns)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.63
     - 6.96
     - 0.92
     - -0.42
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 6.43
     - 6.75
     - 1.13
     - -0.21
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 5.23
     - 5.49
     - 2.39
     - 1.04

The last two columns are the period less the derated delay, the setup uncertainty (0.25 ns at 120 MHz,
0.208 ns at 144 MHz) and 0.2 ns for OCV on a clock latency of about 2 ns, with the macro and its read
registers at equal latency, and before wire and setup. A1 therefore has no logic and sits at the pins. At
144 MHz the 512-word macros can't be read at equal latency, so each read port's clock pin leads its read
registers by the least lead that section Clock tree derives for its macro type. The lead is taken from the
input side of the macro, where address, data and enables have nanoseconds of setup slack.

Hold into the macros is budgeted from the Liberty tables at the tree's measured clock slew, plus 50 ps of
uncertainty. At a 150 ps clock slew and 62 ps data slew the tables give:

.. list-table::
   :header-rows: 1

   * - inputs
     - slow corner (ns)
     - fast corner (ns)
   * - ADDR
     - 0.93
     - 0.41
   * - DIN and BM, 512x32 and 64x64
     - 1.03 to 1.04
     - 0.38 to 0.39
   * - DIN and BM, 512x16
     - 0.81
     - 0.30
   * - MEN, WEN, REN
     - 0.46 to 0.49
     - 0.25 to 0.26

About 370 macro inputs switch, and each needs one or two delay cells, so 400 to 750 hold cells belong in the
cell estimate. Address and data paths into the macros have several nanoseconds of setup slack for them.

The hold margin of the flow's repair is set by class (design review R14). scripts/hold_gap.tcl compares each
register data pin's hold slack at the flow's placement estimate with the same pin at sign-off's extraction, on
r33's routed base:

.. list-table::
   :header-rows: 1

   * - pins (estimate minus extraction)
     - corner
     - median (ns)
     - 99% (ns)
     - 99.9% (ns)
     - largest (ns)
   * - 5,528 register D and SCD pins
     - fast
     - 0.005
     - 0.085
     - 0.112
     - 0.139
   * - 5,528 register D and SCD pins
     - slow
     - -0.004
     - 0.115
     - 0.181
     - 0.235
   * - 374 SRAM inputs
     - fast
     - 0.086
     - 0.173
     -
     - 0.197
   * - 374 SRAM inputs
     - slow
     - 0.080
     - 0.276
     -
     - 0.346

Register-to-register paths, scan hops included, are repaired to 0.1 ns, which covers 99% of the gap at both
corners; the repair round on sign-off's own parasitics takes the rest. The SRAM inputs keep the 0.2 ns of release
1.1, since their gap is larger and 0.1 ns left them 0.11 ns short once routed (release 1.0): their clock pins take
0.15 ns of hold uncertainty in the flow's constraints after the tree, against the clock's 0.05 ns. Sign-off does
not read those constraints, and the repair round keeps its own 0.05 ns margin on sign-off's parasitics.

The port budgets keep their values in nanoseconds at both grades, so a neighbour built to release 1.3's
budgets meets the faster slice as it stands. Inside the block they leave:

.. list-table::
   :header-rows: 1

   * - port
     - budget (ns)
     - inside at 120 MHz (ns)
     - inside at 144 MHz (ns)
   * - decoder links (ap0, ap1, ex0, ex1)
     - 3.3
     - 4.78
     - 3.44
   * - status port
     - 4.6
     - 3.48
     - 2.14
   * - channelizer (clk_fe, 60 MHz at both grades)
     - 6.7
     - 9.47
     - 9.47

The first and last registers of the decoder links and the status port stand near their pins. At 144 MHz
the status port's ready reaches only a select in front of its output registers, and the link's ready only the
output register and the queue pointers. Test ports have 40% of the period of their clock. The bound on
crossings and asynchronous inputs is 8.0 ns at 120 MHz and 6.6 ns at 144 MHz, under one clk_core period.

The grade's figures (clk_core period, setup uncertainty and that bound) are set once, in
constraints/grade.tcl, for the grade that MUD_GRADE names. The flow builds at 144 MHz, and sign-off judges
the one layout at both grades.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in, must come within 5%
of the period (0.35 ns at 144 MHz) before routing starts. Long paths are cut by pipelining in the RTL while
that is cheap. The SRAM read paths are left out of that bound, since their lead exists only once the tree is
built.

Test
----

The modes are ``func`` and ``shift``. The flow inserts scan into every flop and stitches eight chains:
chain 0 holds the clk_fe flops and chains 1 to 7 the clk_core flops, in chains of nearly equal length. No chain
crosses a clock, so none needs a lockup latch. No chain ends on the first stage of a synchronizer. The
scan ports stand in the RTL with scan_out tied low until the flow stitches the chains.

- Each clock gate has its test enable (SCE) on test_mode, so the gated clocks run in shift.
- With test_mode high the reset synchronizers pass their raw reset port, so every reset is controllable
  from rst_core_n and rst_fe_n.
- In shift both clocks run at 25 MHz. A scan shift simulation drives a pattern through every chain.

The chains are stitched after global placement, before the tree exists (design review R15). After the tree the
flow reorders each chain inside itself, before the port-register branches are built: the members and both ends
stay as stitched, so the chain lengths (250, then 393 or 394 flops with the spare flops in release 1.5) and the
chain-end rules hold. From each flop the chain goes on to the nearest flop on the same leaf, and where none is left, to the
nearest flop whose clock is no later than its own, unless that is more than 50 um further than the nearest of all.
A hop inside one leaf has almost no skew, and one from a later clock to an earlier one gains hold. Repair buffers
left driving nothing by the new order are removed.

Functional ECO provision
------------------------

The ECO scales each of the four a priori LLRs by three quarters, rounded toward zero, between A1 and A1P,
under one new configuration bit that resets to off. The base revision provides for it:

- The spare bit is CONTROL bit 1. It reads zero and is carried by the existing decode in request payload
  bit 1, so the new flop needs one enable and one readback input. A check in the flow's synthesis stage
  confirms that the payload flop of bit 1 is in the netlist before freeze.
- The A1 to A1P stage of the a priori words carries only wire, and keeps at least 2 ns of slack at the slow
  corner in every run. Release 1.4 added A1P for the 144 MHz grade, because the A1 to A2 stage would have left
  the patch about 0.03 ns at 6.944 ns (design review R24). A1P to A2 carries the pass-1 zero.
- From release 1.3 the ECO is a change of the metal and via masks alone: the base carries spare cells, and the
  ECO makes its patch of them by rewiring (section Spare cells). From release 1.4 the DAMPING register is held in
  two spare flops that the base already holds, ``u_control_status.damping0`` and ``damping1``, one at the centre
  of each damping half, each on a free leaf of the tree and in a scan chain. Releases 1.0 to 1.2 built the ECO as a
  placement change instead, within 250 added and 400 moved cells.
- The macros, the clock tree, the outline and the pins are frozen, and in 1.3 every base layer too.

ECO revision
------------

The ECO revision adds a priori damping, which the Mardan-MUD interface defines in its section ECO revision.
Its RTL replaces three modules of the base revision and leaves the rest, and every existing register keeps its
name.

- mud_control_status gains two flops, ``damping0`` and ``damping1``, which hold the same bit. Both take request
  data bit 1 on the same write enable as ``run``, on the same edge, and reset to 0 with the core reset.
  ``damping0`` feeds bit 1 of the CONTROL readback. Synthesis would merge the two, so they carry a keep
  attribute, and each maps one to one to its spare flop.
- mud_array takes both copies as new inputs and scales the four a priori LLRs between the A1 read registers
  and ``a1p_apriori``, user 0's two LLRs under ``damping0`` and user 1's under ``damping1``. The pass-1 zero stays
  at the input of ``a2_apriori``.
- mardan_mud wires both copies from the control unit to the array.

A write of DAMPING applies at the next clk_core edge, also within a burst, so the bit has no multicycle path.
It is copied instead, so that each copy drives only the half of the scaler that stands beside it. The scaling
is combinational in front of ``a1p_apriori``, so the pipeline keeps its stages and the pass its length. The
max-log unit still subtracts the A2 copy of LA delayed to A9, which is now the scaled value. Only the copies,
``a1p_apriori`` and the readback register ``value`` change their fan-in.

Scaling
~~~~~~~

For a 6-bit LLR x, trunc(3 x / 4) equals x - q, where q is x / 4 rounded away from zero. We build q from the
arithmetic shift x >>> 2 (floor) and a round-up bit r, which is 1 when x is positive and x[1:0] is not zero.
Then x - q = x + ~(x >>> 2) + (1 - r), which is one 6-bit adder with a carry-in for each LLR. With DAMPING clear the
shifted term and r are both forced to zero, and the adder returns x + ~0 + 1 = x. The more obvious form, 3 x as
x + 2 x followed by a shift right by 2 with a bias of 3 for negative values, needs two 8-bit additions.

Size and timing
~~~~~~~~~~~~~~~

The figures below are estimates from Yosys (read_slang, ABC) and OpenSTA on the slow-corner library, outside
the flow and without wire.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - one scaler alone (cells)
     -
     - 31, against 44 for the x + 2 x form
   * - whole RTL, flattened (cells)
     - 18,986
     - 19,136
   * - flops in the whole RTL
     - 2,764
     - 2,765
   * - one LLR from A1 to A2, register to register, at 8.333 ns (ns)
     - 0.36
     - 1.67

The four scalers come to about 125 cells. The whole design gains 150, which includes ABC's own variation
elsewhere in the flattened netlist. Releases 1.0 to 1.2 kept room of about 150 cells near the A2 registers and
added the patch there, within 250 added and 400 moved cells, with the flop on the control register's clock leaf.
From release 1.3 the patch is made of spare cells that the base already holds (section Spare cells). In
release 1.4, synthesized on the spare set at 144 MHz, it is 161 cells after 71 buffers are merged, at most 15
cells deep from A1 to A1P, and the DAMPING copies are spare flops. The table above is release 1.0's estimate of
the logic alone, kept for the comparison of the two forms.

Spare cells
-----------

Release 1.3. The base ships first and the damping may be ordered later, so the ECO revision reuses every base-layer
mask of the base and changes only metal and via masks. Both revisions hold the same cells in the same places, taps,
decaps and fill included.

Spare set. Two-input NAND and NOR, the inverter, XOR, the two-input multiplexer, AND-OR-invert (a21oi), a buffer
(buf_2), a delay cell (dlygate4sd3_1), the design's scan flop with reset (sdfrbpq_1) and the antenna diode. The
single-drive cells keep the reserve small; a patch net that needs more drive takes a spare buffer.

Making them. flow/spares.tcl runs after global placement, before the chains are stitched, and places each group by
query; the detailed placement legalises the spares with the rest.

- Spare gates have every input on a tie cell of their own group and their output open, and are dont_touch; they join
  the supplies before dont_touch is set, since the flow's later global connections skip dont_touch cells. Diodes
  have their pin open.
- Spare flops are clocked from the clk_core port's net, so that the trunk takes them as free registers and the tree
  builder puts them into free leaves of at most seven sinks. The data input is tied low and the reset high; the
  stitch takes them into the chains with their scan enable on scan_en, and no chain ends on one. They are not
  dont_touch, which would stop the tree builder.
- DAMPING is held in two copies, u_control_status.damping0 for user 0's two LLRs and damping1 for user 1's, both
  loaded by the same CONTROL write on the same edge. CONTROL reads back damping0. Each copy has a spare flop of its
  own name at the centre of its damping half, with tie cells of its own, so each damping net stays inside its half.
  Release 1.3's single DAMPING flop at the CONTROL register drove both halves, about 700 um apart, and that net
  would miss setup by about 1.1 ns at 144 MHz. The RTL keeps both copies through synthesis, which would otherwise
  merge the two equal registers.

Sizing. The ECO's RTL is synthesized with its combinational cells restricted to the spare set, and flops, latches,
clock gates and tie cells left free, so that each DAMPING copy maps to the plain flop and its scan twin is a spare
(design review, R23; ``make eco-spare-synth``). The cone report of that netlist against the base's gives the patch by
type (``make spare-reserve``, which writes flow/spare_reserve.tcl). Where a changed register's new next state is its
old one ORed or ANDed with a small function, the patch keeps the old next state and adds that function and one
multiplexer (a delta form). The CONTROL readback's bit 1 so takes its old next state ORed with ``damping_read``, a
net that the ECO's RTL keeps for the purpose, instead of a whole cone that reaches the estimate readback registers
across the die. A cone stops at a net of the base's final database that computes the same function only where that
net is driven within 800 um of the register that the cone feeds, the nearest first (``ECO_REUSE_REACH``). Each user's scalers take 73 or 75 cells between its A1 read registers and its A1P registers, at most
15 cells deep. The cones come without their buffers, so a patch net of more than seven loads counts one buffer for
each seven. The damping reserve holds every type at one and a half times the patch's count, and at least twelve
buffers, eight delay cells and four diodes for the damping nets, the CONTROL readback, hold and antennas. It stands
in two halves, one over the span of each user's a priori A1 read registers and A1P registers (a1p_apriori bits 0 to
11 and 12 to 23). A general reserve of one fixed mix stands in each of the seven trunk bands on the mid-line, a
quarter band east of its stop, and beside each of the four port groups, 30 um inside the core.

.. list-table:: Spare cells by type and region (flow/spare_reserve.tcl and flow/spares.py)
   :header-rows: 1

   * - type
     - patch
     - damping reserve, each half
     - one general group
     - 11 general groups
     - total
   * - sg13g2_nand2_1
     - 26
     - 20
     - 4
     - 44
     - 84
   * - sg13g2_inv_1
     - 32
     - 24
     - 4
     - 44
     - 92
   * - sg13g2_nor2_1
     - 31
     - 24
     - 4
     - 44
     - 92
   * - sg13g2_a21oi_1
     - 33
     - 25
     - 2
     - 22
     - 72
   * - sg13g2_xor2_1
     - 36
     - 27
     - 2
     - 22
     - 76
   * - sg13g2_mux2_1
     - 3
     - 3
     - 2
     - 22
     - 28
   * - sg13g2_buf_2
     - 4, for fanout
     - 6
     - 2
     - 22
     - 34
   * - sg13g2_dlygate4sd3_1
     - 0
     - 4
     - 2
     - 22
     - 30
   * - sg13g2_sdfrbpq_1
     - 2 (DAMPING copies)
     - 2
     - 2
     - 22
     - 28, with the two DAMPING spares
   * - sg13g2_antennanp
     - 0
     - 2
     - 2
     - 22
     - 26
   * - sg13g2_tielo and sg13g2_tiehi
     - none new
     - 2
     - 2
     - 22
     - 30, with two at each DAMPING spare
   * - all
     - 165 and two flops
     - 139
     - 28
     - 308
     - 592

The patch's cells are the synthesized cones after their buffers are merged, with cone nets proved equal to nets of
the base reused. The general reserve is 308 cells, about 1% of the placed cells.

The metal-only ECO. flow/eco_metal.tcl, on the base's routed database with its fill in place:

- Each DAMPING spare takes the core reset from the CONTROL register and the patch's net on its data input; its
  clock, scan input, scan enable and place stay, so the tree and the chains do not change.
- The patch falls into parts joined by nets of at most four patch cells (each scaler, the readback). Each part takes
  the spare group nearest its centre that holds enough free spares of every type it needs; inside it each cell takes
  a free spare of its type, nearest first from the place that its connections ask for, and cells of one type then
  swap spares while the sum of distances falls (flow/eco_spares.tcl). A type with no free spare within 600 um
  (ECO_SPARE_REACH) stops the round, and so does any cell added, removed, moved or resized.
- Changed registers take their new cones on D. Base cells that the old cones leave unused are disconnected, their
  inputs tied low at the nearest spare tie cell, and stay in place as spares.
- A patch net of more than eight loads keeps its scan load and hands the rest, in groups of at most seven cut at the
  widest gaps between loads, to spare buffers nearest each group. A spare inverter whose loads lie more than 400 um
  apart is cloned from a free spare inverter near each far group, fed from the nearest net of its input's buffer
  tree, and a spare-driven patch net that still spans more than 400 um gets a spare buffer at its driver.
- A base net that the patch's new loads would take past eight loads hands them to spare buffers, with its nearest
  base loads until the base driver is back within the limit. Tie nets are left out, since they carry a constant.
- The round takes nets and cells in name order, so that it repeats exactly at a fixed thread count.
- Only the nets whose pins changed lose their wires and are routed again, globally and in detail. Fill and the
  grid stay as they are.
- After each routing the changed nets are extracted with the flow's rules, in a session of their own because the
  extractor drops the router's patches from the wires it reads, and timed over sign-off's extraction of the base.
- A patch endpoint under 0.15 ns of setup (ECO_SETUP_MARGIN) takes moves on spares only: its patch cell on a nearer
  or stronger spare, a spare buffer ahead of a load group, or a spare clone of the driver. The best move is kept if
  the change that it makes in the placement estimate, added to the routed slack, cuts the endpoints' shortfall by
  5 ps or more without lowering their worst slack. The nets are then routed and timed again, at most four times
  (ECO_REPAIR_ROUNDS), and moves that left the routed shortfall worse are taken back.
- Hold under 0.05 ns on a changed net takes a spare delay cell; antennas take a spare diode, in up to three rounds.

Reference model and test cases
------------------------------

The Python model (model/mud_model.py) follows the Arithmetic section bit for bit, with the burst check and a
whole burst: the estimation pass, then the demodulation passes with a decoder stand-in. After every pass but
the final one the stand-in returns LA = sat(2 x LE, -32, 31) for the same user, symbol and bit, and the next
pass is computed from that reply. Its tests (tests/test_model.py) run under pytest in a few seconds.

model/make_cases.py writes the test cases in tests/cases from fixed seeds, so they rebuild byte for byte.
Each burst has its own random complex h0 and h1, user 1 at 0.45 to 0.7 of user 0's amplitude, QPSK data,
the pilots above, Gaussian noise, and samples rounded and clipped to 12 bits. For a noise sigma the
generator takes the smallest S whose K = round(4^(S + 1) / (2 sigma^2)) is at least 4, which keeps K within
12.5% of its ideal value. A few bursts set S and K by hand to reach the saturations.

.. list-table::
   :header-rows: 1

   * - file
     - bursts
   * - workload.hex
     - four accepted bursts of 512 symbols, P = 8, D = 56, four passes, 12 dB on the weaker user
   * - geometry.hex
     - eleven accepted bursts: two of 512 symbols at K of 1 with heavy noise (S of 4 and 5), so that the
       shifted differences of every lane span 0 to 63, P of 2, 4 and 8, D = 510 at L = 512, D = 1 at L = 504, one segment of eight
       symbols, pass counts 1 to 3, K of 0, S of 0 and S of 7 with saturated differences, metrics capped at
       127, and the pair P = 4, D = 12, L = 384 then P = 4, D = 28, L = 384
   * - reject.hex
     - seven rejected bursts, each followed by an accepted one of 32 symbols: 520 samples, PILOT_CODE 3,
       D = 0, P + D below 8, 500 symbols at P + D = 8, and for the order of the checks 520 samples with
       PILOT_CODE 3 (result 3) and 50 symbols at P = 2, D = 4 (result 1)
   * - short.hex
     - twelve accepted bursts of 8 to 64 symbols with mixed geometry and 2 to 4 passes

A case file holds one 32-bit hexadecimal word a line, after a first comment line that $readmemh skips.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 1
     - number of bursts B
   * - 5, for each burst
     - GEOMETRY, DEMOD, number of samples L, data symbols N, passes (0 for a rejected burst)
   * - L
     - samples {8'h00, Q[11:0], I[11:0]}, in the order sent
   * - passes x N
     - extrinsic words {8'h00, user 1 word, user 0 word}, pass by pass, each in data symbol order
   * - 2 for each segment of an accepted burst
     - user 0 estimate {hQ, hI}, then user 1 estimate {hQ, hI}, 16 bits each

A rejected burst has N and passes of 0 and no extrinsic or estimate words. Its burst report shows the lesser
of L and 513 as the length, with the result code of the Mardan-MUD interface, section Burst check.

Sizing and levels
-----------------

LANES is 16 or 8. It is set after the first synthesis to whichever comes nearer 32,000 placed cells, and that
count is not known yet. The lane is kept small because the library has no full-adder cell: each difference
is saturated to 7 bits before a folded squarer, and the metric is capped at 7 bits. At LANES 8 the pass count
resets to 3 and the bound of the throughput figure changes as given above.

The block is built as one flat level. At 32,000 cells that is an ordinary size for one run, and a partition
boundary would cut the broadcast from A2 and the min trees, which are the block's densest wiring. With one
level, timing across a hierarchy has nothing to cover.

RTL freeze
----------

The RTL is frozen at commit 6d82cf0. Changes after it need a reason from a report, a review or a failing
test, and CI runs coverage from here on. The figures that set the outline come from run r08 on that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells after synthesis (ABC's buffers removed)
     - 22,835
   * - synthesized area with the macros, at the floorplan
     - 1,071,758 um2
   * - utilization at the floorplan (CORE_UTILIZATION 47, aspect 0.25)
     - 47.18%
   * - core
     - 3,019.68 x 752.22 um (2,271,460 um2)
   * - die
     - 3,040.16 x 775.04 um (2,356,242 um2)

The core is narrower than the 3,270 um first estimated, because the cells came to about 316,000 um2 and not
500,000. The south row of macros needs 2,955 um with its halos, so 65 um are left across the core, which the
CI floorplan check holds on every landing.

Changes after the freeze:

- Release 1.1 splits the estimator's clock gate into three on the same enable: u_gate_estimator0 for its
  user 0 registers and its derotation registers, u_gate_estimator1 for its user 1 registers, and
  u_gate_estimator_control for its segment, valid and write pipeline. The pilot-code register is copied once
  for each user. The reasons are r14's report, in which the tree builder cloned the one gate across its two
  groups of sinks and port skew and removal in shift mode failed, the design review's case R12, and r25, in
  which a gate shared by user 0's registers and the pipeline spread their clock over 0.7 ns. The function at
  the ports is unchanged, and the same bench, mutant and coverage runs stand. The outline does not change.
- Release 1.1 copies the estimate readback's field select (request bits 8 to 6) into a register of its own in
  the control and status unit, one cycle after the request is held. With the estimate buffers at the west
  end, the select ran from the status unit at the east end to the multiplexer beside the estimate read
  registers and its result ran back in one cycle, and that path missed setup by 0.94 ns in the flow and by
  1.407 ns at sign-off's extraction (r26). The copy equals the held bits whenever the field is taken, because
  the field is taken two states after the request is held, so the function at the ports is unchanged.
- Release 1.2 changes no RTL. The array keeps its one clock gate: the spine at the clock's entry (section Clock
  tree) was chosen over a split of the gate, which design review R18 allowed as a change after freeze, by a run of
  each at the tree.
