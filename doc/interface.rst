Mardan-MUD interface
====================

Mardan-MUD takes the superimposed bursts of two terminals from the channelizer, estimates both channels
from their pilots and demodulates every data symbol jointly over the 16 points of the two-user QPSK
constellation. Extrinsic LLRs leave on one link for each user's decoder, and the decoders return a priori
LLRs for the next pass. This note gives everything that is seen at the ports and registers. The internal
plan and the arithmetic are in the Mardan-MUD specification.

Ports
-----

All outputs come from registers. No path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 120 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_fe
     - in
     - 1
     -
     - channelizer clock, 60 MHz, asynchronous to clk_core
   * - rst_fe_n
     - in
     - 1
     - async
     - channelizer-side reset, active low
   * - chn_valid
     - in
     - 1
     - clk_fe
     - channelizer word valid
   * - chn_ready
     - out
     - 1
     - clk_fe
     - channelizer word accepted when high with chn_valid
   * - chn_kind
     - in
     - 3
     - clk_fe
     - word kind (table below)
   * - chn_data
     - in
     - 24
     - clk_fe
     - sample or packet payload
   * - ap0_valid, ap1_valid
     - in
     - 1
     - clk_core
     - a priori beat valid, user 0 and user 1
   * - ap0_ready, ap1_ready
     - out
     - 1
     - clk_core
     - a priori beat accepted
   * - ap0_data, ap1_data
     - in
     - 12
     - clk_core
     - two 6-bit a priori LLRs
   * - ex0_valid, ex1_valid
     - out
     - 1
     - clk_core
     - extrinsic beat valid
   * - ex0_ready, ex1_ready
     - in
     - 1
     - clk_core
     - extrinsic beat accepted
   * - ex0_data, ex1_data
     - out
     - 12
     - clk_core
     - two 6-bit extrinsic LLRs
   * - ex0_last, ex1_last
     - out
     - 1
     - clk_core
     - last beat of a pass
   * - ex0_final, ex1_final
     - out
     - 1
     - clk_core
     - high on every beat of a burst's final pass
   * - sts_valid
     - out
     - 1
     - clk_core
     - status beat valid
   * - sts_ready
     - in
     - 1
     - clk_core
     - status beat accepted
   * - sts_data
     - out
     - 16
     - clk_core
     - status packet beat
   * - sts_last
     - out
     - 1
     - clk_core
     - last beat of a status packet
   * - scan_en, test_mode
     - in
     - 1
     -
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 8
     -
     - scan chains (chain 0 on clk_fe, chains 1 to 7 on clk_core)

Every stream is valid/ready. A beat moves on a rising edge of its clock where valid and ready are both high.
A source keeps valid and the payload unchanged until the beat moves. Every ready is a register.

Channelizer stream
------------------

One stream carries samples, configuration writes and readback requests, in order.

.. list-table::
   :header-rows: 1

   * - chn_kind
     - word
     - chn_data
   * - 3'b100
     - first sample of a burst
     - [11:0] I, [23:12] Q, two's complement
   * - 3'b000
     - sample inside a burst
     - as above
   * - 3'b001
     - last sample of a burst
     - as above
   * - 3'b101
     - first and last sample (a burst of one symbol)
     - as above
   * - 3'b010
     - configuration write
     - [23:16] address, [15:0] data
   * - 3'b011
     - readback request
     - [23:16] address, [15:0] argument
   * - 3'b110, 3'b111
     - reserved
     - accepted and discarded

A burst is the samples from a first-marked sample up to and including the next last-marked one, at most
512 of them. The burst's length is its number of samples.

- A first-marked sample always opens a burst. If a burst was still open, it is dropped and its buffer is
  written again from the new first sample.
- A sample that arrives while no burst is open is accepted and discarded. After a reset of clk_fe the input
  unit therefore discards the rest of an interrupted burst and starts at the next first-marked sample.
- Samples after the 512th of an open burst are accepted and discarded. The burst is handed over with a
  length of 513, which the core rejects as too long.
- A sample that opens a burst waits, with chn_ready low once the skid buffer is full, until a sample buffer
  is free.
