.. ============================================================================
.. eco.rst   Release 1.1 functional ECO on the release 1.0.1 database
.. ============================================================================

=========================================
Release 1.1 ECO on the release 1.0.1 base
=========================================

Release 1.1 adds the ``FREEZE`` field of ``ADAPT`` and version 2 in ``ID`` as
a functional ECO on the routed database of release 1.0.1, by the method of
section 9 of the plan. The base was rebuilt from an empty ``build/`` by the
unchanged flow at commit 4b278b1. It repeated run F5: the release ECO stage
added the same 5 hold buffers and met DRT-1231 on the same pin
(``coef_ring_rdata[155]``, SE), and sign-off's slacks were +27.4 ps setup at
SS and +7.0 ps hold at FF in ``func``, as in F5.

1 First patch, E1
=================

The first patch copied the fan-in cone of every changed compare point from
the new netlist, stopping at nets of the database that SAT proved equal.
``eco/derive_patch.py`` found 132 changed points and 2 new registers::

    derive_patch: 132 changed and 2 new compare points, 0 only in the base
    derive_patch: 427 cells copied, 2 registers added, 168 base cells swept
    derive_patch: PASS 7315 compare points of the patched base proved equal to the new netlist (70163 SAT calls)

The changed points were the 128 bits of the sweep's compute register
(``sweep_wdata``), its load-flag register ``coef_flag`` and bits 7 to 9 of
the ring read data register. Synthesis had merged the new select into the
saturation of each coefficient part, so the copied cones put a two-input
gate with eight loads and two more levels behind the part's saturation
select, a start cell that could not be resized. On the placed patch the
worst setup slack at SS was -72.2 ps on estimated wires. Setup repair with
sizing and buffering reached +18.8 ps, but its rebuffering strung ten
``BUFx2`` cells in series on one start net. After routing the stage met
setup only to -5.5 ps at SS on extracted wires, and the release hold round
stopped, because its buffers went in front of ``dont_touch`` start pins::

    sweep_wdata[116]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1313.07 1318.61   -5.54 (VIOLATED)
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_adaptation.u_memory.init_count\[4\]$_SDFFE_PP0P_/QN'.

The compute register bits had 74 to 153 ps of setup slack in the release
database, so the loss came from the form of the patch and not from the
function.

2 Selects, E2
=============

A changed point whose new function equals its old one under one value of a
new register, and an existing net or a constant under the other, now gets
a select in front of its old input instead of a copied cone. SAT proves
both halves before the select is used, and the whole patched netlist is
proved as before. The old cone keeps its gates, so a path through it gains
one ``AO22`` (or an ``OR2`` for the load flag)::

    derive_patch: 129 changed points take a select, 3 a copied cone
    derive_patch: 262 cells in the patch, 2 registers added, 17 base cells swept

