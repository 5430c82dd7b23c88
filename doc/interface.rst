.. ============================================================================
.. interface.rst   Grapnel-MOD ports, symbol stream and registers
.. ============================================================================

=====================================
Grapnel-MOD interface specification
=====================================

1 Overview
==========

Grapnel-MOD takes two streams of mapped symbols, one for each polarization (H
and V), frames them into the DVB-S2X superframe used for beam hopping, aligns
the V path to the H path and passes both through a 2x2 complex prefilter that
cancels cross-polar leakage. The slice produces one symbol for each
polarization in every ``clk_sym`` cycle and never stalls its output. Pilot
error reports from the return link adapt the prefilter coefficients of each
beam. A register ring gives software access to configuration, status and the
memories.

This document states everything that is visible at the ports and registers.
The reference model and the testbench are written from it. All numbers are
decimal unless written with ``0x``. Symbols are complex, with I and Q as two's
complement integers. ``>>>`` is an arithmetic shift right (rounding towards
minus infinity), ``sat_n(v)`` clamps ``v`` to the n-bit signed range, and
``clamp(v, a, b)`` clamps ``v`` to ``[a, b]``.

The sizing parameter ``TAPS`` (2 to 4, built with 2) sets the number of
T-spaced taps of the prefilter. Nothing else in this document depends on it
unless stated.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The slice has three clocks, asynchronous to each other, and an active-low
reset pin for each.

============== ====== ======================================================
Port           Dir    Description
============== ====== ======================================================
clk_sym        in     Symbol clock, 900 MHz
rst_sym_n      in     Symbol domain reset, active low, asynchronous pin
clk_rpt        in     Report clock, 250 MHz
rst_rpt_n      in     Report domain reset, active low, asynchronous pin
clk_ring       in     Register ring clock, 100 MHz
rst_ring_n     in     Ring domain reset, active low, asynchronous pin
scan_en        in     Scan shift enable; opens every clock gate; 0 in use
scan_in[15:0]  in     Scan chain inputs
scan_out[15:0] out    Scan chain outputs; 0 in the RTL, driven after scan
                      insertion
============== ====== ======================================================

2.2 Symbol inputs
-----------------

Each polarization has an AXI4-Stream slave in the ``clk_sym`` domain. The
``s_axis_h_*`` and ``s_axis_v_*`` ports are identical.

==================== ====== =================================================
Port                 Dir    Description
==================== ====== =================================================
s_axis_h_tdata[19:0] in     [9:0] I, [19:10] Q, each -511 to 511
s_axis_h_tuser[22:0] in     Frame information (table below)
s_axis_h_tvalid      in     Beat valid
s_axis_h_tready      out    Beat accepted at a rising edge where tvalid and
                            tready are both 1
sf_strobe            in     Superframe strobe, one cycle wide, clk_sym
==================== ====== =================================================

The user field carries the frame information on the first beat of a frame.
On other beats only bit 0 is read.

======= ========= ==========================================================
Bits    Name      Description
======= ========= ==========================================================
0       sof       1 on the first payload symbol of a frame
7:1     pls       PLS code: [7:3] MODCOD, [2:1] TYPE
16:8    slots     Payload length in slots of 90 symbols, 1 to 511
22:17   beam      Beam for which the frame is encoded, 0 to 63
======= ========= ==========================================================

The beat that carries ``sof`` is the first payload symbol. The encoder keeps
it presented with ``tvalid`` high while ``tready`` is low, as AXI4-Stream
requires, so the framer reads its user field before it accepts it. There is
no skid register ahead of the framer. The value -512 is never sent; a -512
that arrives is treated as -511.

2.3 Symbol outputs
------------------

The ``m_axis_h_*`` and ``m_axis_v_*`` ports are identical AXI4-Stream masters
without ``tready``.

