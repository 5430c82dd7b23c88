.. ============================================================================
.. design_review.rst   Faults found in the plan and their cover
.. ============================================================================

==========================
Grapnel-MOD design review
==========================

1 Scope
=======

The implementation plan was checked against the requirements before design
work, by working concrete cases through it: ordinary operation, limits and
mode changes, and budgets. Each fault below has a failing case, a severity,
the fix that went into the plan and the interface specification, and the
testbench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

2 Findings
==========

The findings of the first check are listed in the following table.

==== ======================================= ======== ============================================== ==========================
No.  Failing case                            Severity Fix                                            Cover
==== ======================================= ======== ============================================== ==========================
R1   The prefetch of the next superframe's   high     The first dwell's word is read after the       bench ``adapt`` (ring and
     first word reads the shadow bank while           swap, and shadow writes are held from the      sweep writes just before
     an adaptation or ring write to the same          strobe sample until that read is done. The     the strobe and inside the
     word lands, so the first dwell runs with         prefetch has priority on every bank port.      swap window), ``plan``
     a word that later dwells do not use.
R2   A beam updated in one superframe and    high     After each swap a sweep writes every shadow    bench ``adapt`` (reports
     not in the next falls back two                   word as the active word plus its update, so    in alternate superframes,
     superframes at the following swap.               the shadow bank is a whole copy. A ring        ring-loaded word)
                                                      commit sets a load flag, and the sweep keeps
                                                      the flagged word.
R3   Both framers write the one-port pilot   high     The sequencer is the only writer. One entry    bench ``adapt`` (stale,
     log in the same cycle, and 256 entries           covers 2^LOG_SHIFT superframes and carries a   future and unmatched
     cover 0.2 ms against a 0.6 s round               tag, so 256 entries cover 694 ms at            reports)
     trip, so reports update the wrong                LOG_SHIFT = 2. Unmatched reports are dropped
     beam.                                            and counted.
R4   At V integer delay 4 two old-dwell V    medium   Marks travel with each path, and each tap      bench ``align`` (boundary
     symbols meet the new coefficients (at            loads its coefficients when the marked         at D = 0, 2, 4)
     delay 0 the reverse).                            symbol reaches it, separately for H and V
                                                      inputs.
R5   A skid register takes the first beat    medium   No skid register. At a frame boundary          latency figure in every
     of a frame before its header is sent,            ``tready`` is low, the PLS code is read from   bench run that prints it,
     so its latency grows by up to 57 cycles.         the presented beat, and the beat is taken      ``frames`` (back-to-back
                                                      after the header.                              frames)
