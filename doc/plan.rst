.. ============================================================================
.. plan.rst   Grapnel-MOD implementation plan and derived budgets
.. ============================================================================

==================================
Grapnel-MOD implementation plan
==================================

1 Design
========

Grapnel-MOD is one slice of a gateway modulator. It frames two polarizations
(H and V) of one feeder-link carrier into the DVB-S2X superframe used for
beam hopping, scrambles them, aligns V to H with an integer delay and a cubic
Farrow interpolator, and cancels cross-polar leakage with a 2x2 complex
prefilter whose coefficients adapt from pilot error reports. It delivers one
symbol for each polarization in every ``clk_sym`` cycle (900 Mbaud on each)
and never stalls its output. The gateway chip holds four slices, one for each
dual-polarization carrier, so the slice is hardened once as the flat block
``grapnel_mod`` and nothing inside it is hardened separately.

The block is built on the ASAP7 kit with RVT and LVT cells only, because the
program has dropped the SLVT mask. A build-time filter removes every SLVT
cell from the kit's Liberty, LEF and cell lists, and no SLVT instance may
appear at any checkpoint.

What the ports and registers show is specified in the Grapnel-MOD interface
specification. This document gives the structure, the pipeline, the
memories, the clocks and the floorplan, and derives the main sizes and
margins.

2 Targets
=========

The block is signed off against the targets in the following table, at the
slow corner (SS, 0.63 V, 100 C) with on-chip variation, and for hold also at
the fast corner.

=================================== =========================================
Item                                Target
=================================== =========================================
``clk_sym``                         900 MHz (1111 ps), setup uncertainty
                                    30 ps, hold 8 ps
``clk_rpt``, ``clk_ring``           250 MHz and 100 MHz, asynchronous to
                                    each other and to ``clk_sym``
Modes                               ``func``, and ``scan_shift`` at 100 MHz
                                    on 16 chains
Input delay, symbol inputs          445 ps
Output delay, symbol outputs        500 ps
Input delay, superframe strobe      555 ps
Report port, ring                   2.0 ns, 5.5 ns
``clk_sym`` insertion delay, skew   at most 350 ps, within 80 ps
Symbol latency                      fixed, at most 24 cycles (22 built)
Prefilter taps (TAPS)               2 to 4 accepted, 2 built
Coefficient swap                    on the first symbol of the superframe
Starting utilization                53%
Static IR drop                      3% on each rail
Size                                about 50,000 cells and eight macros
=================================== =========================================

3 Units and pipeline
====================

3.1 Units
---------

The units are listed in data-flow order in the following table.

========================== ============ ====================================
Unit (module)              Clock        Function
========================== ============ ====================================
``framer`` (x2)            clk_sym      Pin registers, frame start rules, PL
                                        header, dummy frames, superframe
                                        header and pilots, PL scrambling
``dwell_sequencer``        clk_sym      Superframe timeline, plan banks A/B,
                                        plan swap, seeds, coefficient
                                        prefetch, pilot log writes
``alignment``              clk_sym      H delay, V integer delay and Farrow,
                                        PI loop
``prefilter``              clk_sym      2x2 complex filter, TAPS taps a
                                        path, per-tap coefficient loads,
                                        rounding and saturation, output
                                        registers
``coefficient_banks``      clk_sym      Active and shadow banks, load flags,
                                        ``next`` word, swap ordering
``adaptation``             clk_rpt,     Report FIFO, crossing, pilot log
                           clk_sym      match, correlation, accumulators,
                                        update sweep
``ring_slave``             clk_ring     Ring node, toggle handshake
``register_file``          clk_sym      Registers and memory windows
wrappers                   all          ``sram_*``, ``clock_gate``,
                                        ``synchronizer``,
                                        ``reset_synchronizer``
========================== ============ ====================================

3.2 Latency
-----------

The symbol latency is fixed by the pipeline. The following table counts
register stages from the pin register that takes an accepted beat to the
output register that drives ``m_axis``. A beat accepted at edge k is sampled
downstream at edge k + 22.

=================================================== ======
Stage                                               Cycles
=================================================== ======
Pin register (accepted beat)                        1
Framer selection, scrambling, rotation              3
Alignment (H fixed; V at integer delay 2, u = 0)    11
Prefilter multiply, adder trees, rounding           6
Output register                                     1
Total                                               22
=================================================== ======