==================== ====== =================================================
Port                 Dir    Description
==================== ====== =================================================
m_axis_h_tdata[23:0] out    [11:0] I, [23:12] Q of the prefiltered symbol
m_axis_h_tuser[8:0]  out    Marks of the symbol (table below)
m_axis_h_tvalid      out    0 after ``rst_sym_n``, and 1 in every cycle from
                            the 25th ``clk_sym`` edge after ``rst_sym_n``
                            rises
==================== ====== =================================================

The output user field marks the symbol that the prefilter took as its newest
(tap 0) input.

======= ============ =======================================================
Bits    Name         Description
======= ============ =======================================================
0       sf_start     First symbol of a superframe
1       dwell_start  First symbol of a dwell (also set with sf_start,
                     except on the first symbol of an idle superframe)
2       idle         Symbol outside any dwell (no plan running, or after the
                     end of the plan); the symbol is zero
8:3     beam         Beam of the dwell, 0 when idle
======= ============ =======================================================

2.4 Report port
---------------

Pilot error reports arrive in the ``clk_rpt`` domain.

============== ====== ======================================================
Port           Dir    Description
============== ====== ======================================================
rpt_data[63:0] in     Report word (section 7.1)
rpt_valid      in     Report valid
rpt_ready      out    Report accepted at a rising edge where rpt_valid and
                      rpt_ready are both 1
============== ====== ======================================================

2.5 Register ring
-----------------

The ring node sits in the ``clk_ring`` domain. Each direction is a stream of
32-bit words with valid and ready, and ``sop`` marks the first word of a
packet.

=================== ====== ==================================================
Port                Dir    Description
=================== ====== ==================================================
ring_in_data[31:0]  in     Word from the upstream node
ring_in_sop         in     First word of a packet
ring_in_valid       in     Word valid
ring_in_ready       out    Word accepted where valid and ready are both 1
ring_out_data[31:0] out    Word to the downstream node
ring_out_sop        out    First word of a packet
ring_out_valid      out    Word valid
ring_out_ready      in     Downstream node accepts the word
=================== ====== ==================================================

3 Superframe timeline
=====================

3.1 Positions
-------------

Every ``clk_sym`` cycle produces one symbol position on both polarizations.
The dwell sequencer counts positions from the start of each superframe. A
superframe starts with a 720-symbol superframe header, followed by blocks of
1,476 positions, each with 1,440 data positions and then 36 pilot positions.
The pilot blocks are therefore aligned across H and V, and across frames.

================== ==========================================================
Superframe position Content
================== ==========================================================
0 to 719           Superframe header
720 + 1476 b + k   Block b: data position for k = 0 to 1439, pilot symbol
                   k - 1440 for k = 1440 to 1475
================== ==========================================================

3.2 Plan and dwells
-------------------

The hopping plan is a list of dwells in the active plan bank. Entry ``d``
(``d`` = 0 to 127) holds the dwell's length in blocks and its beam.

======== =========== =========================================================
Bits     Name        Description
======== =========== =========================================================
15:0     blocks      Dwell length in blocks; 0 ends the plan
21:16    beam        Beam of the dwell
31:22    reserved    Written as 0, ignored
======== =========== =========================================================

Entries 128 + b and 192 + b hold the PL scrambling seed of beam b for H and V
respectively, in bits [17:0] (section 4.4).

Dwell 0 owns the superframe header and its first ``blocks`` blocks, and dwell
d owns the next ``blocks`` blocks after dwell d-1. The plan ends at the first
entry with ``blocks`` = 0, or after entry 127. Positions after the end of the
plan are idle until the next superframe starts.

A dwell's data positions are counted by ``data_left``, the number of data
positions of the current dwell from the present position to the dwell's end,
inclusive. At the start of a dwell it is 1440 x ``blocks``.

3.3 Superframe start and plan swap
----------------------------------

``sf_strobe`` starts a superframe when the sequencer is running. Let the
strobe be sampled high at rising edge t. The first symbol of the new
superframe (header symbol 0) is sampled on ``m_axis`` at edge t + 28, on H and
on V with the V delay at its centre (section 5). A superframe that is still
running is cut at that position, including any frame in progress.