R6   A reset of one domain alone clears one  high     Each crossing is reset as a whole on both      bench ``reset_sym``,
     side of a crossing, so stale reports             sides. ``rpt_ready`` and the ring node wait    ``reset_rpt``,
     are read twice or a returning toggle             until both sides are out of reset. Each        ``reset_ring`` (every
     looks like a new write.                          reset's minimum length covers three periods    cycle of a transfer)
                                                      of the slowest clock that it reaches.
R7   A synchronous reset cannot pass a       high     Each domain's reset is ORed into the enable    four-state simulation
     closed clock gate, so pointers and the           of every gate whose bank has a reset.          after reset (passes)
     PI state keep their power-up X.
R8   A strobe before a plan is loaded steps  high     An initialization sweep clears the             bench ``plan`` (strobe
     random entries, and the accumulators             accumulators, the pilot log and both           before plan-ready, empty
     start random.                                    coefficient banks. The sequencer stays idle    plan, zero entry)
                                                      with zero coefficients until a plan is
                                                      ready, and a zero entry ends the plan.
R9   The clock tree from the south-west      high     A two-buffer LVT trunk with a double-spacing   clock report after the
     corner misses the 350 ps insertion               rule runs from the pin to the sinks'           tree, first tree 433 ps,
     limit at the far plan banks.                     centroid, its first buffer beside the pin,     final in ``runs/cts.rst``
                                                      and clock nets route on M5 to M7.
R10  Gated branches below a fixed trunk are  high     Every clock gate is cloned down to 12          clock report after the
     not balanced, so skew exceeds 80 ps.             registers within 16 um, so all gates drive     tree, first tree 155 ps,
                                                      their registers directly at one level.         final in ``runs/cts.rst``
R11  The register budget leaves out flop,    medium   About 800 ps of logic a stage at SS. The       placed timing at SS with
     setup and clock derate, and a Farrow             Farrow steps take a multiply and an add        scan flops, run P3
     step does not fit one cycle.                     stage each.                                    (+38.5 ps)
R12  The size estimate leaves out the        medium   The estimate counts the prefilter in full,     synthesis counts for each
     prefilter's fixed part and the hold              and the core is sized with hold buffers,       TAPS, run S1
     buffers at the macro inputs.                     scan and the tree.
==== ======================================= ======== ============================================== ==========================

3 Second check
==============

A second check of the plan found the cases in the following table. Each held
for the plan as it was and is fixed in the interface specification.

==== ======================================= ======== ============================================== ==========================
No.  Failing case                            Severity Fix                                            Cover
==== ======================================= ======== ============================================== ==========================
S1   Coefficients have no defined start,     high     Both banks clear to zero after reset.          bench ``adapt``
     and a sweep replaces a word that                 Software commits shadow words through the
     software loaded during the superframe.           ring, each commit sets a load flag, the
                                                      sweep keeps flagged words and clears their
                                                      accumulators, and the swap clears the flags.
S2   The ring has no ready, so packets       high     ``ring_in_ready`` and ``ring_out_ready``       bench ``ring``,
     passing through a slice whose symbol             added. During a symbol-domain reset the node   ``reset_sym``
     domain is in reset are lost.                     forwards other packets and refuses its own
                                                      with status 1.
S3   ``PLAN_READY`` set just before the      medium   ``PLAN_READY`` is sampled once, at the         bench ``plan``
     strobe gives the first dwell another             strobe, for both the swap and the first
     beam's coefficients.                             prefetch, which follows the swap.
S4   A step of the V integer delay skips a   medium   A new delay is applied only while no marked    bench ``align``
     marked symbol, so V keeps the old beam's         symbol is in the V delay line.
     coefficients for a dwell.
S5   A frame that does not fit the rest of   medium   The framer gets the data positions left in     bench ``frames``
     its dwell is sent to the wrong beam.             the dwell and the frame's beam in ``tuser``.
                                                      A frame starts only in its beam's dwell and
                                                      if it fits, waits for the next dwell of its
                                                      beam, and is otherwise dropped and counted.
S6   Clearing the accumulator at each sweep  medium   The sweep subtracts only the part applied to   bench ``adapt`` (small
     loses every update below one                     the coefficient, and the remainder carries     steady error)
     coefficient step.                                over. Accumulators saturate.
==== ======================================= ======== ============================================== ==========================

4 Known limits of the cover
===========================

4.1 Four-state simulation
-------------------------

The four-state simulation does not see a reset taken out of a clock gate's
enable alone. In the first cycles after power-up the gate's enable is
unknown, and the simulator then clocks the register, so the reset still
reaches it. The check is shown to fail on a register whose reset value is
missing, not on a gate whose enable lacks the reset. A gate whose enable
lacks the reset is found by reading the enables, all of which include the
reset where the bank has one.

4.2 Surviving mutants
---------------------

The sign-off mutant check leaves three survivors on the RTL. None of them can
change a port or a register read, so no bench case can catch them. They are
listed in the following table with the condition that hides each.

==== ====================================== ==================================================
No.  Mutation                               Condition that hides it
==== ====================================== ==================================================
6    ``prefilter.v``, ``h_marks[0]`` stuck  ``sf_start`` without ``dwell_start`` marks only an
     at 0 in ``h_boundary``                 idle symbol, which enters the taps as zero
29   ``framer.v`` in the H framer,          A discard never has zero beats owed while a beat
     ``stray`` stuck at 0                   is open
103  ``update_sweep.v``, ``coef_beam !=     The extra read after beam 63 fills a read register
     63`` stuck at 1 in ``read_next``       that every client loads again before use
==== ====================================== ==================================================

Mutant 6. The H-input coefficient registers of a tap load when a symbol marked
``sf_start`` or ``dwell_start`` enters the tap. The two marks differ only on
the first position of a superframe whose plan is empty, and that position is
idle. Every position after it is idle up to the next superframe start, and
idle symbols enter the tap line as zero. The next start is either idle again
or carries ``dwell_start``, which reloads every tap before a nonzero H symbol
reaches it. A word loaded on ``sf_start`` alone is therefore only ever
multiplied by zero.

Mutant 29. ``stray`` flags a beat without ``sof`` that is open during a
discard once nothing is owed, and sets one beat owed. A discard starts with at
least one beat owed (a leftover or the rest of a frame) or with
``90 x slots`` beats (an expired frame), and it goes on only while beats are
owed. The count reaches zero only in the cycle after the last owed beat was
accepted, and in that cycle ``ready_last`` is 1 and no beat is open. A discard
with nothing owed needs an expired frame with ``slots`` = 0, which section 4.2
of the specification does not allow. Even then ``stray`` rises only if the
next position is idle and the encoder replaces the held ``sof`` beat without a
handshake, which AXI4-Stream does not allow.

Mutant 103. ``read_next`` starts the accumulator read of the next beam in the
compute cycle of the sweep. With the compare stuck, the compute cycle of beam
63 also reads beam 0, because ``coef_beam + 1`` wraps. The read lands in the
accumulator read registers after beam 63 has been written, while
``sweep_busy`` still holds off the report engine and the ring. Every client
reads the macro again before it uses those registers (the sweep through
``read_first``, the engine in the accumulator phase of its slot and the ring
through its own granted read). The extra read changes only the macro pins and
a register value that nothing reads.

4.3 Discard ready
-----------------

A stricter bench check, which also compares ``s_axis_*_tready`` at edges of a
discard where ``tvalid`` is 0, failed the ``reset_rpt`` run at cycle 15838.
Runs with other bench seeds (``+verilator+seed+N``) also showed ``tready``
held at 0 for a cycle while the last owed beat was presented after a
one-cycle encoder gap, against section 4.1 of the specification.

====== ============= ======
Seed   Run           Cycle
====== ============= ======
2      ``frames``    13331
3      ``frames``    27683
8      ``reset_all`` 13408
====== ============= ======

The framer counted a beat in flight as taken whenever ``tready`` was 1, so a
gap on the last owed beat ended the count a cycle early. The beat in flight
is now qualified by the pin's ``tvalid``. With that change the strict check is
part of the bench, and all ten runs pass at seeds 1 to 9 (90 runs). The run
``frames`` at seed 2 is one of the bench's sign-off runs, so the case is
reached on every sign-off.

5 Release 1.1 ECO
=================

The plan of the release 1.1 change, the ``FREEZE`` field as a functional ECO
on the routed release 1.0.1 database, was checked in the same way before
the work. The cases found are given in the following table, with the fix
that went into the plan and the specification and the run that covers each.

==== ======================================= ======== ============================================== ==========================
No.  Failing case                            Severity Fix                                            Cover
==== ======================================= ======== ============================================== ==========================
R13  The sweep samples ``MU`` four cycles    medium   ``FREEZE`` is sampled with ``MU`` in the       bench ``freeze`` (writes
     after the swap, so a ``FREEZE`` write            cycle in which the sweep starts, and the       that land in the swap
     in between is taken by this sweep, and           specification states the superframe from       cycle, the sample cycle
     the words of the next superframe still           which the words stop and resume changing.      and one cycle after,
     come from the sweep before it.                                                                  over three superframes)
R14  Accumulators kept while frozen          high     A frozen sweep clears every accumulator        bench ``freeze`` (biased
     saturate at 32,767, and at ``MU`` = 8            (a' = 0) and keeps every word (c' = c).        reports while frozen,
     the first sweep after the freeze steps                                                          then one superframe from
     every tap by 127.                                                                               zero after the clear)
R15  The only gated sweep state reloads at   medium   The sampled copy loads with the enable of      bench ``freeze`` (write
     every beam read, so a copy there                 the sampled ``MU`` on the ungated clock, and   inside a sweep), clock
     freezes part of a sweep, and a new               the ECO adds no clock gate.                    report and ``frozen``
     gate would be an unbalanced branch.                                                             clock tree
R16  A patch of register cones leaves the    high     The patch holds every compare point whose      ``equiv`` of the ECO
     macro inputs out, so the accumulators            function differs, macro inputs and outputs     netlist, and
     keep their old write data.                       included, and its script fails when one is     ``make eco-patch-bad``
                                                      left out.
R17  Resized start cells are re-legalized    medium   Start cells are ``dont_touch`` and locked      ``frozen`` placement,
     and move, and rerouting only the                 through the round. New cells keep the          ``nets_rerouted`` in the
     changed nets stops with DRT-1231.                release padding, every net within a micron     ECO record
                                                      of one is rerouted, and the retry is kept.
==== ======================================= ======== ============================================== ==========================

Two smaller points were also noted. The two new flops go into different
chains of 403 flops, so the longest chain stays at 404, and the ring read
data register, the worst setup endpoint of run F3, takes the read-back
cones of ``ID`` and ``ADAPT``. Both are covered by the ECO record.

In the form that was built, the frozen sweep clears the accumulators by
loading the sweep's load-flag register, so no macro input changes its
function and the patch reaches registers only. The failing case of R16 is
therefore covered by the script's check on the ring read data, not by a
macro input.

6 Release 2.0 derivative
========================

The plan of the compact derivative ``grapnel_mod_c``, release 1.1's function
in an outline at 65% starting utilization with spare cells and decap in its
base layers, was checked in the same way before the work. The cases found
are given in the following table, with the fix that went into the plan and
the run that covers each. The runs are those of the derivative's record.

==== ======================================= ======== ============================================== ==========================
No.  Failing case                            Severity Fix                                            Cover
==== ======================================= ======== ============================================== ==========================
R18  Rounded to 4 modulo 8 rows, 460 rows    high     The outline is rounded first and the die       floorplan check on the
     give a die of 24,499 um2, above a                limit (at most 24,500 um2) set from the        derivative (outline,
     limit set just over the unrounded                460-row result. Spares and decap get lines     utilization with
     estimate; 452 rows give 23,677 um2 but           in the area table, and decap stops at 64.5%    allowances, placed
     about 66% placed with spares, above              placed utilization.                            utilization with decap),
     the floorplan check's 65% ceiling. The                                                          sign-off ``die_area_um2``
     area table had no line for spares or
     decap.
R19  Decap placed by drop goes to the        high     Decap to a per-region budget of at most half   free sites by region
     narrow gap between the report FIFO's             the free sites, none within 22 um of a         before the post-route
     and the pilot log's halos, where 115             macro's pin side or in gaps under 30 um        round, decap count equal
     macro inputs need hold cells. Decap              between macros, placed FIRM and counted in     before and after it, and
     cells are spacers, so the floorplan              the floorplan check; ECO scripts remove        ``make compact-decap-bad``
     check skips them, the ECO round's lock           only ``FILLER`` cells; the total is derived
     pushes hold buffers away, and                    from the swap cycle's charge as an estimate.
     ``remove_fillers`` deletes every
     unlocked decap.
R20  A spare flop with its clock tied must   high     Each cluster carries a clock gate with its     spare table of each
     join an existing gate clone's net, but           test enable tied; the pool is sized for        cluster and of the spares
     clones reach 16 um and the spare grid            fixes of tens of gates, and a change the       within reach of each
     is 20 um, and metal cannot add a clone           size of release 1.1 stays all-layer.           unit, clock report with
     or buffer; release 1.1's 128 selects                                                            the spare gates' pins
     would not fit any spread pool either.                                                           unconnected,
                                                                                                     ``make compact-spares-bad``
R21  The tree script is in the tree stage's  medium   Every release stage's inputs stay byte for     content stamps of the
     content stamp, so renaming the macro             byte; spares, decap and the renaming are       release stages at the 2.0
     clock buffers there rebuilds release             derivative-only stages.                        commit against 87a84c4
     1.0.1 from the tree onward with a
     changed script.
R22  CI's five jobs take all 15 cores and    medium   CI's flow slot moves to the derivative, and    timed CI on a clean clone
     the flow slot sets its 13 minutes; a             no function group is added, since the          (1,903 s, in the
     second synthesis and placement for the           derivative has release 1.1's sources.          derivative's record)
     derivative takes CI to about 25
     minutes.
==== ======================================= ======== ============================================== ==========================