- A write to a core register or a readback request waits, with chn_ready low once the skid buffer is full,
  while an earlier request is in flight to the core. How many further words the block takes while a readback
  response waits at a stalled status port is free, and none is lost. Writes to GEOMETRY and DEMOD are
  applied in the clk_fe domain as they arrive and never wait for the core.

Each burst runs with the burst configuration registers as they stood when its first sample was accepted.
Configuration words between two bursts therefore apply to the second one.

Registers
---------

Addresses 0x00 and 0x01 are the burst configuration registers, held in the clk_fe domain. The others are
core registers. A write to an address that is not listed, or to a read-only field, is ignored. A readback of
an address that is not listed returns zero. Bits that a register's rows do not list read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - GEOMETRY
     - [1:0]
     - rw
     - 2
     - PILOT_CODE: pilots a segment P = 2, 4, 8 for codes 0, 1, 2; code 3 is invalid
   * - 0x00
     - GEOMETRY
     - [10:2]
     - rw
     - 56
     - DATA_LEN: data symbols a segment D, 0 to 511
   * - 0x01
     - DEMOD
     - [2:0]
     - rw
     - 2
     - SHIFT: metric shift S
   * - 0x01
     - DEMOD
     - [6:3]
     - rw
     - 8
     - GAIN: metric gain K
   * - 0x01
     - DEMOD
     - [8:7]
     - rw
     - 3
     - PASSES_M1: demodulation passes less one (reset value 2 when LANES is 8)
   * - 0x10
     - CONTROL
     - [0]
     - rw
     - 1
     - RUN: the core takes a new burst only while RUN is set
   * - 0x10
     - CONTROL
     - [1]
     - rw
     - 0
     - DAMPING in the ECO revision (section ECO revision), reads zero in the base revision
   * - 0x11
     - STATE
     - [0]
     - ro
     - 0
     - BUSY: a burst is taken
   * - 0x11
     - STATE
     - [1]
     - ro
     - 0
     - SIDE: sample buffer of the burst that is taken, or of the last burst taken while BUSY is clear (0 after
       a reset of clk_core)
   * - 0x11
     - STATE
     - [4:2]
     - ro
     - 0
     - PASS: 0 while estimating or idle, else the demodulation pass under way or last run
   * - 0x12
     - DONE_COUNT
     - [15:0]
     - ro
     - 0
     - bursts finished after their final pass, modulo 2^16, counted when the burst's report is ready, which
       can be before it leaves the port
   * - 0x13
     - REJECT_COUNT
     - [15:0]
     - ro
     - 0
     - bursts rejected, modulo 2^16, counted in the same way
   * - 0x20
     - ESTIMATE
     - [15:0]
     - ro
     - undefined until a burst writes the segment
     - one field of a stored channel estimate, selected by the request's argument

The ESTIMATE argument selects the field: [5:0] segment, [6] user, [8:7] field (0 u, 1 v, 2 hI, 3 hQ).
The value is the estimate word as stored at the cycle of the read, so it belongs to whichever burst last
wrote that segment. It is reliable only while no estimation pass runs. The argument is ignored by every
register but ESTIMATE, which ignores its bits [15:9].

In the base revision the spare CONTROL bit is written by the existing decode and travels in request payload
bit 1, which the PILOT_CODE readback also uses. Note that GEOMETRY and DEMOD keep their reset values across a
reset of clk_core alone, and CONTROL, STATE and the counters keep theirs across a reset of clk_fe alone.

Fields that the demodulation pipeline reads in every cycle must be written only while no burst is in
process. The host sets RUN to zero, reads STATE until BUSY is clear, writes the field, and sets RUN again. A
burst still waiting in a sample buffer then runs with the new value. Fields of GEOMETRY and DEMOD need no
such care, because each burst carries its own copy.

While RUN is clear the host must not send a burst that would find both sample buffers full. Its first
sample would wait for a buffer, with the CONTROL write that sets RUN again held behind it.

Burst check
-----------

The core checks a burst's descriptor when it takes the buffer, in this order. The first rule that holds
decides the burst's result.

.. list-table::
   :header-rows: 1

   * - result
     - code
     - rule
   * - too long
     - 3
     - length above 512
   * - bad geometry
     - 1
     - PILOT_CODE is 3, D is zero, or P + D is below 8
   * - not whole segments
     - 2
     - length is not a multiple of P + D
   * - accepted
     - 0
     - otherwise