Software loads a plan into the shadow plan bank and then sets ``PLAN_READY``.
``PLAN_READY`` is sampled once, at edge t, for the whole swap:

* If ``PLAN_READY`` is 1, the plan banks swap, ``PLAN_READY`` clears and the
  new superframe runs the new plan. The sequencer is running from then on.
* If it is 0 and the sequencer is running, the same plan runs again.
* If it is 0 and no plan has been started since reset, the strobe is ignored.

A ``PLAN_READY`` set after edge t takes effect at the following strobe.
The coefficient banks swap at every superframe start, the first included
(section 6.2). The superframe number ``sfn`` counts the superframes started
since reset, from 0. A plan whose entry 0 has ``blocks`` = 0 gives an
idle superframe with no header, whose first position still carries
``sf_start``. It counts in ``sfn``, swaps the coefficient banks and runs the
update sweep.

The strobe is expected where the plan ends. A strobe less than 512 cycles
after the previous one leaves the coefficient words and accumulators of every
beam unspecified. A frame that waits for the next dwell (rule 3 of section
4.1) waits until that dwell runs, so strobes that keep cutting the superframe
before it stall the input of that polarization. A strobe less than 64 cycles
after the start of a dwell leaves the coefficients of that dwell unspecified.

4 Framer
========

4.1 Frame start
---------------

Each polarization has its own framer, which fills the data positions of its
stream. Outside a frame or a dummy frame the framer is at a frame boundary.
At each data position e at a frame boundary, it inspects the beat presented at
edge e-1 and applies the first rule that matches.

1. ``tvalid`` is 1 and ``sof`` is 0: the beat is a leftover of unknown count
   (from an encoder that was in mid-frame at reset, for example). It is
   accepted and discarded, and position e is a fill symbol. Because
   ``tready`` comes from a flip-flop and a beat is taken only after it has
   been seen, such beats are taken one every three cycles.
2. ``tvalid`` and ``sof`` are 1, the beat's ``beam`` is the current dwell's
   beam and the frame's ``90 x (slots + 1)`` data positions fit in
   ``data_left``: the frame starts at e.
3. ``tvalid`` and ``sof`` are 1 and the beat's ``beam`` is the beam of the next
   dwell of the plan: the frame waits, and rule 5 fills position e.
4. ``tvalid`` and ``sof`` are 1 otherwise: the frame has expired.
   ``EXPIRED_COUNT`` of the polarization counts it, its ``90 x slots`` beats
   are discarded, and position e is a fill symbol.
5. No frame starts: if ``data_left`` is at least 3,330, a dummy frame starts at
   e; otherwise position e is a fill symbol. Note that an encoder gap of one
   cycle at a frame boundary therefore starts a dummy frame where it fits.