The V path's alignment takes 9 + D cycles at u = 0, so its latency runs from
20 to 24 cycles over the integer delay range, within the limit of 24. The V
alignment holds a delay line ahead of the Farrow, whose Horner steps each
take a multiply stage and an add stage, because a 13x10 multiply followed by
a 24-bit add does not fit one cycle at the slow corner.

The dwell and superframe marks travel with each path through the
alignment. Each tap of the prefilter loads its coefficients from the
``next`` word when the marked symbol reaches that tap, separately for the
coefficients that multiply H and those that multiply V. Every symbol
therefore meets its own dwell's coefficients whatever the V delay. The PI
loop applies a new delay only while no marked symbol is in the V delay line,
so a delay step never skips or repeats a mark.

3.3 Superframe start
--------------------

All work for a superframe start happens after the strobe is sampled: the
plan banks swap if ``PLAN_READY`` was set at that edge, the coefficient banks
swap, the first dwell's plan entry, seeds and coefficient word are read from
the new active banks, and the framers start the superframe header six
cycles after the strobe. Shadow writes are held from the strobe sample until
that prefetch is done. The update sweep then runs over the 64 beams and
writes every shadow word as the active word plus its update, so the shadow
bank is always a whole copy when it next becomes active.

4 Memories
==========

The eight macros are the kit's single-port ``fakeram7`` views, each behind an
``sram_*`` wrapper. The kit ships no simulation model for the 64x256 and
128x64 views, so the project writes models for all three sizes.

====================== ================ ========== ===============================
Instance               Macro            Clock      Contents
====================== ================ ========== ===============================
u_dwell_bank0, 1       fakeram7_256x32  clk_sym    Plan entries 0-127, H seeds
                                                   128-191, V seeds 192-255
u_pilot_log            fakeram7_256x32  clk_sym    Epoch tags for report matching
u_report_fifo_ram      fakeram7_128x64  clk_rpt    Report FIFO
u_accum_h, u_accum_v   fakeram7_64x256  clk_sym    Per-beam accumulators
u_coef_bank0, 1        fakeram7_64x256  clk_sym    Coefficient words, one a beam
====================== ================ ========== ===============================

Each macro port serves its requesters in a fixed order: the sequencer's
reads, its prefetch and the pilot log writes first, then the sweeps, then
report processing, then ring accesses. The active coefficient bank is never
written while it is active.

The report FIFO is written and read in ``clk_rpt``, so its full flag and
``rpt_ready`` stay in one domain. A shallow flop FIFO with Gray-coded
pointers carries reports into ``clk_sym``. The engine takes at most three
``clk_sym`` cycles for a report (log and accumulator read, update, write),
faster than the port's peak of one report every 3.6 ``clk_sym`` cycles.

5 Clocks and resets
===================

5.1 Clock gating
----------------

Every register bank with a load enable is clocked through a ``clock_gate``
wrapper around an LVT ``ICGx2`` cell, whose test enable is ``scan_en``. The
symbol pipeline runs in every cycle and is not gated. Logic resets
synchronously, because no ASAP7 scan flop has an asynchronous reset, so each
domain's synchronized reset is ORed into the enable of every gate whose bank
has a reset.

5.2 Resets
----------

Each reset pin is synchronized in every domain that it reaches. A crossing is
reset as a whole: the report crossing by either ``rst_sym_n`` or
``rst_rpt_n``, the register crossing by either ``rst_sym_n`` or
``rst_ring_n``, on both of its sides. ``rpt_ready`` stays low until both
sides are out of reset and the initialization sweep has ended. The ring node
keeps forwarding other nodes' packets while only the symbol domain is in
reset, and refuses its own.

A reset pin must stay low for three periods of the slowest clock that it
reaches, so that every synchronizer sees it, plus one period of its own clock
for the clock gates' latches. The following table derives the minimum
lengths.

============ ================ ======================= ========
Reset        Reaches          3 slowest + own period  Minimum
============ ================ ======================= ========
rst_sym_n    all three        30 + 1.1 ns             35 ns
rst_rpt_n    clk_rpt, clk_sym 12 + 4 ns               16 ns
rst_ring_n   clk_ring, clk_sym 30 + 10 ns             40 ns
============ ================ ======================= ========

5.3 Clock tree
--------------

