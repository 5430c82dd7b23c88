.. ============================================================================
.. respin.rst   Release 2.1: mended RTL in a 1.5 : 1 die
.. ============================================================================

========================================
Release 2.1: mended RTL in a 1.5 : 1 die
========================================

Release 2.1 is the compact derivative ``grapnel_mod_c`` laid out again from
its RTL, with two faults of release 2.0 mended and the die brought to the
specification's aspect of 1.5 : 1. The sources now hold release 1.1's ECO
(the patches in ``eco/`` were applied to ``rtl/``, ``model/``, ``tb/`` and
``design.json``), so the derivative synthesizes ``rtl/`` with the release
script. The runs of this record are L1, a layout of the first form of the
framer's mend that the new bench test rejected, and L2, the development run
of release 2.1. Both ran in ``build/compact`` at 4 threads, detailed
routing and the post-route round at 8.

1 Faults and mends
==================

Two faults of release 2.0 were mended in the RTL, and a test of the
project's testbench covers each. Each test fails on the RTL before the mend
(commit d35b918) and passes after it.

============================== ================================================== ==================================================
Fault                          Cause                                              Mend
============================== ================================================== ==================================================
Owed beats start a dummy frame At a frame boundary with beats owed by an           The discard starts at every inspecting edge with
                               underrun or a cut frame, the framer started the    beats owed, unless the beat presented at the edge
                               discard only through a presented beat. With        before was taken there, and no dummy frame starts
                               ``tvalid`` at 0, rule 5 started a dummy frame of   while beats are owed.
                               3,330 positions and the owed beats waited for it.
Ready at the first reset edge  ``s_axis_*_tready``, ``rpt_ready`` and             Each ready output is gated with its domain's
                               ``ring_in_ready`` were flops with a synchronous    synchronized reset (for the report port, the OR of
                               reset, still 1 at the edge at which the logic      the report side's own and ``rst_sym_n``'s).
                               behind the port first saw the synchronized reset.
============================== ================================================== ==================================================

The first form of the framer's mend (commit 4ad03bf) started the discard
whenever beats were owed at a boundary. When the last payload beat of a
frame with an underrun inside it is taken at the frame's last edge, the
next position is a fill symbol, since no beat is presented to inspect
there, and the discard starts one position later. The first form started
it at the fill position, so ``tready`` was 1 at the inspecting edge, where
the specification requires 0. The bench test of that case
(``owed_after_payload``) caught it on L1's RTL::

    ERROR 3298.048 ns cycle 2966: underrun inside the frame, last payload beat taken at e - 2, s_axis_h: tready 1 at edge 2966, where the discard of 10 owed beats starts

The mend now leaves out a boundary at which the beat of the edge before was
taken, as the framer already did for a presented beat.

2 Die
=====

The floorplan had put the same 2.160 um margin on every side of the 1.5 : 1
core, so the die of release 2.0 was 190.620 x 128.520 um (1.483 : 1), and
the floorplan check measured only the core. The north margin is now a third
of the others (``NORTH_MARGIN`` = 0.720 um), which keeps the rows and the
stock tracks in phase with the die origin and gives a die of 190.620 x
127.080 um, 1.500 : 1 and 24,224 um2 (section 10.1 of the plan). The
floorplan check tests core and die to 0.001, and its failing case, the die
of release 2.0 made by ``tests/cases/release_die.tcl``, is rejected::

    FAIL aspect         width to height 1.5000 for the core, 1.4832 for the die of 190.620 x 128.520 um, target 1.5000

3 Run L1
========

L1 laid out the first form of the mend in the new die, from synthesis
(47,516 cells) to the final stage in 1 h 28 min. Global placement took
610 s, detailed routing 2,439 s and ended with 0 violations after 18
iterations (6 ``Rect Only`` markers on M5 from the 3rd to the 17th), and
the post-route round took 1,199 s without the DRT-1231 retry. The narrower
north margin cost nothing that the checks see: on L1's final database
``signoff run --only drc,lvs,routing,antenna,grid`` passed ``drc`` (52 of
260 windows), ``lvs``, ``routing`` and ``grid``, with ``antenna`` not
applicable. L1 was not signed off, because its RTL fails the bench test
above, and its figures are not carried further.

4 Run L2
========

L2 laid out the mended RTL of commit b58dbc5 (47,555 synthesized cells) in
the new die, with the derivative's flow unchanged, in 1 h 37 min to the
final stage while a bench build and the sign-off checks of L1 shared the
machine. The stage figures are given in the following table against
release 2.0's development run K1 (section 1, 2 and 5 of the derivative's
record). Slacks are setup at SS in ``func`` from the flow's own reports.

============================== ================== =====================
Figure                         K1                 L2
============================== ================== =====================
Die                            190.620 x 128.520  190.620 x 127.080
Global placement               1,092 s            786 s
WNS after detailed placement   +34.0 ps           +29.2 ps
Global route overflow          0                  0
Decap cells, estimate          1,135, 3.5 pF      943, 2.8 pF
Detailed routing               4,291 s            2,466 s, 7 iterations
Post-route round, SS setup     +25.7 ps           +1.3 ps
Post-route round, FF hold      +6.0 ps            +0.0 ps
Post-route round               2,277 s, retry     1,519 s, no retry
============================== ================== =====================