The encoder sends every frame whole. A frame whose length is known (an
expired frame, the rest of a frame cut by a superframe start, and the beats
that an underrun left unsent at the frame's end) is discarded by count. The
discard starts at the inspecting edge and ends when the last beat owed has
been accepted, and no rule is applied while it runs. ``tready`` is 0 at edge
e. From edge e+1 to the end of the discard, ``tready`` is 1 at every edge
outside idle positions, whether or not ``tvalid`` is 1 (an encoder gap only
lengthens the discard). A discard goes on through header and pilot
positions, pauses at idle positions and is not ended by a superframe start. A beat accepted at edge
e-1 (the last payload beat of a frame, or a discarded beat) makes position e
a fill symbol, so two frames back to back are one fill symbol apart.

The first dwell after the plan's last has no beam, so rule 3 never matches in
the last dwell. At idle positions no rule is applied and ``tready`` is 0.

4.2 Frame content
-----------------

A frame occupies ``90 x (slots + 1)`` consecutive data positions of its
dwell, skipping pilot positions. Its first 90 symbols are the PL header, and
payload symbol j (j = 0 to ``90 x slots - 1``) follows. The framer accepts
one beat for each payload position, with ``tready`` high in the cycle before
the position's edge. If ``tvalid`` is low there, the payload symbol is zero,
``UNDERRUN_COUNT`` counts it and the frame goes on. A dummy frame has the PL
header of PLS code 0 and 3,240 payload symbols of value (A, A), with A = 362.

Fill symbols and idle positions are zero. Frames never continue into the next
dwell. ``tready`` is 0 outside payload positions and discards.
Frames with ``slots`` = 0 are not allowed.

4.3 PL header
-------------

The PL header is 26 SOF bits, ``0x18D2E82`` sent from the most significant
bit, followed by the 64-bit PLS code. The 7-bit PLS code ``pls`` = b1..b7
(b1 the most significant) is encoded as follows:

1. The 32-bit word ``y = b1 G1 xor b2 G2 xor ... xor b6 G6`` with
   ``G1 = 0x55555555``, ``G2 = 0x33333333``, ``G3 = 0x0F0F0F0F``,
   ``G4 = 0x00FF00FF``, ``G5 = 0x0000FFFF`` and ``G6 = 0xFFFFFFFF``.
2. Taking the bits of ``y`` from bit 31 down, each bit ``y_i`` is followed by
   ``y_i xor b7``, giving 64 bits.
3. The 64 bits are XORed with ``0x719D83C953422DFA``, both taken from the most
   significant bit, and sent in that order.

Header bits are pi/2-BPSK modulated and not scrambled. Bit b of header symbol
i (i from 0) gives s = A (1 - 2b) and the symbol (s, s) for even i or (-s, s)
for odd i.

4.4 PL scrambling
-----------------

Payload and dummy payload symbols are scrambled with the DVB-S2 PL scrambling
sequence of the beam's code. Let the binary sequences x and y follow
``x(i+18) = x(i+7) xor x(i)`` and
``y(i+18) = y(i+10) xor y(i+7) xor y(i+5) xor y(i)``, with the frame's seed
as x(0) to x(17) (seed bit k is x(k)) and y(0) to y(17) all 1. With
``z(i) = x(i) xor y(i)`` and ``R(j) = 2 z(j + 131072) + z(j)``, payload symbol
j is multiplied by ``j^R(j)``: R = 0 leaves (I, Q), 1 gives (-Q, I), 2 gives
(-I, -Q) and 3 gives (Q, -I). The sequence restarts at payload symbol 0 of
every frame. The seed of code n is the x state after n steps from
x(0) = 1, x(1..17) = 0, which software computes.

The seed is the current beam's entry of the active plan bank for the
polarization (section 3.2). The seeds of a superframe's first dwell are
available from its first frame.

4.5 Superframe header and pilots
--------------------------------

Superframe header symbol i (0 to 719) is the pi/2-BPSK symbol of bit
``z0(i)``, where z0 is the z sequence of section 4.4 with seed
``0x00001`` (code 0). The header is the same on H and V.

Pilot symbol k (0 to 35) of every block is the QPSK symbol
``(A, A) j^P(k)`` with the rotation of section 4.4. On H, ``P = PH(k)``, the
first 36 values of R for code 0:

  0 1 1 1 1 3 1 3 1 3 1 3 1 3 3 3 1 3 1 2 2 2 2 0 0 0 1 3 3 3 2 3 3 3 0 2

On V, ``P = (PH(k) + 2) mod 4`` for k of 18 and above and ``PH(k)`` below, so
the two patterns are orthogonal over a block. Idle superframe positions carry
no pilots.

5 Alignment
===========

The H path is delayed by a fixed 11 cycles. The V path is delayed by
``9 + D + u / 1024`` cycles, where the integer part D is 0 to 4 and the
fraction u is 0 to 1023, through an integer delay line and a cubic Farrow
interpolator. With
the framer's output x(n) on V, and p = x(n-8-D), q = x(n-9-D), r = x(n-10-D)
and s = x(n-11-D), the alignment's V output at n is computed separately for I
and Q:

* ``K3 = -p + 3q - 3r + s``, ``K2 = 3p - 6q + 3r``,
  ``K1 = -2p - 3q + 6r - s``, ``K0 = 6q``
* ``h2 = ((K3 u) >>> 10) + K2``, ``h1 = ((h2 u) >>> 10) + K1``,
  ``h0 = ((h1 u) >>> 10) + K0``
* ``v = sat_12((h0 x 43691 + 131072) >>> 18)``

This interpolates the cubic through the four samples at u/1024 of the way
from q towards r. At u = 0 the output is exactly q, so the V path then
matches the H path at D = 2. The H output is x(n-11) extended to 12 bits. The
marks of an output symbol are those of q on V, and of x(n-11) on H.

The delay is set by a PI loop. A write to ``TIMING_ERROR`` with the signed
16-bit error e (in 1/1024 symbol, positive when V must be delayed more) runs
one update on the loop's integrator I (signed 16 bits) and the delay word
``dw = 1024 D + u``:

* ``I' = sat_16(I + (e >>> KI))``
* ``dw' = clamp(2048 + I' + (e >>> KP), 0, 5119)``

