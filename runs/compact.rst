.. ============================================================================
.. compact.rst   Release 2.0: the compact derivative grapnel_mod_c
.. ============================================================================

==========================================
Release 2.0: the compact derivative
==========================================

The derivative ``grapnel_mod_c`` carries release 1.1's function in the
460-row outline of section 10 of the plan (core 186.300 x 124.200 um, die
190.620 x 128.520 um), with spare cells and decap in its base layers. Its
rules are ``flow/compact.mk``; the release stage scripts run unchanged with
its settings, and spares, the renaming of the macro clock buffers, decap
and the free-site reports are stages of its own. The runs of this record
are K0, a trial placement of the release 1.1 netlist at the new outline
without spares, K1, the development run in ``build/compact``, and K2 and
K3, release builds from clean clones (K3 is release 2.0). All ran at 4
threads, detailed routing and the post-route round at 8.

1 Placement, K0 and K1
======================

K0 ran the release stages to detailed placement with the release 1.1
netlist (``build/eco/synth/grapnel_mod.v``) and the new outline only. K1 is
the derivative's own flow, with the 47 spare clusters laid after global
placement. Both are compared in the following table with placement P3 and
the release rebuild at a density of 0.62 (section 6 of the placement
record). Slacks are setup in ``func`` at SS with ideal clocks, scan flops,
clock gates, OCV and uncertainty in, on estimated wires. The global route
figures are the placement stage's congestion estimate, without the route
stage's layer adjustment.

============================= ========== ============== ========== ==========
Figure                        P3         Rebuild (0.62) K0         K1
============================= ========== ============== ========== ==========
Core                          205.7 x 137.2 um  same    186.3 x 124.2 um same
WNS after global placement    +40.0 ps   +17.3 ps       +34.5 ps   +34.5 ps
WNS after detailed placement  +38.5 ps   +17.9 ps       +34.0 ps   +34.0 ps
Legalized HPWL                -          299,478 um     300,496 um 300,889 um
Global route wire length      -          404,359 um     409,229 um 410,068 um
Global route usage            11.07%     11.36%         14.67%     14.69%
Global route overflow         0          0              0          0
Design area (cells, macros)   14,073 um2 -              14,085 um2 14,162 um2
Placed utilization            50%        -              60.9%      61%
============================= ========== ============== ========== ==========

The smaller core costs no setup at placement: the wires are 1% longer and
the usage rises by the ratio of the areas, with no overflow. Global
placement took 1,092 s in K1 against 641 s in the release, most of it in
the placer's routability mode (1,072 of its 1,417 iterations), which
inflated cells by 4.4%. The spares add 77 um2 and move the placed figure
by 0.3%.

The congestion map (``make compact-map``, ``flow/congestion_map.tcl``)
routes the placed database globally with the route stage's layers and
adjustment of 0.25 and reads the GUI's routing congestion heat map gcell
by gcell. The prefilter's output adder trees sit in the south-east, the
box of the middle 80% of their 128 output registers being 83.4, 11.9 to
145.7, 36.5 um. Over the 4,730 gcells of that box the map read a mean of
59.8%, a 90th percentile of 70.3% and a maximum of 86.1%, with 0.5% of the
gcells over 80% and none over 100%; over the 51,707 gcells off the
macros, 56.9%, 75.0% and 100.0%, with 6.0% over 80%. The densest gcells
are not at the adder trees but in the coefficient column's pin channel
between ``u_accum_v`` and the column and under the north row at its
macros' pin sides, where the macro pins escape. The map of the globally
routed database is ``doc/compact_congestion.png``.

2 Tree, repair and global route, K1
===================================

The tree stage built the trunk of two buffers over 110.2 um from the pin to
the sinks' centroid and added 355 gate clones. Three macro clock pins
(``u_pilot_log``, ``u_dwell_bank1``, ``u_dwell_bank0``) were reached before
the earliest register and got one buffer each; the release had two. The
renaming stage named them after their macros::

    rename: _409cd9d1c5550000_p_odb__dbInst_clock_buffer_1 -> u_dwell_sequencer.u_dwell_bank1.u_macro_clock_buffer_1, net ... -> u_dwell_sequencer.u_dwell_bank1.u_macro_clock_buffer_1_net
    rename: 3 macro clock buffers renamed

