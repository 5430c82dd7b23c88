.. ============================================================================
.. rules.rst   Kit metal rules over the whole die
.. ============================================================================

==================================
Kit metal rules over the whole die
==================================

The full-size block ``grapnel_mod``, built from a clean checkout of commit
bec5f3b, breaks rule M5.W.3 of the kit (an M5 width that is an even
multiple of the minimum width) at (87.468, 4.692) um of
``build/flow/6_final.gds``. The sign-off command's deck reads a fifth of
the die's 10 um windows, and that place lies outside the default draw. The
same layout has gaps at short edges on M1 to M3 that the deck does not
measure at all. This record gives the cause and mend of the first, the
project's own check of both over the whole die, and run M1, the full-size
flow on the mended sources.

1 Width of the clock trunk
==========================

The clock trunk's non-default rule (``clock_trunk``, made in
``flow/cts.tcl``) doubled the width of the layers on M5 to M7: 48 nm on M5
and 64 nm on M6 and M7. Rules M4.W.3 to M7.W.3 of the kit's design rule
manual (section 3.14, M4 to M5 design rules, and section 3.16, M6 to M7
design rules) forbid a width that is an even multiple of the layer's
minimum width, so every trunk wire broke them. The flow's deck codes the
rule as the ends of pieces whose width check fails below 481 nm (641 nm on
M6 and M7), so it sees only pieces shorter than that, such as the jog at
the place above, and never the long runs.

The rule now keeps the layers' own width (24 nm on M5, 32 nm on M6 and M7)
and doubles only the spacing. The spacing stage and the post-route
round's rule-spacing steps, which kept the spacing table's 72 nm beside
wires wider than the default, are out of the build and CI, and run at
commit 0d2125b.

2 Gaps at short edges
=====================

The design rule manual's M1 to M3 table (section 3.12, rules M1.S.1 to
M1.S.6, which hold for M2 and M3 as well) sets the spacing by the lengths
of the two facing edges:

======= ================================================ ========
Rule    Edges                                            Spacing
======= ================================================ ========
S.1     both over 36 nm (side to side)                   18 nm
S.2     one at most 36 nm, the other over (tip to side)  25 nm
S.3     both 24 to 36 nm (tip to tip)                    27 nm
S.4     both under 24 nm (tip to tip)                    31 nm
S.5     one 24 to 36 nm, the other under 24 nm           31 nm
S.6     corner to corner                                 20 nm
======= ================================================ ========

The flow's deck finds the gaps of each of S.1 to S.5 and then drops every
marker that touches an edge of a given length: edges of 36 nm or less for
S.1, edges of 36 nm or more for S.2 and S.4-5, and both kinds outside 24 to
36 nm for S.3. A marker ends on the edges beside the measured pair, and a
tip-to-side marker always touches the long side, so in practice every
marker is dropped. Run on a drawing with one gap inside each of S.1 to S.4
on M2 and one tip-to-side gap of 22 nm on M3, the deck's log showed its
spacing checks finding 1, 2, 4 and 4 edge pairs for S.1, S.2, S.3 and
S.4-5 on M2 and one each for S.2 to S.4-5 on M3, writing none of them, and
its report held no marker.

The router does not keep these figures either. The technology LEF gives
M2 and M3 an end-of-line spacing of 18 nm for edges under 25 nm, and only
where a parallel edge lies beside them, with 31 nm end to end, where the
manual asks 25 nm for edges up to 36 nm. M1 has a tip-to-tip keep-out and
no end-of-line spacing.

3 The check
===========

``scripts/check_metal_rules.py`` measures over the whole GDS, with KLayout:

* S.1 to S.6 on M1, M2 and M3, as in the table of section 2, with the
  projection metric for S.1 to S.5 and the Euclidean one for corners that
  do not face each other;
* W.3 on M4 to M7 at every length: the width across the layer's
  direction, up to the layer's maximum, may not be an even multiple of the
  minimum width.