A write to ``V_DELAY`` sets ``dw`` to the value written (clamped to 0 to 5119)
and I to ``dw - 2048``. After reset, I = 0 and dw = 2048.

A new dw is taken in a cycle m only while no symbol with ``sf_start`` or
``dwell_start`` is in the V delay line, from the alignment input x(m) to the
q of the output at m, x(m-9-D), and the V output uses it from cycle m + 9.
Otherwise it waits until the line is clear. A step of D therefore
never skips or repeats a marked symbol. ``V_DELAY`` reads the applied value.

6 Prefilter and coefficients
============================

6.1 Filter
----------

With the aligned symbols ``xH(n)`` and ``xV(n)`` (12 bits, complex), the
outputs are

``yP(n) = sat_12((sum over t and Q of cPQ[t] xQ(n-t) + 32) >>> 6)``

for P and Q in {H, V} and t = 0 to TAPS-1, where each product is complex and
the coefficients are complex 8-bit values in units of 1/64, saturated for I
and Q separately. The product ``c[t] xQ(n-t)`` uses the coefficients of the
dwell that owns the symbol ``xQ(n-t)``, so each symbol meets exactly its own
dwell's coefficients, on both paths and at every V delay. A symbol at an idle
position meets zero coefficients, as do all symbols before the first plan.

The symbol accepted at edge k on ``s_axis_h`` leaves as tap 0 of
``m_axis_h`` and is sampled there at edge k + 22. The same holds on V with
D = 2 and u = 0. This latency is fixed: it does not depend on frames, pilots,
stalls or resets of other domains.

6.2 Coefficient words and banks
-------------------------------

Each beam has one 256-bit coefficient word. Coefficient ``cPQ[t]`` with
P, Q = 0 for H and 1 for V has the index ``i = (2P + Q) TAPS + t`` and
occupies bits ``[16i+7 : 16i]`` (I) and ``[16i+15 : 16i+8]`` (Q). Unused bits
are ignored.

The coefficient banks hold an active and a shadow word for each of the 64
beams. The active bank feeds the prefilter and is never written while it is
active. At each superframe start while the sequencer runs, the banks swap,
every beam's load flag clears and an update sweep runs (section 7.3).
Software writes shadow words through the coefficient window; each commit sets
the beam's load flag.

After ``rst_sym_n`` both banks, the accumulators and the pilot log are
cleared to zero by an initialization sweep of 256 cycles. Ring accesses to
the coefficient, accumulator and pilot log windows wait until that sweep has
ended, so a commit made during it is kept.

6.3 Shadow bank ordering
------------------------

The swap is the cycle after the strobe is sampled. The first dwell's word is
read from the new active bank after the swap. A shadow write (a coefficient
commit or a sweep write) or a shadow plan write that falls between the strobe
sample and the first dwell's prefetch is held and done after that prefetch,
into the new shadow bank. A write before the strobe sample lands in the bank
that becomes active, so it is used from the first symbol of the new
superframe. The same ordering holds for plan writes and the plan swap.

