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
framer's mend that the new bench test rejected, L2, the development run
of release 2.1, whose sign-off found one spacing marker beside the clock
trunk, and L3, which repeated L2's post-route round with the mend of that
marker and a new spacing stage after it. All ran in ``build/compact`` at 4
threads, detailed routing, the post-route round and the spacing stage
at 8.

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
vertically on M5 at x = 95.340 um from 1.980 to 62.172 um, 48 nm wide, and
the other net has a via stack (M4 to M6) at x = 95.244 um whose M5 metal
ends 60 nm from the trunk wire. The router reported no violation at the end
of detailed routing or of the post-route round. L1 passed ``routing`` with
the same flow. Section 6 gives the cause and the mend. The worst path of each mode and corner,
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
ring node's refusal term (section 8). The bench passed its 12 runs on the
RTL and its gate-level runs on both netlists.


6 Run L3: spacing beside the trunk
==================================

The clock trunk's rule (``clock_trunk``, made in ``flow/cts.tcl``) doubles
width and spacing on M5 to M7: 48 nm wide and 48 nm apart on M5, 64 and
64 nm on M6 and M7. The spacing table of each of those layers asks 72 nm
beside any wire wider than the layer's default width. The router kept only
the rule's spacing beside the trunk, and its own check did not see the
place: ``drt::check_drc`` in a 10 um window around it on L2's final
database gave no marker, with the rule's M5 spacing at 48 nm and raised to
72 nm alike. The neighbour came there in the post-route round: on L2's
detailed route no metal stood nearer to a trunk wire than 72 nm, and the
round's reroute of the 157 nets beside its four new hold cells put the via
stack of ``clk_sym_trunk_24736`` at x = 95.244 um.

Three ways of rerouting the neighbour were tried and none was kept:

* With the trunk rule's spacing raised to 72 nm, a reroute of the one net
  on L2's post-route database (17 minutes, 0 markers) put the via stack
  back at x = 95.244 um.
* With an obstruction in the band beside the trunk, rerouted in the
  post-route round's own session after its first route (two attempts of
  L3, with a strip 24 nm thick and then 48 nm thick): the second
  ``detailed_route`` of the session printed no region query and put the
  via stack back at the same place.
* The same in a session of its own, on L2's post-route database, with the
  rule's spacing as it was and lowered to the layer's default: three M5
  spacing markers stayed through the router's iterations. Both trials were
  stopped before the router ended, so their marker reports were not read.

The mend has two parts. The post-route round (``flow/eco.tcl``) raises the
trunk rule's spacing on M5 to M7 to the table's 72 nm, so that the final
database and its DEF carry the figure that the layers ask, and lists
before its route any metal of another net nearer than that to a wide rule
wire (none in L3). A new stage after it, ``5_6_spacing``
(``flow/eco_spacing.tcl``), lists such metal again and moves each point of
the neighbour's route that lies in the band to the first track of the
layer that leaves the table's spacing, with the segments and vias at that
point (``flow/rule_spacing_move.tcl``); the route is written back through
DEF. It fails when any place is left or when the router's check finds a
marker in a 2 um window around a moved place. The check's failing case,
``make check-rule-spacing-bad`` (``tests/cases/rule_spacing_near.tcl``, in
CI), draws a 48 nm rule wire on M5 with a plain wire 72 nm from it, which
passes, and one 60 nm from it, which the check lists and rejects::

    rule spacing: near on M5 at 9.972 3.988 um is nearer than 0.072 um to trunk
    Error: rule_spacing_near.tcl, 65 eco: 1 places left nearer to a wide rule wire than the spacing table asks

L3 is ``make compact-final`` on L2's detailed route at commit 18bb341; its
post-route round ran at commit ad933ee, whose inputs to that stage are
byte for byte the same. The post-route round repeated L2's exactly (4 new or
resized cells, 157 nets rerouted, 1,020 s) and listed the one place after
its route::

    rule spacing: clk_sym_trunk_24736 on M5 at 95.232 48.960 um is nearer than 0.072 um to clk_sym_trunk_14737

The spacing stage moved the via stack to x = 95.232 um (the M4 and M6
pieces that meet it 12 nm longer), found no place left and no marker in
its windows, and took 31 s; the final stage took 30 s.

7 Sign-off of L3
================