Each marker is counted once for the merged metal of all cells and routes,
and is set against the markers of the cell layouts alone. A marker that the
cell layouts alone give is counted as theirs. Any other is made by the
routed metal (the top cell's wires, the supply grid and the via cells), and
the check fails on it. A layer without shapes fails the check as well.

Its failing case, ``make check-metal-rules-bad`` (in CI), draws one kit
inverter with routed metal beside it from ``tests/cases/metal_rules_near.py``.
Drawn with every gap and width exactly at the rule, the check passes.
Drawn with an M2 tip-to-side gap of 20 nm, an M2 tip-to-tip gap of 26 nm,
an M3 tip-to-tip gap of 24 nm between 30 nm tips and a 10 um long M5 wire
48 nm wide, it fails::

    FAIL M2.S.2 tip to side, one edge at most 36 nm, 25 nm: 1 by routed metal, 0 in cell layouts
    FAIL M2.S.4 tip to tip, both edges under 24 nm, 31 nm: 1 by routed metal, 0 in cell layouts
    FAIL M3.S.3 tip to tip, both edges 24 to 36 nm, 27 nm: 1 by routed metal, 0 in cell layouts
         M5.W.3 at 9.024 5.000 um, 48 nm
    FAIL metal rules: 4 markers by routed metal, 0 in cell layouts

The flow's deck on the same failing drawing reported two ACTIVE.LUP.1
markers of the lone inverter and none of the four.

``make signoff`` and ``make compact-signoff`` run the check on the final
GDS after the sign-off command (``make metal-rules``,
``make compact-metal-rules``).

4 Run M1
========

M1 is ``make final views signoff-scripts`` of the full-size block on the
sources of this change, in ``build/flow`` from an empty build folder, at 4
threads and 8 for detailed routing and the post-route round, followed by
``signoff run signoff/grapnel_mod.toml -j 8`` on the final database. The
trunk runs 132.8 um from the pin with two buffers. Detailed routing took
2,061 s and ended with no marker, and the post-route round added no cell.
The spacing stage found no wide rule wire. The post-route round and the
final stage ran a second time in the same folder, after comments in the
round's scripts had changed, and wrote the same DEF and netlist (same
md5). The sign-off command had started on the first final database, and
the GDS of the second differs from the first only in its time stamps.

The sign-off command gave::

    SIGNOFF PASS grapnel_mod: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``signoff run signoff/grapnel_mod.toml --only drc --seed 125`` passed
``drc`` on the draw of windows that covers the place of section 1. Its
main figures are given in the following table, against release 1.0.1's
clean build F5.

====================================== ===================== ======================
Figure                                 F5 (release 1.0.1)    M1
====================================== ===================== ======================
Die                                    210.060 x 141.480 um  210.060 x 140.040 um
``clk_sym`` setup at SS, ``func``      +27.4 ps              +5.8 ps
Setup at TT and FF, ``func``           -                     +280.0, +342.6 ps
Hold at FF, both modes                 +7.0 ps               +9.8 ps
``clk_sym`` insertion, skew at SS      309.8 ps, 53.6 ps     302.3 ps, 50.7 ps
Static IR drop, worst rail             0.84%                 0.84%
Power at the workload                  61.1 mW               61.15 mW
Wire length                            -                     355,233 um
Synthesized cells                      46,955                47,547
Planted faults                         4 of 4                4 of 4
====================================== ===================== ======================

The worst setup path at SS runs from the accumulator's ``accum_v_q[50]`` to
the update sweep's ``sweep_wdata[89]``, and the worst hold path at FF ends at
the ``u_accum_v`` macro's ``addr_in[0]``. Four mutants survive: release
1.1's three and the inverted ``answered`` of the ring node's refusal term.
The project's scripts passed on M1: the shift simulation of 16 chains
(2,635 bits), the clock report, the floorplan and scan check (aspect
1.5000 for core and die), the SLVT ban on 13 checkpoints and two netlists,
the four-state run, the views with all five model pairs at most 0.01 ps
optimistic, and the failing cases of the model check. The metal rules
check failed::

    PASS M4.W.3 vertical width an even multiple of 24 nm, 48 nm: 0 by routed metal, 0 in cell layouts
    PASS M5.W.3 horizontal width an even multiple of 24 nm, 48 nm: 0 by routed metal, 0 in cell layouts
    PASS M6.W.3 vertical width an even multiple of 32 nm, 64 nm: 0 by routed metal, 0 in cell layouts
    PASS M7.W.3 horizontal width an even multiple of 32 nm, 64 nm: 0 by routed metal, 0 in cell layouts
    FAIL metal rules: 22137 markers by routed metal, 0 in cell layouts

Its markers by rule are given in section 5. Up to 400 markers of each
failing rule were traced to the shapes that they touch. Every traced M3.S.2
marker touches an M3 pad of the supply grid's via stacks (``VIA23_1_3``,
90 x 34 nm) and a signal wire, 21 nm apart in the places read. Every traced
M1 marker but four of M1.S.2 touches a ``VIA12`` pad of the router's pin
access and one cell. In the places read, the pad's M1 reaches 1 to 9 nm
past the pin's edge and stands 22 to 25 nm from the cell's next M1 shape.
The router keeps its own rules there (section 2).