``clk_sym`` enters at the south-west corner, and most of its sinks sit in the
prefilter toward the centre and east. Two LVT buffers (``BUFx24_ASAP7_75t_L``)
carry it on a straight line to a tap at the sinks' centroid, the first beside
the pin and the second at the tap, on nets with double spacing on M5 to
M7. The trunk keeps the layers' own width, because the kit's rules M4.W.3
to M7.W.3 forbid a wire width that is an even multiple of the minimum.
Below the tap the tree builder makes one tree for the registers and one for
the clock gates and macros. Every clock gate is cloned down to 12 registers
within a 16 um box, so each gate drives its registers directly and all gated
registers sit one gate level below the tree. A macro clock pin that the
clock reaches before the earliest register gets one or two buffers in front
of it. Clock nets route on M5 to M7. The insertion budget is derived in the
following table.

========================================== =======
Part of ``clk_sym`` insertion              Budget
========================================== =======
Port driver and the first trunk buffer     45 ps
Trunk to the tap                           60 ps
Tree below the tap, one clock gate level   200 ps
Margin, with the 5% late derate            45 ps
Total                                      350 ps
========================================== =======

6 Floorplan
===========

The die is 1.5 times as wide as it is tall, and so is the core inside it.
Symbol inputs, the strobe
and ``rst_sym_n`` sit on the west edge, the output stream on the east edge,
the report port and the ring on the north edge, and the scan ports on the
south edge. ``clk_sym`` enters at the south-west corner.

* The coefficient banks form a column on the east edge with their pins facing
  west to the prefilter. The output pins sit on the east edge below them.
* The accumulators sit on the north edge next to the coefficient banks, each
  with a 12 um channel on its pin side. The north-row macros are flipped so
  that their clock pins lie at their south ends.
* The report FIFO and the pilot log sit on the north edge under the report
  pins.
* The plan banks sit at the south end of the west edge, near the clock pin,
  mirrored so that their pins face east.

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 straps that also
reach the macros' M4 supply pins, and a mesh on M8 and M9 fed at the block's
M9 pins.

7 Budgets
=========

7.1 Register to register
------------------------

One ``clk_sym`` period of 1111 ps leaves about 800 ps for logic and wire at
the slow corner. The remainder is 30 ps of uncertainty, about 105 ps of scan
flop clock-to-output with derate, 32 ps of setup through the scan mux and
about 22 ps of derate on the unshared part of the clock tree. The Farrow and
the prefilter are pipelined to that figure.

7.2 Ports
---------

The symbol inputs leave 666 ps inside the block, so each goes straight into
a pin register. The outputs leave 611 ps, so flip-flops drive the pins
directly, except that ``s_axis_*_tready`` is its flip-flop gated with the
synchronized reset. The strobe leaves 556 ps and also goes straight into a
register.

7.3 Size and area
-----------------

The plan estimated about 49,000 synthesized cells at TAPS = 3, with the
prefilter at about 18,000 and about 6,000 for each further tap. About 6,000
hold buffers at the 1,255 macro inputs, the scan flops and the clock tree
come after synthesis and are counted in the core area but not in the size.
The core area follows from 53% utilization of the cell and macro area, at an
aspect ratio of 1.5.

7.4 Power
---------

Static IR drop must stay within 3% of the supply on each rail. The macros
are counted at 4 mW for each 64x256 and 128x64 macro and 2 mW for each
256x32 macro. In the gateway chip the block's drop adds to the top level's,
so the block keeps well inside its share.

8 Outline and RTL freeze
========================

The RTL is frozen at the commit that adds this section. After freeze an RTL
change needs a reason from a report, a review or a failing test. The outline
joins the limits at freeze, and is derived from the starting utilization of
53% in the following table, from the first synthesis at TAPS = 2 (48,588
cells and 5,860 flip-flops).

=============================================== ===========
Area                                            um2
=============================================== ===========
Synthesized cells                               6,242
Scan flops, 5,860 x (0.3645 - 0.2916)           427
SRAM input hold cells, 6,000 x 0.0729           437
Clock tree, 300 buffers x 0.13                  40
Tap and end cells, 2,500 x 0.0292               73
Eight macros                                    7,639
Total                                           14,858
=============================================== ===========