On estimated wires after the tree, ``clk_sym`` had 331.1 ps of insertion
and 52.3 ps of skew, and after global routing 320.1 ps and 53.3 ps
(limits 350 and 80 ps). The repair stages and global route gave::

    corner SS: worst setup 40.1 ps, worst hold 28.3 ps      (after repair)
    corner SS: worst setup 30.6 ps, worst hold 30.9 ps      (after global route and its repair)
    corner FF: worst setup 412.0 ps, worst hold 15.0 ps
    Total          2808937        613029           21.82%             0 /  0 /  0
    Design area 14709 um^2 64% utilization.

The worst setup endpoints after global route are the adaptation engine's
write data (``engine_write_data[38]``, +30.6 ps) and the PI controller's
integrator (+31.8 ps), not the prefilter. Global route repair inserted 70
buffers and resized 311 cells for setup, and 188 hold buffers. The
congestion map of the globally routed database (before decap) read a mean
of 60.5%, a 90th percentile of 71.4% and a maximum of 88.6% under the
adder trees, and 57.8%, 76.5% and 100.0% over the cell area, with no gcell
over 100%. With no overflow and setup met by 30 ps, detailed routing was
started without changes.

3 Spares, K1
============

``flow/spares.tcl`` laid 47 clusters of 13 cells on a grid of 18.63 x
17.74 um (10 by 7 points, the pitch of 18 um stretched to divide the core);
the 23 points over the north row of macros and the plan banks had no row
within half a pitch. A first grid of 20 um gave 35 clusters, under 1% of
the cells, and was not kept. The first run of the tree stage on the spared
placement stopped::

    Error: cts.tcl, 100 invalid command name "NULL"

because the tree script clones every clock gate by the loads of its output
net, and the spare gate's output was open. The spare flop's clock was then
put on the gate's output net (``spare_x<c>_y<r>_gclk``), with the gate's
clock tied low: the flop's clock stays tied off, the gate drives one load,
which the tree script leaves alone, and a later change joins only the
gate's clock pin to a tree net. The release tree script was not changed.

The floorplan and scan check and the chain trace know the spares: the
check reports ``PASS spares 47 clusters, 564 cells, 47 flops, 47 clock
gates, 0 faults``, and the trace ``47 spare flops tied off and left out``.
``make compact-spares-bad`` joins one spare flop's clock to ``clk_sym`` and
both reject it::

    FAIL spares         47 clusters, 564 cells, 47 flops, 47 clock gates, 2 faults, first: spare_x0_y3_gate/GCLK drives other than spare_x0_y3_flop
         spare fault: spare_x0_y3_flop/CLK is not tied off through spare_x0_y3_gate
    SCAN FAIL spare flop spare_x0_y3_flop is not tied off: CLK (2 trace faults)

The spares within reach of each unit, from ``flow/spare_reach.tcl`` on the
final database, are given in the following table: the clusters inside the
box of the middle 80% of the unit's named cells, widened by 10 um.
Synthesis keeps the names of registers and clock gates only, and the count
that the report heads "registers" also holds the gate clones and repair
cells that keep the unit's prefix. Each cluster holds 10 gates, one flop
and one clock gate. The cluster table itself is
``build/compact/flow/reports/spare_reach.txt``.

======================== ===== ======== ===== ===== ===========
Unit                     Named Clusters Gates Flops Clock gates
======================== ===== ======== ===== ===== ===========
``u_adaptation``         1,743 20       200   20    20
``u_alignment``          1,242 14       140   14    14
``u_prefilter``          976   16       160   16    16
``u_framer_h``           301   8        80    8     8
``u_framer_v``           223   9        90    9     9
``u_register_file``      171   24       240   24    24
``u_dwell_sequencer``    156   6        60    6     6
``u_coefficient_banks``  141   34       340   34    34
``u_ring_slave``         18    2        20    2     2
reset synchronizers      1     1 or 2   10-20 1-2   1-2
======================== ===== ======== ===== ===== ===========