7 Adaptation
============

7.1 Reports
-----------

A report is one 64-bit word.

======= ========= ===========================================================
Bits    Name      Description
======= ========= ===========================================================
15:0    err_i     Error I, reference minus measured
31:16   err_q     Error Q
37:32   offset    Pilot symbol k within its block, 0 to 35
38      pol       Output polarization of the measurement, 0 = H, 1 = V
44:39   beam      Beam of the terminal
52:45   index     Pilot log index of the report's epoch
60:53   tag       Pilot log tag of the report's epoch
63:61   reserved  Ignored
======= ========= ===========================================================

7.2 Pilot log and matching
--------------------------

The pilot log has 256 entries. At the start of superframe ``sfn`` with
``sfn mod 2^LOG_SHIFT = 0``, the sequencer writes entry
``index = (sfn >> LOG_SHIFT) mod 256`` with bit 31 set (valid) and
``tag = ((sfn >> LOG_SHIFT) >> 8) mod 256`` in bits [30:23]. The other bits
are 0. A report is accepted when its entry is valid, its tag equals the
entry's tag and its offset is at most 35. Any other report is dropped and
counted in ``UNMATCHED_COUNT``.

The oldest report accepted is therefore 255 epochs of 2^LOG_SHIFT
superframes old. With LOG_SHIFT = 2 and 612,540-symbol superframes this is
694 ms, more than the 0.6 s round trip.

7.3 Correlation, accumulators and the sweep
-------------------------------------------

Each beam has an accumulator word for each output P, with 16-bit signed I and
Q parts ``aPQ[t]`` at index ``m = Q TAPS + t``, bits ``[32m+15 : 32m]`` (I)
and ``[32m+31 : 32m+16]`` (Q). An accepted report with error e for output P
at pilot k adds, for each input Q and each tap t with ``k >= t``,

``aPQ[t] = sat_16(aPQ[t] + rot(e (1 - j), P_Q(k - t)))``

for I and Q separately, where ``e (1 - j)`` is ``(ei + eq, eq - ei)``,
``P_Q`` is the pilot pattern of input Q (section 4.5), and ``rot(v, P)``
multiplies v by ``(-j)^P``: P = 0 gives (a, b), 1 gives (b, -a), 2 gives
(-a, -b), 3 gives (-b, a).

After each swap the update sweep visits beams 0 to 63. For each coefficient c
and its accumulator a, with ``MU`` from the ``ADAPT`` register:

* ``c' = sat_8(c + (a >>> MU))``
* ``a' = a - ((c' - c) << MU)``

so only the part applied to the coefficient leaves the accumulator and the
rest carries to the next superframe. The sweep writes ``c'`` into the shadow
word and ``a'`` into the accumulator. For a beam whose load flag is set, the
shadow word is kept and the accumulator is cleared to zero. The sweep ends
within 512 cycles of the strobe. Reports wait while it runs.