At 53% the core takes 28,034 um2, which at 1.5 : 1 is 205.1 x 136.7 um. The
height is rounded to 508 rows of 0.27 um, a count of 4 modulo 8 at which the
north-row macros sit flush with the core edge with their M4 pins on track,
and the width to 1.5 times the height on the 0.108 um grid of two sites. The
frozen outline is given in the following table.

==================== ==============================================
Outline              Size
==================== ==============================================
Core                 205.740 x 137.160 um
Core margin          2.160 um west, south and east, 0.720 um north
Die                  210.060 x 140.040 um
Core utilization     52.7% with allowances
==================== ==============================================

The north margin is a third of the others, so that the die has the core's
aspect of 1.5 : 1 while rows and tracks keep their phase from the die
origin. Releases 1.0.1 and 1.1 were built with 2.160 um on every side, a
die of 210.060 x 141.480 um (1.485 : 1).

9 Release 1.1 ECO
=================

Release 1.1 adds the ``FREEZE`` field of ``ADAPT`` and version 2 in ``ID``
(section 7.3 and 8.2 of the interface specification) as a functional ECO on
the routed database of release 1.0.1. The RTL and flow of release 1.0.1 stay
frozen, so that ``make`` rebuilds that database exactly, and the change is
applied by scripts on it.

9.1 Form
--------

The sweep samples ``FREEZE`` into ``sweep_freeze`` in the cycle in which it
loads ``sweep_mu``, on the same ungated clock and enable, so no clock gate
is added. A frozen sweep loads the load-flag register of the compute cycle
with 1, which clears the accumulators through the existing write path, and
the compute register takes the read coefficient instead of the updated one.
The select sits after the saturation, where ``sweep_freeze`` has been steady
for the whole sweep, so the adder path keeps its gates. The ``FREEZE`` bit
joins the ``ADAPT`` register behind its gate, and the read-back cones of
``ID`` and ``ADAPT`` end at the ring read data register.

9.2 Patch
---------

The files in ``eco/`` hold the change as patches of the RTL, the model, the
testbench and the design file, which ``make eco-src`` applies to a copy in
``build/eco/src``. The copy is synthesized by the release script. The patch
is derived by ``eco/derive_patch.py`` from the netlist of the release
database and the new netlist. Registers, clock gate enables, macro inputs
and outputs are compare points, paired by name, and the cut points are the
register and macro outputs and the inputs, with ``scan_en`` held at 0. A
compare point whose function differs is patched in one of two ways. Where
its new function is the old one under one value of a new register and an
existing net or a constant under the other, a select is put in front of its
old input. Otherwise its fan-in cone is copied from the new netlist down to
cut points and to nets of the database that are proved equal. Gates left
without a load are removed. Equality is decided by SAT (``python-sat``,
installed into ``build/eco/python``), and the patched netlist is proved
equal to the new one at every compare point before it is used. The
script's failing case, ``make eco-patch-bad``, leaves out one changed point.

9.3 Layout
----------

``eco/apply_patch.tcl`` starts from the final database of release 1.0.1.
It removes the fill, adds the patch, joins each new flop to a different
``clk_sym`` chain of 403 flops ahead of the nearest chain flop, and places
new cells at the mean of the cells that they connect to. Start cells are
locked around every legalization and ``dont_touch`` through repair, which
may only size new cells. New cells keep two sites clear on each side, and
the nets of changed pins and of every cell within a micron of a new cell
are rerouted, with the DRT-1231 retry of the release ECO stage. The release
scripts then repair hold on extracted wires and add fill, netlist, SPEF and
GDS in ``build/eco/flow``.

10 Releases 2.0 and 2.1: the compact derivative
================================================

The derivative ``grapnel_mod_c`` carries the block's function (the RTL in
``rtl/``, which holds release 1.1's ECO, ``TAPS`` = 2, ``ID`` version 2) in a
smaller outline, with spare cells and decap in its
base layers for later metal-only changes. Clocks and periods, modes, port
budgets and pin edges, latency and throughput, the 16 scan chains, the
``clk_sym`` insertion and skew limits, the drop limit, the layers and the
ban on SLVT cells are those of the release. Its rules are in
``flow/compact.mk`` and its build folder is ``build/compact``.

10.1 Outline
------------

The outline follows from 65% starting utilization by the method of section
8, with the release 1.1 netlist (47,470 cells, 5,893 flip-flops, 6,091 um2
of cells) and lines for spares and decap, in the following table.