After the final stage, ``make compact-views compact-scripts
compact-spares-bad compact-decap-bad`` wrote and checked the views (every
model pair of the five at most 0.01 ps optimistic in setup and hold, both
failing cases of the model check rejected) and ran the project's scripts:
``SCAN PASS 16 chains, 2635 bits compared in 532 cycles``, ``PASS
insertion clk_sym 305.9 ps`` and ``PASS skew clk_sym 60.8 ps``, every line
of the floorplan and scan check PASS (aspect 1.5000 for core and die,
``943 decap cells, 0 not fixed``), no SLVT instance in the two netlists and
13 checkpoints, and the failing cases of the spare and decap checks
rejected. ``signoff run --only routing`` on the final database passed
first (199 s). The sign-off command, ``signoff run
signoff/grapnel_mod_c.toml -j 8 --record``, started at 22:22 and ended
with::

    SIGNOFF PASS grapnel_mod_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

All 29 applicable checks passed, among them ``routing`` (7 of 7),
``drc`` (52 of 260 windows), ``lvs``, ``equiv``, ``bench`` (12 runs),
``gatesim``, ``coverage`` (99.2% of lines, 97.9% of branches), ``mutants``
(four survivors, those of L2) and ``faults`` (5 of 5 caught, the gate-level
one included), in 5,218 s. The figures, from the command's report:

================================= ============== ==============
Figure                            L3             K1
================================= ============== ==============
Setup at SS, ``func`` (ps)        +1.3           +25.7
Setup at TT and FF, ``func`` (ps) +286.9, +405.4 +311.4, +418.8
Hold at FF, both modes (ps)       +10.5          +10.3
Setup at SS, ``scan_shift`` (ns)  +6.31          -
Static IR drop, worst rail        0.82%          0.82%
Power at the workload (mW)        60.95          60.97
Of it in macros (mW)              44.70          -
Wire length (um)                  367,326        357,556
Cell area (um2)                   7,064          7,020
Synthesized cells                 47,547         47,462
Clock slew at TT (ps)             40.8           -
================================= ============== ==============

The notes of the command are those that L2's run had printed when it was
stopped, and ``faults`` added one: the project's copies for the planted
faults leave out 104 built files of over 1 MB, and all five faults were
caught with those copies. Its figures were written to
``runs/signoff.csv`` for ``grapnel_mod_c`` (``--record``), so ``record``
was not applicable; a release build compares against them.
``clock_corners.tcl`` and ``pin_table.tcl`` on L3's final database gave
the datasheet's tables of section 11 unchanged.

8 Not checked, and open
=======================

* No release build of a clean clone with an empty build folder has been
  run for release 2.1. Its layout is now the development run L5 of the
  record of the kit's metal rules (``runs/rules.rst``, section 6), with
  the trunk at the layers' own width; L3's layout draws the 48 nm trunk,
  which breaks M5.W.3 to M7.W.3.
* CI passed in 1,118 s (18.6 minutes) on commit 932ee7b, where its function
  slot runs the bench, coverage and mutant groups once; release 2.0's took
  31.7 minutes. ``.ci/run`` on a clean clone of commit c2a56ce, with an
  empty ``HOME`` and the sign-off run of L3 ended, passed in 753 s on the
  development machine, the spacing check's failing case included.
* The spacing stage, the post-route round's rule-spacing steps and their
  failing case are out of the build and CI since commit eae3d94, since the
  trunk's rule draws no wide wire; they run at commit 0d2125b. What was
  open in them there (obstructions that a trial route kept three M5
  markers beside, the unused ``lower_rule_spacing``, moves by DEF text met
  on one place only) stays unexercised.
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
* The post-route round of L3 left 1.3 ps of setup and 0.0 ps of hold on
  its own reports, far less than K1's 25.7 and 6.0 ps. L5's round sizes
  cells on paths under 10 ps of setup, and sign-off read +29.2 ps at SS.
* Everything that section 11 of the derivative's record lists stays open:
  the decap total is an estimate and its report names the wrong bound, the
  spares were not exercised by a metal-only change, no dynamic drop was
  analyzed, and release 1.1's open items (the bench's predicted landing
  edge of ring writes, the three-beam mid-sweep case, ``scan_en`` held at
  0 in the proofs, and the three earlier survivors).