Only the three ring read data bits keep copied cones, because their new
function depends on an address decode and not on a register alone. The
setup repair of the stage was limited to sizing new cells. On estimated
wires the placed patch had +18.0 ps of setup slack at SS before repair and
+40.8 ps after it, and 4,759 nets were rerouted in 1,251 s. On extracted
wires three endpoints still missed::

    sweep_wdata[36]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1307.13 1314.24   -7.11 (VIOLATED)
    sweep_wdata[37]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1308.40 1311.86   -3.46 (VIOLATED)
    reg_ack_rdata[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1318.42 1320.76   -2.34 (VIOLATED)

The select of ``sweep_wdata[36]`` had been placed at the mean of its
neighbours, half way along the old input wire, and as an ``AO22x1`` it
drove the remaining 6.2 fF to the flop with a slew of 101 ps (74 ps of
delay). The copied cone of ``reg_ack_rdata[8]`` added three gates of 31 to
94 ps behind the 35-load read select of F3's worst path. The routed wires
of these paths were up to 48 ps slower than the estimate that the repair
had used.

3 Placement and flavour, E4
===========================

E2's layout passed every other check of the ECO configuration that was
run on it (size, structure, crossings, equivalence with the new netlist,
the RTL comparison, gate-level runs, placement, routing, DRC, LVS, power,
IR drop), and two checks failed besides setup. ``frozen`` listed the 17
swept gates as removed start cells, which the configuration now names under
``except``. The clock-pin slew at TT reached 65.6 ps at six flops behind
the ``ADAPT`` clock gate, because the new ``FREEZE`` flop had been placed at
its data cone and lengthened the gated clock net. Run E3 (selects at their
registers, a sizing margin of 90 ps) was stopped after routing for that
reason. E4 makes three changes to the stage:

* each select starts at the register that it feeds and stays there, so
  that the old input wire keeps its strong start driver;
* each new flop starts beside the register whose clock net it joins, and
  the chain flop that follows it takes its scan input from a buffer of its
  own, since repair cannot split a net whose loads include a
  ``dont_touch`` pin (RSZ-3006);
* the patch's gates are built in LVT, and the sizing margin on estimated
  wires is 90 ps, because start cells on their paths cannot be resized.

4 Run E4
========

4.1 Patch
---------

The patch of E4 is that of E2, proved again on its own build::

    derive_patch: 129 changed points take a select, 3 a copied cone
    derive_patch: 132 changed and 2 new compare points, 0 only in the base
    derive_patch: 262 cells in the patch, 2 registers added, 17 base cells swept
    derive_patch: PASS 7315 compare points of the patched base proved equal to the new netlist (69711 SAT calls)

Its cells are given by kind in the following table. The changed points are
the 128 bits of ``sweep_wdata`` (the compute register), ``coef_flag`` and
bits 7 to 9 of ``reg_ack_rdata`` (the ring read data register), and the new
registers are ``freeze`` and ``sweep_freeze``. No macro input changes its
function in this form (section 5 of the design review).

=========================== ===== ==============================================
Cell                        Count Use
=========================== ===== ==============================================
AO22x1                      128   select of each ``sweep_wdata`` bit
INVx1                       113   select polarity and coefficient bits
OR2x2                       2     ``coef_flag`` select and a read-back gate
AO21, OA222, OA211, others  19    copied cones of ``reg_ack_rdata[7:9]``
SDFHx1                      2     ``freeze`` and ``sweep_freeze``
Total                       264
=========================== ===== ==============================================

The failing case ``make eco-patch-bad`` leaves ``reg_ack_rdata[8]`` out,
and the script rejects it::

    FAIL reg_ack_rdata[8]/D: differs from the new netlist after the patch
    derive_patch: FAIL 1 of 7315 compare points not proved equal after the patch

4.2 Layout
----------

The stage and the release rounds after it gave the figures of the
following table, with the sign-off command's ``frozen`` figures against the
release 1.0.1 database.

================================ ==================================================
Step                             Result
================================ ==================================================
Patch stage (``eco_patch``)      294 cells added: the 264 of the patch, 10 start
                                 net isolation buffers, 2 scan buffers, 18 buffers
                                 of ``repair_design``; 17 gates removed;
                                 1,316 s with routing
Setup on estimated wires, SS     +46.7 ps after placement; sizing against the
                                 90 ps margin upsized 6 new cells and left it
                                 at +46.7 ps (RSZ-0062)
Rerouted by the stage            4,666 nets, of 3,397 cells within a micron
Hold round (``5_5_eco``)         4 buffers, 230 nets rerouted, 1,011 s
Fill, netlist, SPEF, GDS         43 s
Views and their checks           about 6 minutes
``cells_added``, goal 528        298
``cells_removed``                17
``cells_resized``                0
``cells_moved``, goal 0          0
``nets_rerouted``                4,299
================================ ==================================================

The derivation itself took 226 s in E2, and E4 reused its patch since its
inputs had not changed. No step met DRT-1231. The new flops joined chains
4 and 8, which now hold 404 flops like the others, and the scan shift
simulation passed all 16 chains (2,635 bits). The ``clk_sym`` report on
extracted wires gave 310.7 ps of insertion and 53.9 ps of skew (release
1.0.1: 309.8 and 53.6 ps), with 5,257 sinks for 5,255. ``frozen`` found the
clock tree unchanged apart from the two new sinks, so no gate was added.
The picture ``doc/layout_eco.png`` (written by ``eco/layout_eco.py``) marks
the 298 new cells: the selects along the sweep's compute register on the
north side and the read-back cones by the register file in the west.

5 Sign-off of E4
================

The sign-off command ran with ``signoff/grapnel_mod_eco.toml`` on the ECO
database, with ``--record``::

    SIGNOFF PASS grapnel_mod_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The slacks before (the release 1.0.1 rebuild, ``signoff run --only
parasitics,slack``) and after (E4) are given in the following table, from
the sign-off command with extracted wires and 5% OCV. ``scan_shift`` holds
only the shift paths at its 10 ns period.

============ ====== ============== ============== ============= =============
Mode         Corner Setup before   Setup after    Hold before   Hold after
============ ====== ============== ============== ============= =============
func         SS     +27.4 ps       +21.4 ps       +30.4 ps      +30.3 ps
func         TT     +329.8 ps      +329.3 ps      +18.7 ps      +18.5 ps
func         FF     +411.6 ps      +411.3 ps      +7.0 ps       +6.5 ps
scan_shift   SS     +6,386.4 ps    +6,386.1 ps    +30.4 ps      +30.3 ps
scan_shift   TT     +6,571.1 ps    +6,571.0 ps    +18.7 ps      +18.5 ps
scan_shift   FF     +6,669.5 ps    +6,669.4 ps    +7.0 ps       +6.5 ps
============ ====== ============== ============== ============= =============

The five worst setup paths at SS are now all through the new selects of
the compute register, as the following table gives. Their start is the
sweep's shift amount, whose path through the shifter, the adder and the
saturation was the release's +74 to +153 ps to these bits.

======= ============================================ ==========================================
Setup   Start                                        End
======= ============================================ ==========================================
+21.4   ``u_update_sweep.sweep_mu[0]``               ``sweep_wdata[40]`` (D)
+27.2   ``u_update_sweep.sweep_mu[0]``               ``sweep_wdata[46]`` (D)
+34.3   ``u_update_sweep.sweep_mu[0]``               ``sweep_wdata[41]`` (D)
+37.8   ``u_update_sweep.keep_mask[7]``              ``sweep_wdata[18]`` (D)
+38.5   ``u_update_sweep.sweep_mu[0]``               ``sweep_wdata[42]`` (D)
======= ============================================ ==========================================

The other endpoints of the patch were timed in an OpenSTA session on the
ECO database with the sign-off command's SPEF and the project's
constraints with the command's derates, at SS and FF, as the following
table gives. The ring read data register, the worst setup endpoint of
release 1.0.1 (+27.4 ps at bit 8), gained slack, because its copied cones
are LVT and replace the release's last gates.

====================================== =========== =========
Endpoint                               Setup, SS   Hold, FF
====================================== =========== =========
``reg_ack_rdata[7]`` (D)               +69.4 ps    +36.3 ps
``reg_ack_rdata[8]`` (D)               +55.8 ps    +46.5 ps
``reg_ack_rdata[9]`` (D)               +54.1 ps    +52.0 ps
``coef_flag`` (D)                      +690.6 ps   +31.7 ps
``freeze`` (D)                         +527.3 ps   +117.8 ps
``sweep_freeze`` (D)                   +692.0 ps   +43.1 ps
``freeze``, ``sweep_freeze`` (SI)      -           +27.5, +16.2 ps
followers' SI (``log_shift[0]``,       -           +41.4, +33.0 ps
``excess[47]``)
====================================== =========== =========