=============================================== ===========
Area                                            um2
=============================================== ===========
Synthesized cells                               6,091
Scan flops, 5,893 x (0.3645 - 0.2916)           430
SRAM input hold cells, 6,000 x 0.0729           437
Clock tree, 300 buffers x 0.13                  40
Tap and end cells, 2,100 x 0.0292               61
Spare clusters, 54 x 1.633                      88
Decap                                           115
Eight macros                                    7,639
Total                                           14,901
=============================================== ===========

At 65% the core takes 22,925 um2, which at 1.5 : 1 is 185.4 x 123.6 um.
Rounded as in section 8 to a row count of 4 modulo 8, 460 rows give the
outline in the following table. The die limit of the derivative's sign-off
limits (at most 24,500 um2) was set from this rounded result, since the
next lower count, 452 rows, gives about 66% placed utilization with spares,
above the floorplan check's ceiling of 65%. The floorplan check adds the
1,110 um2 of scan, hold cells, tree, spares and decap to the area that it
finds at the floorplan.

==================== ===============================================================
Outline              Size
==================== ===============================================================
Core                 186.300 x 124.200 um
Core margin          2.160 um west, south and east, 0.720 um north
Die                  190.620 x 127.080 um, 24,224 um2 (18.5% less than release 1.0)
Core utilization     64.4% with allowances
==================== ===============================================================

The margins are those of section 8, so the die is 1.5 : 1. Release 2.0 was
built with 2.160 um on every side, a die of 190.620 x 128.520 um
(1.483 : 1).

10.2 Floorplan
--------------

The floorplan script is the release's, and the arrangement of section 6
scales to the smaller core, as in the following table (lower-left and
upper-right corners in um, from the die origin).

===================== ================ ============ =============================
Macro                 Orientation      Pins         Box
===================== ================ ============ =============================
``u_coef_bank1``      MX               west         155.21, 79.56 to 188.46, 126.36
``u_coef_bank0``      R0               west         155.21, 32.74 to 188.46, 79.54
``u_accum_v``         MX               west         109.96, 79.56 to 143.21, 126.36
``u_accum_h``         MX               west         64.71, 79.56 to 97.96, 126.36
``u_pilot_log``       MX               west         44.35, 84.36 to 52.71, 126.36
``u_report_fifo_ram`` R180             east         2.16, 104.76 to 18.88, 126.36
``u_dwell_bank1``     MY               east         2.16, 45.26 to 10.52, 87.26
``u_dwell_bank0``     MY               east         2.16, 2.16 to 10.52, 44.16
===================== ================ ============ =============================

The coefficient column takes three quarters of the east edge, and the
output pins sit on the quarter below it. The two plan banks, stacked a halo
apart, take the west edge from the south corner to 87.3 um; the 92 symbol
input, strobe and ``rst_sym_n`` pins sit between them and the report FIFO,
from 89.3 to 98.0 um. ``clk_sym`` enters on the south edge 12.6 um from the
south-west corner. The grid keeps its layers and pitches (M1 and M2 rails,
M5 straps at 2.7 um, M8 and M9 mesh at 10.8 um fed at the M9 pins), and the
placement density stays at 0.62.

The clock trunk runs from the pin to the sinks' centroid as in section 5.3;
in the smaller core it is shorter, and the insertion budget of that section
stays.

10.3 Spare cells
----------------

After global placement, ``flow/spares.tcl`` lays a cluster at each point of
a grid of about 18 um (the pitch is stretched to divide the core: 18.63 x
17.74 um), on the nearest row within half a pitch. Points over a macro or
its keep-out with no row within reach get no cluster, so the north row of
macros leaves 23 of the 70 points empty, and 47 clusters are laid. Each
cluster sits in one row, with a site between cells, and holds:

==================== ============================= =====
Role                 Cell                          Count
==================== ============================= =====
``nand2_0``, ``_1``  ``NAND2x1_ASAP7_75t_R``       2
``nor2_0``, ``_1``   ``NOR2x1_ASAP7_75t_R``        2
``inv_0``, ``inv_1`` ``INVx1``, ``INVx2`` (RVT)    2
``aoi22``            ``AOI22x1_ASAP7_75t_R``       1
``oai22``            ``OAI22x1_ASAP7_75t_R``       1
``ao22``             ``AO22x1_ASAP7_75t_R``        1
``buf``              ``BUFx2_ASAP7_75t_R``         1
``gate``             ``ICGx2_ASAP7_75t_L``         1
``flop``             ``SDFHx1_ASAP7_75t_R``        1
``tie``              ``TIELOx1_ASAP7_75t_R``       1
==================== ============================= =====