A fix of a few tens of gates and a few flops finds them within reach of
every unit; the ring slave and the reset synchronizers, with one or two
clusters, take up to 10 or 20 gates. A change the size of release 1.1 (128
AO22-type selects at one register) does not: the adaptation unit, where it
lies, holds 20 AO22 and 20 AOI22 cells in reach, so that change stays
all-layer, as section 10.3 of the plan states.

4 Decap, K1
===========

``flow/decap.tcl`` ran on the globally routed and repaired database::

    swap cone: 10006 nets, 19.8 pF at SS; charge 6.92 pC at 0.70 V
    target: 98.8 pF for 10.0% droop; fin capacitance 0.0965 fF
    area: 63.6% of the core placed before, 215.1 um2 allowed below 64.5%
    inserted: 1135 cells, 207.7 um2, 3.5 pF (site budget binds)
    gaps in keep-outs left free: 1116

The charge estimate needs 98.8 pF, and the area that the 65% ceiling
leaves allows 3.5 pF, so the utilization limit binds, spread over the
regions in proportion to their free sites. The report's last word in
brackets is wrong: the stage names the site budget whenever the inserted
area stays 0.33 um2 short of the allowance, which the per-region shares
did here (207.7 of 215.1 um2). The per-region half of the free sites was
never reached: 34 of the 42 regions got decap, at most 5.2% of a region's
free sites. The keep-outs took every macro's pin side for 22 um and the
gaps under 30 um between macros (the 12 um channels of the north row, the
25.5 um between the pilot log and the report FIFO and the 17.5 um between
the FIFO and the upper plan bank).