The worst hold paths at FF are unchanged in kind: the scan input ports at
the start of chains 3 and 2 (+6.5 and +8.8 ps, release 1.0.1 +7.0 and
+9.3 ps), which lost a few tenths of a ps to the rerouted nets.

6 Spare cells
=============

The base layers of release 1.0.1 hold no spare cells, so the change had to
be an all-layer ECO. A metal-only change would have needed, within reach
of the sweep's compute register on the north side, 128 two-by-two AND-OR
gates (or 384 NAND2 built into them) and about 113 inverters, and by the
register file in the west two scan flops and about 20 gates of the
read-back cones (AO21, OA211, OA222, NAND2, NOR2 and AND gates), with some
30 buffers for the new nets. A spare set of the usual size, a few percent
of generic gates spread over the die, would not have held 128 AO22 cells
in one region, so even with spares the select form would have needed
another, such as a mux built from NAND2 gates in a larger spare pool.

7 Not checked
=============

* The bench runs on the patched RTL and on both netlists (gate-level runs
  of the sign-off command), but the ``freeze`` run checks three beams
  directly in the mid-sweep case and relies on the model for the others.
* The bench places each ring write of ``ADAPT`` on the symbol edge that it
  computes from the ring crossing of the release (the request toggle one
  ring cycle after the last word, two synchronizer flops and the access
  cycle), and stops when an edge tie makes that edge unknown. The
  specification does not give a ring write's landing cycle, so the cases
  of R13 rest on that prediction, and the model now also changes ``MU``
  and ``LOG_SHIFT`` at that edge, where the release bench let them land
  with the response. A change of the crossing would fail the bench rather
  than the specification.