The post-route round reported its worst setup endpoints at the coefficient
banks' write data::

    u_coefficient_banks.u_coef_bank1.u_macro/wd_in[121] (fakeram7_64x256) 1288.16 1286.84    1.32 (MET)
    u_coefficient_banks.u_coef_bank1.u_macro/wd_in[122] (fakeram7_64x256) 1288.16 1272.13   16.03 (MET)

5 Sign-off of L2
================

``make compact-signoff SIGNOFF_FLAGS=--record`` wrote and checked the views
(every model pair of the five at most 0.01 ps optimistic, the LEF check
passed, and both failing cases of the model check rejected), ran the
project's scripts and then the sign-off command with
``signoff/grapnel_mod_c.toml``; the command started at 17:07 and ran for
more than 1 h 55 min. The project's scripts
on the final database passed: the shift simulation (``SCAN PASS 16 chains,
2635 bits compared in 532 cycles``, with the 47 spare flops left out), the
clock report (``PASS insertion clk_sym 305.9 ps``, ``PASS skew clk_sym 60.8
ps``), the floorplan and scan check (every line PASS, ``PASS aspect width
to height 1.5000 for the core, 1.5000 for the die of 190.620 x 127.080
um``, ``PASS decap 943 decap cells, 0 not fixed``), the SLVT ban on the
synthesized and final netlists and all 12 checkpoints, the four-state run,
and the failing cases of the spare and decap checks. When this record was
written the sign-off command had ended every check but ``faults`` and
``record``: all passed but ``routing``, and of the five planted faults
four had been caught (each failed ``bench``) while the fifth, a gate-level
fault, was still being run. ``routing`` failed one item::

    fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: clk_sym_trunk_14737 and clk_sym_trunk_24736 at 95.286 48.991 um

The two nets are ``clk_sym`` trunk nets with non-default rules
(``clock_trunk`` and ``CTS_NDR_4``). At that point the trunk net runs
vertically on M5 at x = 95.340 um from 1.980 to 62.172 um, and the other
net lands a via on M5 at x = 95.244 um, 96 nm from it. The router reported
no violation at the end of detailed routing or of the post-route round, so
the marker stands in ``signoff/pending`` with its figure; rerouting one of
the two nets on the routed database, as the post-route round already does
for pins that lose their access point, is the next step. L1 passed
``routing`` with the same flow. The worst path of each mode and corner,
from the sign-off command's reports on extracted wires with 5% OCV, is
given in the following table.

========== ====== ========= =============================================== ==================================================
Mode       Corner Slack     Start                                           End
========== ====== ========= =============================================== ==================================================
func       SS     +1.3 ps   ``u_dwell_sequencer.ready_sample``              ``u_coef_bank1`` macro
func       TT     +286.9 ps -                                               -
func       FF     +405.4 ps -                                               -
scan_shift SS     +6,311.5  -                                               -
hold, both FF     +10.5 ps  ``u_prefilter.result_line[72]``                 ``coefficient_tap[1].coefficient_path[1].coefficient[18]`` (SI)
========== ====== ========= =============================================== ==================================================

The static drop was 0.82% on VDD and 0.76% on VSS; the power check
passed, and its figure was not read before the command ended. The mutant check passed with four survivors: the
three of release 1.1 (the prefilter's H marks, the H framer's ``stray``
flag and the sweep's end compare) and the inverted ``answered`` of the
ring node's refusal term (section 6). The bench passed its 12 runs on the
RTL and its gate-level runs on both netlists.


6 Not checked, and open
=======================

* No release build of a clean clone has been run for release 2.1; its
  figures are those of the development run L2.
* CI has not been timed on a clean clone at this commit. Its function slot
  now runs the bench, coverage and mutant groups once, where release 2.0
  ran them twice, and its flow slot is unchanged, so the 31.7 minutes of
  release 2.0 is an upper estimate that no run confirms.
* A fourth mutant survives: ``answered`` inverted in the waiting term of
  the ring node's ``refuse`` (``rtl/ring_slave.v``), which changes the
  status of an own request that meets the start of ``rst_sym_n`` after the
  node issued it. The bench allows status 0 or 1 for every request that
  meets that reset. A trial test that wrote plan entries across the fall,
  swept over 16 ns from the node's issue, and required a write answered 0
  to read back, passed on the RTL and on the mutant alike, so it was not
  kept, and the survivor stays listed.
* ``ring_out_valid`` comes straight from a flip-flop, so it can still be 1
  at the third edge after ``rst_ring_n`` falls; the bench checks it from
  the fourth edge. No rule of the interface specification names that edge
  for an output valid.
* The post-route round left 1.3 ps of setup and 0.0 ps of hold on its own
  reports, far less than K1's 25.7 and 6.0 ps.
* Everything that section 11 of the derivative's record lists stays open:
  the decap total is an estimate and its report names the wrong bound, the
  spares were not exercised by a metal-only change, no dynamic drop was
  analyzed, and release 1.1's open items (the bench's predicted landing
  edge of ring writes, the three-beam mid-sweep case, ``scan_en`` held at
  0 in the proofs, and the three earlier survivors).