Cells are named ``spare_x<column>_y<row>_<role>``. Every input, the clock
gate's test enable and clock and the flop's clock, scan enable and scan
input among them, is tied low by the cluster's own tie cell, whose net is
``dont_touch``; outputs are open. Gates and the tie cell are ``dont_touch``;
the flop is not, since a ``dont_touch`` flop stops the tree builder, and it
is on no chain. A spare flop is clocked through its cluster's gate: a metal
change joins the gate's clock pin to the nearest ``clk_sym`` tree net and the
gate's output to the flop, since the flow's gate clones reach only 16 um and
metal cannot add a clone. The 47 clusters hold 564 spare cells and 47 tie
cells, 1.3% of the cell count, 77 um2.

The pool serves fixes of a few tens of gates and a few flops: each unit
finds the clusters listed in the derivative's spare table (section 4 of
its record) within 10 um of the middle 80% of its cells. A change the size
of release 1.1 (128 selects at one register, 264 cells) stays an all-layer
ECO, since no region holds that many spares within reach.

The floorplan and scan check and the shift simulation know the spares by
name: spare flops are left out of the chain counts when their clock, scan
enable and scan input are tied low and their output is open, and fail
otherwise (``make compact-spares-bad``).

10.4 Decap
----------

``flow/decap.tcl`` runs on the globally routed and repaired database,
before detailed routing. Static drop does not depend on capacitance, so the
total is derived from the charge of the worst cycle as an estimate, not a
signed-off figure: at the coefficient swap every coefficient register may
change, and the cone from those registers to the next registers (the
multipliers' partial products and the adder trees) switches in that cycle.
Half of the cone's net capacitance is taken to switch, and the decap is
sized to deliver that charge alone with a local droop of 10% of 0.7 V; the
grid and the cells that do not switch come on top. A decap cell's
capacitance is its fins times the gate capacitance of a fin, taken from
``INVx1``'s input in the SS library.

The cells (``DECAPx10``, ``x6`` and ``x4``, RVT) go into the free sites that
placement and repair left, in regions of 20 um: each gap gets decap over at
most half of its sites from its west end, so every region keeps at least
half of its free sites for the post-route round, and a region's share of
the total follows its free sites. No decap goes within 22 um of a macro's
pin side (the 12 um channel and 10 um beyond) or into a gap under 30 um
between two macros, where the 1,255 macro inputs take their hold cells.
Decap stops at 64.5% placed utilization, which leaves 0.5% of the core
below the floorplan check's 65% ceiling for the round's cells. The cells
are placed FIRM, counted in the floorplan check's placed area, and the ECO
scripts remove only ``FILLER`` cells. The free sites by region are reported
before and after the post-route round, whose decap count must not change.

10.5 Names
----------

The tree script names the buffers that it puts before a macro clock pin
after the Tcl handle of the macro's instance, which holds a memory address,
so two builds name them differently. ``flow/rename.tcl``, a derivative-only
step after the tree, names each such buffer ``<macro instance>_clock_buffer_<stage>``
and its output net ``<buffer>_net``, and fails if any name with an address
is left. The releases keep the address names, since their tree script and
stages stay as they are.

10.6 Stages and releases
------------------------

The derivative runs the release stage scripts unchanged with its own
settings. Where a derivative step edits a release stage's output, the
release script runs in a side folder (``build/compact/gpl``, ``cts`` and
``grt``) and the derivative step writes the stage database in
``build/compact/flow``: spares after global placement, the renaming after
the tree, decap after global routing. Every input of a release stage stays
byte for byte as at release 1.1, so ``make signoff`` and ``make eco-signoff``
rebuild releases 1.0.1 and 1.1 unchanged; ``scripts/release_stamps.sh``
compares their content stamps at two commits. CI's flow slot runs the
derivative's synthesis, placement with spares, the early check and the
floorplan and scan check; the function groups stay as they are.