* The patch's SAT proof and the command's ``equiv`` both hold ``scan_en``
  at 0. The scan path of the two new flops is covered by the shift
  simulation only.
* The derivation's selects are chosen among the new registers' outputs
  only. Points that depend on a decode, such as the ring read data, get
  copied cones.
* E4 reused E2's patch, because its inputs were unchanged. The release
  build E5 (section 8) derived the patch again from its own rebuilt base
  and synthesis, and it came out byte for byte equal.
* Two clock buffers of the release flow's tree step (the buffers in
  front of the clock pins of the ``accum_v`` and ``pilot_log`` macros) are
  named after a memory
  address (``_00f9efa9c3550000_p_odb__dbInst_clock_buffer_1`` in E5), so
  their names, and those of their output nets, differ from build to build.
  Placement, wiring and every figure repeat. The ECO compares with the
  base of its own build, so ``frozen`` is not affected, but a netlist of
  one build can't be compared by name with another's at these two cells.
  The release flow stays as it is, so both releases keep the fault.

8 Release build, E5
===================

Release 1.1 is commit 87a84c4. A clean clone of it, with an empty
``build/``, ran ``make eco-signoff SIGNOFF_FLAGS=--release`` on 2026-12-24
in 13,312 s (3 h 42 min), alone on the machine. The steps took the times
of the following table, from the stage logs' dates.

======================================================= =========
Step                                                    Time
======================================================= =========
Release 1.0.1 base, synthesis to GDS                    86.5 min
ECO sources, synthesis of the patched copy              1.1 min
``python-sat`` install, patch derivation and proof      2.7 min
Failing case of the derivation (``eco-patch-bad``)      1.7 min
Patch stage with placement and routing (``eco_patch``)  28.7 min
Extraction and hold round (``5_5_eco``)                 19.5 min
Fill, netlist, SPEF, GDS, pictures                      0.9 min
Views, LEF check, model check and its failing cases     10.3 min
Project scripts                                         2.2 min
Sign-off command, release bars                          68.2 min
======================================================= =========

The sign-off command gave::

    SIGNOFF PASS grapnel_mod_eco: 31 passed; not applicable: antenna, rebuilt, levels

``record`` now applies and passes, since ``runs/signoff.csv`` holds E4's
figures: every figure of the report equals E4's except the RTL simulation
time (10.4 s against 11.4 s). ``frozen`` passed with the 17 removed cells
and 2 new sinks of its ``except`` list, ``equiv`` compared 5,893 registers,
1,263 macro inputs and 106 outputs, and all five planted faults were
caught, the release ones included. The base added the same five hold
buffers as F5 and met DRT-1231 at the same pin in the release's ECO
round. Its final netlist and SPEF equal those of the 4b278b1 rebuild
(whose slack the command measured at +27.4 ps setup and +7.0 ps hold)
apart from the two names of section 7; E5 itself did not time the base.
The derivation printed the
lines of section 4.1, and its ``patch.json`` is byte for byte that of E4.
The ECO stage met no DRT-1231. The ECO cell list and the picture
``doc/layout_eco.png`` are byte for byte E4's, as are the ten timing
models and the scan chain report. The ECO database's netlist and SPEF
differ from E4's only in the two names of section 7 and the SPEF's date.

The project scripts on the ECO database gave::

    SCAN PASS 16 chains, 2635 bits compared in 532 cycles
    PASS insertion clk_sym 310.7 ps, limit 350 ps
    PASS skew clk_sym 53.9 ps, limit 80 ps
    check_floorplan: all checks passed
    PASS build/eco/flow/6_final.odb: no SLVT instance among 419177
    fourstate: PASS

with the no-SLVT check on the patched synthesis, the final netlist and
the routed, hold round and final databases, and the model check as in
E4: at most 0.01 ps optimistic in every pair, and both failing cases
rejected (10.35 ps optimistic hold at ``m_axis_h_tvalid`` from the latest
arcs, and a model without the arcs of ``rpt_valid``). The derivation's
failing case rejected the patch without ``reg_ack_rdata[8]``.
``scripts/clock_corners.tcl`` on E5's database at SS, TT and FF printed
E4's tables line for line.

Section 5's table gave +417.7 ps for setup after the ECO in ``func`` at
FF until E5, which is a copying error: E4's report, like E5's, holds
0.411304 ns, and the table now says +411.3 ps.