The routed block of M1 is ``doc/full_layout.png`` (``flow/layout_image.py``).

5 Stock block
=============

The platform's own ``gcd`` design, built by the stock flow
(``make DESIGN_CONFIG=./designs/asap7/gcd/config.mk`` in ``$FLOW_HOME``
with its work folder outside it, 694 components), was measured with the
same check, with M7, which that block does not use, left out:

====================== ============== ==============
Rule                   M1             ``gcd``
====================== ============== ==============
M1.S.2 tip to side     8,939          84
M1.S.4 tip to tip      4,121          19
M1.S.5 tip to tip      1,806          10
M1.S.6 corner          3,683          17
M3.S.2 tip to side     3,588          8
Others                 0              0
Total                  22,137         138
====================== ============== ==============

Neither block has a marker in its cell layouts, and the full-size block
breaks no rule that the stock block does not. The stock run and its
measurement were made once, by hand, and are not part of ``make``.

6 Runs L4, L5 and M2
====================

Commit eae3d94 took the spacing stage, the post-route round's
rule-spacing steps and their failing case out of the build and CI, since
the trunk's rule draws no wide wire: both flows go from the post-route
round (``5_5_eco``) to the final stage. A clean clone of that commit with
an empty build folder ran ``make kit synth``, then
``make compact-signoff SIGNOFF_FLAGS=--record`` and ``make signoff`` side
by side, at 4 threads and 8 for detailed routing and the post-route round.

L4 is that derivative. Global placement took 707 s, global routing 331 s
(the clock report there: ``clk_sym`` insertion 331.9 ps, skew 60.2 ps) and
detailed routing 2,216 s, with no marker. The post-route round read
-3.6 ps of setup at SS on the extracted wires, at ``wd_in[121]`` of
``u_coef_bank1``; every other endpoint had +5.8 ps or more. The path runs
from ``u_dwell_sequencer.ready_sample`` through the buffer tree of the
plan-ready gating (fanouts of 10, 36 and 51) to the banks' write data, and
its last stage, ``hold5403``, a ``BUFx2`` that hold repair before routing
had put there, drives ``wd_in[121]`` of both banks (23.6 fF): 93.8 ps with
a 192 ps slew, and 28.2 ps of wire. Global routing had estimated the
block at +34.6 ps. The round's hold repair added 2 cells and rerouted 128
nets (1,242 s). OpenSTA at SS on its final database and SPEF, run by hand
with the flow's constraints, read -4.4 ps at the same pin. The full-size block of
the same clone added no cell in the round, and its final DEF and netlist
equal M1's but for the names of four clock buffers named after a memory
address. Both runs were stopped in their views once the miss had been
read, so neither was signed off.

Commit fc7d177 mends the miss at its cause: the post-route round sizes
cells on paths under a setup margin of 10 ps at SS on the extracted wires,
before its hold repair (``repair_timing -setup`` by drive strength and
threshold voltage only: no buffers added or removed, no gate cloned and no
pin swapped, so every net keeps its pins and only the sized cells move),
and the hold repair then keeps setup at 0 or more. A trial of that round
on L4's detailed route read +28.2 ps after the sizing (four cells: two
sized up, two to a lower threshold voltage); it was stopped before its
route.

L5 and M2 are a clean clone of fc7d177 on the same build folder, whose
stages up to detailed routing have the same inputs and were kept. The
post-route round ran again, then the final stage, the views and their
checks, the project's scripts, and for the derivative the failing cases of
the spare and decap checks: the steps of ``make compact-signoff`` and
``make signoff``, with the sign-off command at 8 jobs
(``signoff run signoff/grapnel_mod_c.toml -j 8 --record`` and
``signoff run signoff/grapnel_mod.toml -j 8``), and then the metal rules
check (``make compact-metal-rules``, ``make metal-rules``).

In L5 the round sized four cells (two up, two in threshold voltage) and
read +28.2 ps at SS, added two hold buffers, and rerouted 320 nets in
1,277 s with no marker; the decap count stayed at 938. The sign-off
command gave::

    SIGNOFF PASS grapnel_mod_c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

in 4,401 s, beside M2's run. ``lock`` is not applicable in a clean clone
and ``record`` wrote the figures to ``runs/signoff.csv``. In M2 the round
sized one cell (to a lower threshold voltage) and read +49.0 ps at SS, and
rerouted 72 nets. Its first sign-off run gave ``SIGNOFF FAIL grapnel_mod
(not signed off): 28 passed; failed: record``: setup at SS was 0.048818 ns
against 0.019741 ns in ``runs/signoff.csv``, outside the 0.0222 ns that
``record`` allows, and every other check passed. The command was run again
on the same database with ``--record``::

    SIGNOFF PASS grapnel_mod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