The sweep samples ``MU`` and ``FREEZE`` once, in the cycle in which it starts,
four ``clk_sym`` cycles after the swap. A register write that lands before
that cycle is used by this sweep. One that lands in that cycle or later is
used by the next sweep, and a write during the sweep changes nothing in it.
A sweep that sampled ``FREEZE`` = 1 writes every beam's shadow word with its
active word unchanged (``c' = c``) and clears every beam's accumulators
(``a' = 0``). A beam whose load flag is set keeps its shadow word, as in any
sweep. Reports are matched and accumulated between sweeps as usual, and
``ACCUM`` reads them.

Because the sweep writes the bank that becomes active at the next swap, the
words that the prefilter uses stop changing one superframe after the
superframe whose sweep first sampled ``FREEZE`` = 1. The next superframe
still runs on the words that the previous sweep wrote. After ``FREEZE`` is
cleared, the first sweep that samples 0 applies the reports of one
superframe, accumulated from zero since the last frozen sweep. A frozen
sweep clears the accumulators rather than keeping them, because reports
taken during a recalibration would otherwise drive them to the 16-bit limit,
and the first sweep after the freeze would then step every tap by up to 127
at ``MU`` = 8. Software cannot clear the accumulators itself, since
``ACCUM`` is read-only. The initialization sweep clears both banks and all
accumulators whatever ``FREEZE`` holds.

Version 1 of the block (``ID[15:8]`` = 1) has no ``FREEZE`` field. There,
``ADAPT[7]`` reads 0 and a write to it has no effect.

7.4 Report flow
---------------

``rpt_ready`` is 1 when the report FIFO (128 entries in the macro and 8 in
the crossing) has room, both the ``clk_rpt`` and ``clk_sym`` sides are out of
reset and the initialization sweep has ended. It is 0 while either
synchronized reset of the report side is active, so no report is accepted at
an edge at which the FIFO is reset. While reports wait in the macro and
``rpt_valid`` stays high, one report is taken every two ``clk_rpt`` cycles.
Reports are processed in order. Those that wait in the macro reach the engine
at least one every two ``clk_rpt`` cycles, so a backlog left by a sweep
drains only while reports arrive more slowly than that. A report that finds
none waiting and no sweep running reaches the accumulators within 16
``clk_sym`` cycles of its acceptance.

8 Register ring
===============

8.1 Packets
-----------

A packet is three words: a header with ``sop``, an address and data.

======= ========= ===========================================================
Bits    Name      Description
======= ========= ===========================================================
15:0    tag       Chosen by the master, returned unchanged
23:16   hops      Nodes still to pass; 0 addresses the receiving node
27:24   status    0 = done, 1 = refused (node's symbol domain in reset),
                  2 = no such address
31:28   cmd       1 = read, 2 = write, 9 = read response, 10 = write response
======= ========= ===========================================================

The node takes one packet at a time. A request with ``hops`` = 0 is executed
and answered downstream by a response with ``cmd`` + 8, the same tag and
address, ``hops`` = 0 and the read data (or the written data). A request with
another ``hops`` is forwarded with ``hops`` - 1. Responses and unknown
commands are forwarded unchanged. A word with ``sop`` starts a new packet and
drops an incomplete one, and a word without ``sop`` outside a packet is
dropped. A read response carries the data only with status 0 and zero
otherwise. A write response returns the written data.

``ring_in_ready`` is 0 while the node holds a packet and during
``rst_ring_n``. ``ring_out_valid`` stays 1 with the same word until
``ring_out_ready`` takes it.

8.2 Register map
----------------

Addresses are 32-bit word addresses. Registers and windows in the
``clk_sym`` domain are reached through a crossing, so one access takes a few
``clk_ring`` cycles. An address outside the map is answered with status 2 and
no effect. All register fields reset with ``rst_sym_n``.

======= ============== ==== ==================================================
Address Name           Type Fields
======= ============== ==== ==================================================
0x0000  ID             RO   [31:16] 0x4752, [15:8] 2 (version), [7:0] TAPS
0x0001  CONTROL        RW   [0] PLAN_READY: a write of 1 sets it, a write of
                            0 clears it; cleared at the plan swap
0x0002  STATUS         RO   [0] running, [1] active plan bank (reset 0),
                            [2] active coefficient bank (reset 0),
                            [3] initialization sweep busy, [4] update sweep
                            busy
0x0003  ADAPT          RW   [3:0] MU (reset 8), [6:4] LOG_SHIFT (reset 2),
                            [7] FREEZE (reset 0)
0x0004  PI_GAIN        RW   [3:0] KP (reset 4), [7:4] KI (reset 8)
0x0005  TIMING_ERROR   WO   [15:0] e; each write runs one PI update;
                            reads 0
0x0006  V_DELAY        RW   [12:0] dw, applied value (reset 2048)
0x0008  UNMATCHED_COUNT RW  [15:0] dropped reports, saturating; a write
                            clears it
0x0009  EXPIRED_COUNT  RW   [15:0] H, [31:16] V expired frames, saturating;
                            a write clears both
0x000A  UNDERRUN_COUNT RW   [15:0] H, [31:16] V missing payload beats,
                            saturating; a write clears both
0x000C  SF_COUNT       RO   [23:0] sfn of the running superframe (reset 0)
0x0100  PLAN_SHADOW    RW   256 words: entry (address - 0x100) of the shadow
                            plan bank
0x0400  COEF_SHADOW    RW   512 words: bits [8:3] beam, [2:0] word w of the
                            beam's shadow word (bits [32w+31 : 32w]).
                            Writes of w = 0 to 6 fill a staging word; a write
                            of w = 7 commits all eight words to the shadow
                            bank and sets the beam's load flag. Reads return
                            the shadow bank.
0x0600  COEF_ACTIVE    RO   512 words, the active bank, arranged as above
0x0800  ACCUM          RO   1024 words: [9] output P, [8:3] beam, [2:0] word
0x0C00  PILOT_LOG      RO   256 words, the pilot log
======= ============== ==== ==================================================

Undefined register bits read 0. Unused bits of coefficient and accumulator
words read back unspecified.

The coefficient staging word is shared by all beams, resets to zero and keeps
its content after a commit, which goes to the beam of the word-7 address.
Writes to read-only registers and windows are ignored and answered with
status 0. A counter write in the cycle of a counted event clears the counter,
and the event is not counted. A write to ``CONTROL`` in the cycle in which the
swap clears ``PLAN_READY`` wins, so a setting made just after the strobe sample
is kept for the next strobe. Addresses 0x0007, 0x000B, 0x000D to 0x00FF,
0x0200 to 0x03FF, 0x0D00 to 0x0FFF and every address with bits [31:12] set
are outside the map.

Where two requests meet on one memory, the order is fixed: the sequencer's
plan reads, its coefficient prefetch and the pilot log writes come first, the
update and initialization sweeps next, then report processing, then ring
accesses. A ring access waits for its turn and is never lost. Ring and
sweep writes to one shadow coefficient word meet as section 6.2 and 7.3
state: a commit sets the flag and the sweep keeps the word.

9 Resets
========

Each reset pin is synchronized into every domain that it reaches. Logic
resets synchronously. No port accepts a transfer while the logic behind it is
in reset.

============ ======== ========================================================
Reset        Minimum  Effect
============ ======== ========================================================
rst_sym_n    35 ns    The whole ``clk_sym`` domain: sequencer stopped,
                      registers at their reset values, coefficients zero,
                      ``s_axis_*_tready`` and ``m_axis_*_tvalid`` low. Both
                      crossings are cleared on both sides: reports in the
                      FIFO are lost and ``rpt_ready`` is 0. The ring node
                      keeps forwarding other nodes' packets and answers each
                      of its own requests with status 1, whatever its
                      address. A request that meets the start of the reset
                      is answered with its usual status if it completed and
                      1 otherwise, and a write answered 1 may already have
                      reached a plan bank. The plan banks are not cleared by
                      any reset, and bank 0 is active after ``rst_sym_n``.
                      After the reset the initialization sweep runs.
rst_rpt_n    16 ns    The ``clk_rpt`` domain and the report crossing on both
                      sides: reports in the FIFO are lost, ``rpt_ready`` is
                      0. Symbols and registers are unaffected.
rst_ring_n   40 ns    The ring node and the register crossing on both sides:
                      ``ring_in_ready`` and ``ring_out_valid`` are 0 and a
                      packet held by the node is lost. A register access that
                      reached the ``clk_sym`` side completes there. Symbols
                      and reports are unaffected.
============ ======== ========================================================

Each minimum covers three periods of the slowest clock that the reset reaches
and one period of its own clock for the clock gates' latches. After the
synchronized reset ends, a port accepts in the next cycle in which the rules
above allow it.