A rejected burst is reported on the status port and released unprocessed. With the core idle, RUN set and no
report waiting, its report is ready at the end of its handoff, at most 16 clk_core cycles after its last sample
is written. An accepted burst of length L
has L / (P + D) segments, at most 64, and N = D x L / (P + D) data symbols.

Status port
-----------

Every status packet has two beats, and sts_last marks the second. Packets never interleave.

.. list-table::
   :header-rows: 1

   * - packet
     - beat 0
     - beat 1
   * - readback response
     - [15:12] 4'b0001, [11:8] zero, [7:0] address
     - [15:0] value
   * - burst report
     - [15:12] 4'b0010, [11:10] result code, [9:0] length
     - [15:8] sequence number, [7:1] zero, [0] side

A readback response answers each readback request, in request order. A burst report is sent for every burst
that the core takes: when the burst is rejected, or after the last extrinsic beat of its final pass has been
accepted on both links. The sequence number counts the bursts that the input unit has handed over since its
last reset, modulo 256. The first burst after a reset of clk_fe has sequence number zero.

A burst report is waiting from the first clk_core edge after the last extrinsic beat of its final pass, and a
readback response already on the port is finished first. When a readback response and a burst report are
both waiting, the burst report goes first. The core works on one burst at a time and holds at most one
report. While one is waiting, a burst that ends keeps its buffer until its own report is taken, and no new
burst is taken.

LLR links
---------

The block demodulates a burst in passes. Each pass sends N extrinsic beats on each of ex0 and ex1, in data
symbol order. A beat carries [5:0] the LLR of the user's bit 0 (the sign of I) and [11:6] the LLR of bit 1
(the sign of Q). LLRs are two's complement, log(P(0) / P(1)), so positive means that 0 is more likely.
Extrinsic LLRs lie in -31 to 31. ex_last is high on the pass's last beat, and ex_final is high on every beat
of the burst's final pass.

After every pass but the final one, each decoder returns exactly N a priori beats on its ap link, in the same
order and format. A priori values of -32 are accepted. The decoder returns nothing for the final pass, which
it recognises by ex_final. ap_ready is low while a pass runs and rises once the pass has written its last
extrinsic word. This is no later than the clk_core edge of the pass's last extrinsic beat. From then on
each beat is accepted in the cycle it is offered, until N have been taken, and ready then falls. The next
pass starts when both users' a priori sets are complete and both extrinsic links have sent the previous
pass.

Pass 1 uses zero a priori LLRs. The pass count comes from PASSES_M1 in the burst's descriptor.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - control write during a pass
     - applies at the next clk_core edge; RUN cleared lets the current burst finish and stops the next take
   * - readback during a pass
     - answered without waiting for the pass. With the status port ready and no packet ahead of it, the
       response is presented within 16 clk_core cycles of the request's handshake, unless an ESTIMATE read
       waits for a cycle in which the estimate buffers are idle.
   * - readback response and burst report ready together
     - the burst report is sent first
   * - a priori beats offered during a pass
     - wait with ready low until the pass has written its last extrinsic word
   * - a priori beats offered after the set is complete
     - wait with ready low until the next pass has ended
   * - a first-marked sample while a burst is open
     - the open burst is dropped; the new one fills the same buffer

Resets
------