in 3,688 s.

The project's scripts passed on both: the shift simulation of 16 chains
(2,635 bits; the derivative's 47 spare flops left out), the clock report,
the floorplan and scan check (aspect 1.5000 for core and die; 938 decap
cells, none loose, in L5), the SLVT ban on 12 checkpoints and two
netlists, the
four-state run, the views with every model pair at most 0.01 ps
optimistic, the failing cases of the model check, and in L5 those of the
spare and decap checks.

====================================== ===================== ===================== ===================== =====================
Figure                                 L3 (release 2.1)      L5                    M1                    M2
====================================== ===================== ===================== ===================== =====================
Trunk width on M5, M6 and M7           48, 64, 64 nm         24, 32, 32 nm         24, 32, 32 nm         24, 32, 32 nm
``clk_sym`` setup at SS, ``func``      +1.3 ps               +29.2 ps              +5.8 ps               +48.8 ps
Setup at TT and FF, ``func``           +286.9, +405.4 ps     +316.6, +400.7 ps     +280.0, +342.6 ps     +280.0, +342.1 ps
Hold at FF, both modes                 +10.5 ps              +10.1 ps              +9.8 ps               +9.9 ps
``clk_sym`` insertion, skew at SS      305.9 ps, 60.8 ps     304.6 ps, 62.9 ps     302.3 ps, 50.7 ps     302.3 ps, 50.7 ps
Static IR drop, worst rail             0.82%                 0.82%                 0.84%                 0.84%
Power at the workload                  60.95 mW              60.96 mW              61.15 mW              61.15 mW
Wire length                            367,326 um            367,333 um            355,233 um            355,224 um
Cell area                              7,064 um2             7,065 um2             6,993 um2             6,993 um2
Decap cells                            943                   938                   -                     -
Planted faults                         5 of 5                5 of 5                4 of 4                4 of 4
Surviving mutants                      4                     4                     4                     4
M4.W.3 to M7.W.3, routed metal         not measured          0                     0                     0
Gaps at short edges, routed metal      not measured          22,080                22,137                22,136
====================================== ===================== ===================== ===================== =====================

The worst setup path of L5 at SS runs from ``ready_sample`` to
``wd_in[118]`` of ``u_coef_bank1``, and its worst hold path at FF from
the port ``s_axis_h_tvalid`` to ``u_framer_h.beat_valid``. The four surviving mutants of L5 are those of L3. The metal
rules check passed every W.3 row on M4 to M7 of both layouts and failed on
the gaps at short edges, by rule:

====================== ============== ==============
Rule                   L5             M2
====================== ============== ==============
M1.S.2 tip to side     8,965          8,939
M1.S.4 tip to tip      4,236          4,121
M1.S.5 tip to tip      1,806          1,806
M1.S.6 corner          3,622          3,681
M3.S.2 tip to side     3,451          3,589
Others                 0              0
Total                  22,080         22,136
====================== ============== ==============

The routed derivative of L5 is ``doc/respin_layout.png``, with its spares
and decap marked in ``doc/respin_marked.png``, and the full-size block of
M2 is ``doc/full_layout.png``.

7 Open
======

* The gaps at short edges on M1 and M3 (22,080 in L5, 22,136 in M2) are a
  miss of the metal rules check, listed in ``signoff/pending``, and
  ``make signoff`` and ``make compact-signoff`` fail on them after the
  sign-off command. Keeping them would take the manual's figures into the
  router's rules, or pads of the supply grid's stacks and pin access vias
  that leave the figures, and neither was tried.
* The flow's deck over the whole die of M1 (``klayout -b -r`` with the
  platform's deck, on three cores) was stopped after about an hour in its
  ACTIVE rules, so no full-die report of the deck was read, for M1, L5 or
  M2. Only the sign-off command's draws of windows were.
* L5 is a development run with ``--record``, on a build folder whose
  stages up to detailed routing were made by the clone of commit eae3d94
  from an empty folder. No release build of a clean clone with an empty
  build folder has been run for release 2.1.
* The layouts of runs F4, F5, K3 and L3 and release 1.1's ECO on F5 keep
  the 48 nm trunk, and were not measured by the check.
* The post-route round's setup sizing was run on L4's route (the trial,
  stopped before its route), L5 and M2 only. It sizes cells with slack
  under 10 ps at SS, so it can also change a block that meets setup, as
  in M2 (one cell).