The free sites by region before the post-route round are
``build/compact/flow/reports/sites_5_4_route.txt``: 353,182 in all, the
fewest 226 in region 2,4 (a row piece beside the pilot log) and 741 in
region 7,3 (the coefficient column's channel). The round added 4 hold
buffers, which took 20 sites in regions 0,4, 1,0 and 6,3, and the stage
checked the decap count::

    decap cells: 1135 before and after the post-route round

``make compact-decap-bad`` sets one decap cell PLACED on the final database
and the floorplan check fails it (``FAIL decap 1135 decap cells, 1 not
fixed``).

5 Routing and the post-route round, K1
======================================

Detailed routing took 4,291 s at 8 threads, while the release build's
placement and routing shared the machine, and ended with 0 violations and
0 antenna violations. On extracted wires the post-route round read::

    corner SS: worst setup 25.7 ps, worst hold 23.6 ps
    corner FF: worst setup 416.8 ps, worst hold 6.0 ps
    eco: 4 new or resized cells
    eco: coef_ring_wdata\[105\]$_DFF_P_/SI lost its access point before, net net6644 rerouted
    eco: 149 nets rerouted

and took 2,277 s, most of it in the router's pin access of the whole
design. The final stage added fill, netlist, SPEF and GDS in 65 s. The
layout is ``doc/compact_layout.png``, and ``doc/compact_marked.png``
(``flow/layout_marked.py``) marks the 611 spare cells in red and the 1,135
decap cells in blue.

6 Sign-off of K1
================

``make compact-signoff SIGNOFF_FLAGS=--record`` wrote and checked the views
(every model pair of the five at most 0.01 ps optimistic, the LEF check
passed, and both failing cases of the model check rejected), ran the
project's scripts and then the sign-off command with
``signoff/grapnel_mod_c.toml``, in 9,199 s while the release build shared
the machine::

    SIGNOFF PASS grapnel_mod_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's scripts on the final database passed: the shift simulation
(``SCAN PASS 16 chains, 2635 bits compared in 532 cycles``, with 47 spare
flops left out), the clock report (``PASS insertion clk_sym 318.6 ps``,
``PASS skew clk_sym 51.1 ps``), the floorplan and scan check (every line
PASS, 64.5% placed utilization with decap, ``PASS spares 47 clusters, 564
cells, 47 flops, 47 clock gates, 0 faults``, ``PASS decap 1135 decap cells,
0 not fixed``), the SLVT ban on the synthesized and final netlists and all
12 checkpoints, the four-state run of release 1.1's sources, and the
failing cases of the spare and decap checks. ``runs/signoff.csv`` holds the
16 recorded figures of ``grapnel_mod_c``. The worst path of each mode and
corner, from the sign-off command on extracted wires with 5% OCV, is given
in the following table.

========== ====== ========= =============================================== ==================================================
Mode       Corner Slack     Start                                           End
========== ====== ========= =============================================== ==================================================
func       SS     +25.7 ps  ``plan_ring_addr[1]``                           ``reg_ack_rdata[5]`` (D)
func       TT     +311.4 ps ``rst_sym``                                     ``u_coef_bank0`` ``wd_in[120]``
func       FF     +418.8 ps ``sf_strobe``                                   ``u_dwell_sequencer.strobe_pin`` (D)
scan_shift SS     +6,197.8  ``rpt_valid``                                   ``rpt_ready`` (D)
hold, both SS     +23.1 ps  ``scan_in[14]``                                 ``g_slot[7].data[37]`` (SI)
hold, both TT     +17.8 ps  ``scan_in[14]``                                 ``g_slot[7].data[37]`` (SI)
hold, both FF     +10.3 ps  ``final_sum[3]...rows_in[10]``                  ``u_farrow.component[0].scale_carry[...]``
========== ====== ========= =============================================== ==================================================

The worst setup path is the ring read data register, as in release 1.0.1,
and the flow's own report after the post-route round lists the
accumulators' write data next (``u_accum_h`` ``wd_in[54]`` +26.7 ps). The
three mutants that survive are release 1.1's (the H marks of the
prefilter, the H framer's leftover flag and the sweep's end compare), and
the five planted faults were caught.

7 Release stages unchanged
==========================

Every input of a release stage stays byte for byte as at release 1.1, so
``make signoff`` and ``make eco-signoff`` rebuild releases 1.0.1 and 1.1 as
they were. ``make release-stamps`` (``scripts/release_stamps.sh``) exports
commit 87a84c4 and this job's commit into one shared build folder, builds
the content stamps of all 18 release stages in each (synthesis, the release
1.0.1 flow from import to the final stage, and the release 1.1 copy,
synthesis, patch and ECO stages) and compares them. Run at commit 1ade66e,
the commit of the release build K2::

    stamps: base is 87a84c409b3fe8a8afd52e1793378a0235cf0851
    stamps: other is 1ade66ef5e2fd57f35847f65e3ae4e14ca3ae758
    EQUAL   synth/grapnel_mod.md5 9cbcc62cb55e97a88a390989d7e37c47
    EQUAL   flow/1_synth.md5 fab82aeb55629cf6bcaa8846528f1000
    EQUAL   flow/5_1_cts.md5 7e4c3623325c04b1011dc15ebdc5e40b
    EQUAL   flow/6_final.md5 069f25bc70c2f7d00a91388e3177bcea
    EQUAL   eco/synth/grapnel_mod.md5 1e46154df6b5b40657b7b20106ecc120
    EQUAL   eco/flow/6_final.md5 80035c01a80b07fc6eed6924d091b24c
    ...
    STAMPS EQUAL: 18 release stage stamps at 1ade66e equal those at 87a84c4

Its failing case, ``make release-stamps-bad``, makes a commit object on no
branch whose tree adds one comment line to the tree script, and the script
finds it (run when HEAD was f6263da)::

    STAMPS DIFFER: 10 of 18 release stage stamps at 0794844 differ from f6263da