rst_fe_n and rst_core_n are asserted asynchronously and released through two-stage synchronizers in their
own domains. Each must be held low for at least 8 cycles of clk_fe and 16 cycles of clk_core (133.4 ns). That
covers the peer-in-reset synchronizer in the other domain, the drop of a request in flight and its
synchronizer back, so that no stale request survives the reset.

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - rst_fe_n alone
     - The open burst is dropped. A buffer that is full and not yet taken is either processed whole or dropped,
       whichever the core's synchronizer saw first. A request not yet acknowledged is either carried out whole
       or dropped. A burst that the core has taken is finished. At most one burst handed over before the
       reset is still processed, the one that the core has taken or takes before it sees the reset, and it is
       reported before any later burst. GEOMETRY and DEMOD return to their reset values, and the sequence
       number restarts at zero.
   * - rst_core_n alone
     - The burst in process ends without a report. ex0_valid, ex1_valid and sts_valid fall, CONTROL, STATE
       and the counters return to their reset values, and every buffer that the core had taken is released. The
       burst in process runs again from its own buffer, from the start and under its own sequence number, only
       if rst_core_n falls within two clk_fe periods of the core taking it, before the input unit has seen the
       take. With the core idle, RUN set and no report waiting, the core takes a full buffer within three
       clk_core cycles of the write of its last sample (at the earliest on the second clk_fe edge after that
       sample's handshake), and the input unit sees the take on the second clk_fe edge after it. A burst that has sent
       an extrinsic beat or its burst report never runs again, and its buffer is free for the next burst.
       A buffer that is still full and not taken is taken after the reset and processed from the start. A control write
       or readback request taken before rst_core_n falls that the core has not yet carried out is either carried
       out after the reset or lost, so the host repeats a readback that gets no response and rewrites CONTROL.
   * - both
     - everything returns to its reset state
   * - either, during reset
     - chn_ready is low while clk_fe is in reset, and while clk_core is in reset from at most three clk_fe
       edges after rst_core_n falls. ap0_ready and ap1_ready are low while clk_core is in reset.

chn_ready is low on the first five rising edges of clk_fe after rst_fe_n rises. If rst_core_n is already high
when rst_fe_n rises and stays high, chn_ready rises after the fifth edge, so the sixth edge can take a word.
After rst_core_n rises, chn_ready stays low on at least the first two edges of clk_fe.
After rst_core_n falls alone, chn_ready can stay high for up to three more edges of clk_fe, until the input
unit has seen the core's reset. Words taken then are held in the clk_fe domain, and a control write or
readback request among them is carried out once the core has left reset, in request order. ap0_ready and ap1_ready
are low on at least the first four rising edges of clk_core after rst_core_n rises, and in fact until a pass
that is not a burst's final one has written its last extrinsic word after the reset.

A reset of clk_core alone also ends the decoders' current pass. Before rst_core_n is released, each decoder
must drop ap_valid and discard every LLR that it has received or computed for the burst, because the a priori
links carry no frame mark and an old beat would shift every later pass. The first a priori beat after the
reset belongs to the first pass that ends after it.

Test
----

scan_en and test_mode are low in functional operation. With test_mode high the reset synchronizers pass their
raw reset and the clock gates are transparent, so that scan shift can run from the ports at 25 MHz on both
clocks.

ECO revision
------------

The ECO revision adds a priori damping under one new CONTROL bit. Everything else at the ports and registers
is as in the base revision, and with DAMPING clear the block behaves exactly as the base revision.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x10
     - CONTROL
     - [1]
     - rw
     - 0
     - DAMPING: each a priori LLR is scaled by three quarters

Every CONTROL write sets RUN from data bit 0 and DAMPING from data bit 1, and a readback of CONTROL returns
DAMPING at bit 1. DAMPING returns to 0 on a reset of clk_core and keeps its value across a reset of clk_fe
alone.

DAMPING is read by the demodulation pipeline in every cycle, so it is written under the rule of section
Registers. Because RUN shares the register, the host changes DAMPING in two writes:

#. It writes CONTROL with RUN at 0 and DAMPING at its present value.
#. Once a readback of STATE shows BUSY clear, it writes CONTROL with RUN at 1 and the new DAMPING.

A write that changes DAMPING while a burst is in process applies at the next clk_core edge, so a pass of that
burst can mix scaled and unscaled a priori LLRs. Its extrinsic LLRs are then not specified. Later bursts are
not affected.

With DAMPING set, each a priori LLR LA_i (i = 0 to 3) is replaced by LA_i' = trunc(3 LA_i / 4), where trunc
rounds toward zero. LA_i' lies in -24 to 23. It takes the place of LA_i everywhere in the specification's
arithmetic, both in the penalties of the hypothesis cost and in the extrinsic LLR, which becomes
LE_i = sat(APP_i - LA_i', -31, 31). Pass 1 still uses zero a priori LLRs.

.. list-table::
   :header-rows: 1

   * - LA_i
     - 1
     - -1
     - 3
     - -3
     - 5
     - -5
     - 31
     - -32
   * - LA_i'
     - 0
     - 0
     - 2
     - -2
     - 3
     - -3
     - 23
     - -24