The ten are the tree stage and the stamps that chain from it. The releases were
not rebuilt in this job. They keep the two address-named macro clock
buffers, as listed in the ECO record, section 7.

8 Release builds, K2 and K3
===========================

Release 2.0 is built from commit 1ade66e. A clean clone of it, with an
empty ``build/``, runs ``make compact-signoff SIGNOFF_FLAGS=--release``,
started at 15:39 on 2026-12-24 beside K1's routing. Its stages repeated
K1's: the global route and decap logs and reports are equal line for
line, the renaming mapped other addresses to the same names, the
post-route round met DRT-1231 on the same pin and retried, and the final
netlists, with and without supplies, and the final DEF are byte for byte
equal to K1's (the GDS differs in its header's date only)::

    md5 6b7633c6790255cd927492f7dae08711  build/compact/flow/6_final.v (K1 and K2)

Its views, model checks and project scripts passed, and it took 20,649 s
in all, sharing the machine with K1 throughout. Its timing tables (the
command's ``sta.tsv`` of each mode and corner) equal K1's line for line
once the folder names are taken out. The sign-off command ended::

    error run: runs/signoff.csv has no row for grapnel_mod_c: run once with --record, and commit it
    SIGNOFF FAIL grapnel_mod_c (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Its printed figures equal those that K1 recorded (setup 0.025715 ns, hold
0.010257 ns, 60.966 mW, 357,560 um of wire, 7,019.9 um2 of cells). The
failure is the order of the work: K1's ``--record`` renewed
``runs/signoff.csv`` after commit 1ade66e, in commit 517c65f. ``lock`` was
not applicable because a clean clone has no lock beside it. Release 2.0 is
therefore not signed off on a release build: a clean build of a commit
that holds the recorded figures remained to be run.

Release 2.0 is therefore built from commit 75cf2be, which holds the record
and differs from 1ade66e in documents, pictures and ``runs/signoff.csv``
only. ``make release-stamps`` run there found the release stages unchanged::

    STAMPS EQUAL: 18 release stage stamps at 75cf2be equal those at 87a84c4

The release build K3 is a clean clone of 75cf2be with an empty ``build/``,
running ``make compact-signoff SIGNOFF_FLAGS=--release`` from 22:31 on
2026-12-24, alone on the machine but for the 230 s stamps run above at its
start. Its stage times: global placement
1,381 s, tree 176 s, global route 428 s, decap 27 s, detailed routing
4,323 s, the post-route round 2,364 s (DRT-1231 on the same pin again,
then the retry), final stage 79 s, and each of the ten timing views
about 1 to 1.5 minutes. The final netlist and DEF are again byte for byte
K1's::

    md5 6b7633c6790255cd927492f7dae08711  build/compact/flow/6_final.v (K1, K2, K3)
    md5 2be299179e77a43f42f4666af2d94b00  build/compact/flow/6_final.def (K1, K3)

Its views, model checks and project scripts passed, the failing cases of
the target (the clocked spare flop, the loose decap cell, and two bad
timing models) were rejected as expected, and it took 20,562 s in all. The sign-off command ended::

    SIGNOFF PASS grapnel_mod_c: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its printed figures equal those that K1 recorded (setup 0.025715 ns, hold
0.010257 ns, 60.966 mW, 357,560 um of wire, 7,019.9 um2 of cells), and
``record`` passed its 18 items, and the five planted faults were caught.
``lock`` was not applicable for the reason given above.
Release 2.0 is signed off on this build.

9 CI
====

CI's flow slot runs the derivative (``make compact-ci``): synthesis of the
patched copy, the derivative's placement with spares, ``signoff run
--early`` with ``signoff/grapnel_mod_c.toml``, the floorplan and scan check,
the shift simulation and the SLVT ban, each with its failing case, and
``make compact-spares-bad``; decap is not yet placed there, so the check
expects none. The function groups are unchanged. On the development
folder, with the placement already built, the slot's checks took 574 s; the
placement itself took 1,092 s for global placement and 14 s for the spares
in K1, and the patched copy's synthesis 72 s. A clean clone of commit fd90f54, with an empty ``build/`` and an
empty ``HOME``, passed ``.ci/run`` (``make ci``) in 1,903 s (31.7 minutes),
alone on the machine, against 800 s for the release flow slot at release
1.1; the derivative's global placement, in the placer's routability mode,
sets the time.

10 Release 1.1 against release 2.0
==================================

The figures of release 1.1 are those of its build E5 (the ECO record,
sections 5 and 8); those of release 2.0 are K1's, from the sign-off command
unless named otherwise.

===================================== ================================= =================================
Figure                                Release 1.1 (E5)                  Release 2.0 (K1)
===================================== ================================= =================================
Die area                              29,719 um2                        24,498 um2
Core                                  205.740 x 137.160 um              186.300 x 124.200 um
Core area                             28,219 um2                        23,138 um2
Utilization, sign-off                 not recorded                      63.6%
Placed utilization, own check         51.9% (release 1.0.1 rebuild)     64.5%, decap included
Setup, func, SS / TT / FF             +21.4 / +329.3 / +411.3 ps        +25.7 / +311.4 / +418.8 ps
Setup, scan_shift, SS / TT / FF       +6,386.1 / +6,571.0 / +6,669.4 ps +6,197.8 / +6,447.0 / +6,581.6 ps
Hold, both modes, SS / TT / FF        +30.3 / +18.5 / +6.5 ps           +23.1 / +17.8 / +10.3 ps
clk_sym insertion, skew at SS (own)   310.7, 53.9 ps                    318.6, 51.1 ps
Wire length                           356,387 um                        357,556 um
Static IR drop, worst rail            0.84%                             0.82%
Power at the workload                 61.08 mW                          60.97 mW
Cell area (sign-off)                  6,985 um2                         7,020 um2
Synthesized cells                     47,462                            47,462
Spare cells                           0                                 611 in 47 clusters
Decap cells                           0                                 1,135, 207.7 um2
===================================== ================================= =================================

The smaller die costs no timing: setup at SS is 4.3 ps better and hold at
FF 3.8 ps better. The worst setup paths of release 1.1 ran through its
ECO's selects; the derivative synthesizes the patched RTL and places it as
a whole, and its worst path is the ring read data register. The wire length is
the same within 0.3%, the die has 17.6% less area, and the drop stays
under 1% with two M9 strap pairs fewer.

11 Not checked, and open
========================

* The decap total is an estimate from the swap cycle's charge, not a
  signed-off figure, and the 65% ceiling allowed 3.5 pF of the 98.8 pF it
  asks for. Static drop, which the sign-off command judges, does not
  depend on it. No dynamic drop was analyzed.
* The decap report names the wrong bound (section 4): the utilization
  limit bound, not the site budget.
* The spare pool was not exercised by a metal-only change in this job, and
  no check proves that a change routes on metal alone. The spare table
  counts cells within reach by placement boxes, not by routed distance.
* A spare flop needs its cluster's clock gate joined to a ``clk_sym`` tree
  net; the skew that such a branch adds was not analyzed.
* The congestion map reads the GUI's heat map of the route stage's global
  route; the adder trees are located by their 128 output registers only.
* The post-route round's detailed routing met DRT-1231 on
  ``coef_ring_wdata[105]`` (SI) in both K1 and K2, as in the release, and
  the retry rerouted that net.
* CI takes 31.7 minutes on a clean clone (section 9), over the review's
  20-minute aim; the placer's routability mode is most of it.
* The decap stage's share of each region follows the free sites; the hold
  round's need by region was not used to set it.
* Everything that release 1.1 lists as open stays open: the bench's
  predicted landing edge of ring writes, the three-beam mid-sweep case,
  ``scan_en`` held at 0 in the proofs, and the three surviving mutants. The
  releases keep their address-named macro clock buffers.
