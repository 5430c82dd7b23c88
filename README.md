# Grapnel-MOD

Grapnel-MOD is one slice of a DVB-S2X gateway modulator. It frames two
polarizations of one feeder-link carrier into the beam-hopping superframe,
scrambles them, aligns the V path to the H path with an integer delay and a
cubic Farrow interpolator, and cancels cross-polar leakage with an adaptive
2x2 complex prefilter, at one symbol per polarization in every cycle of a
900 MHz clock. It is built flat as the block `grapnel_mod` on the ASAP7 kit
without SLVT cells, with about 50,000 cells and eight SRAM macros, by the
project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture shows the routed block of run F5 with fill: the coefficient banks in the
east column, the accumulators, pilot log and report FIFO on the north edge,
and the plan banks at the south end of the west edge.

## Status

Release 2.1 is the compact derivative `grapnel_mod_c` laid out again with
two faults of release 2.0 mended and a die of the specification's aspect,
190.620 x 127.080 um (1.500 : 1, 24,224 um2). The framer now discards the
beats that an underrun or a cut frame left owed even when no beat is
presented at the inspecting edge, where release 2.0 started a dummy frame,
and `s_axis_*_tready`, `rpt_ready` and `ring_in_ready` are 0 from the first
edge at which the logic behind the port is in reset. Its layout is run L5,
on the sources of commit fc7d177: a clean clone of that commit ran the
steps of `make compact-signoff` (`make compact-final compact-views
compact-scripts compact-spares-bad compact-decap-bad`, then `signoff run
signoff/grapnel_mod_c.toml -j 8 --record`, the sign-off command at 8 jobs,
and `make compact-metal-rules`), on a build folder whose stages up to
detailed routing, with the same inputs, a clean clone of commit eae3d94
had made from empty. It gave **SIGNOFF PASS grapnel_mod_c** (28 passed),
every project script passed on it, and the metal rules check passed its
width rows and failed on the gaps at short edges below. No release build
of release 2.1 from an empty build folder has been run, so it has no
release commit, and its figures are those of the development run L5. The
mends and their tests are recorded in `runs/respin.rst`, and L5 in
`runs/rules.rst`, section 6.

The layouts of runs F4, F5, K3 and L3, and release 1.1's ECO on F5, drew
the `clk_sym` trunk 48 nm wide on M5 and 64 nm on M6 and M7, which breaks
rules M5.W.3 to M7.W.3 of the kit. The sign-off command's deck did not
find it: it reads those rules only on pieces shorter than 481 nm and in
the windows that it draws. The clock trunk's non-default rule now keeps
the layers' own width and doubles only the spacing, and the post-route
round sizes cells on paths under a setup margin of 10 ps on the extracted
wires before its hold repair. The project's check of the kit's metal
rules over the whole die (`scripts/check_metal_rules.py`) measures those
widths at every length, and the gaps at short edges on M1 to M3 (rules
M1.S.1 to M1.S.6), whose markers the deck drops. On L5 and on run M2, the
full-size block `grapnel_mod` of the same commit (**SIGNOFF PASS
grapnel_mod**, 28 passed, with `--record`, after a first run had failed
only `record`, since setup at SS rose from M1's +5.8 ps to +48.8 ps), it
found no width fault on M4 to M7, and
failed on 22,080 and 22,136 gaps at short edges that the router leaves on
M1 and M3, a miss listed in `signoff/pending`. Those gaps belong to the
same five rules that the platform's stock `gcd` block breaks (138
markers). The record is `runs/rules.rst`.

Release 2.0 is commit 75cf2be, the same derivative with the two faults and
a die of 190.620 x 128.520 um (1.483 : 1): run K3 in `runs/runs.rst`, a
clean clone of that commit built by
`make compact-signoff SIGNOFF_FLAGS=--release`, gave **SIGNOFF PASS
grapnel_mod_c** (29 checks passed, 5 not applicable) with the release bars,
and every project script passed on it (`runs/compact.rst`).

The block is also signed off in two earlier releases. Release 1.1 is commit 87a84c4:
run E5 in `runs/runs.rst`, a clean clone of that commit built from an empty
`build/` by `make eco-signoff SIGNOFF_FLAGS=--release`, gave **SIGNOFF
PASS** (31 checks passed, 3 not applicable) with the release bars on the
`FREEZE` ECO of the release 1.0.1 database, and every project script passed
on it. Release 1.0.1 is commit 703d049: run F5, a clean clone built by
`make signoff SIGNOFF_FLAGS=--release`, gave **SIGNOFF PASS** (30 checks
passed, 4 not applicable), and every project script passed on it, the
timing model check of all five models included. The figures of the
following table come from F5, the release 1.0.1 build; those of release 1.1
are in its section below.

The RTL of releases 1.0 to 2.0 was frozen as of commit 6ef8d2c, and
release 1.1's ECO was a set of patches in `eco/`. The sources now hold that
ECO and release 2.1's two mends. The outline of release 1.0.1, derived from
53% starting utilization at 1.5 : 1 in section 8 of `doc/plan.rst`, is a
core of 205.740 x 137.160 um in a die of 210.060 x 141.480 um, whose aspect
is 1.485 : 1 (the Outline row below).

The following table lists the targets of the specification against what
run F5 measured. Timing through the SRAMs rests on their typical-only views
widened by a 10% cell derate, so those paths are estimates.

| Target                                   | Limit                       | Measured                               | Source                   |
|------------------------------------------|-----------------------------|----------------------------------------|--------------------------|
| `clk_sym` setup at SS, `func`            | met at 1111 ps, 5% OCV      | +27.4 ps WNS, extracted (estimate)     | sign-off                 |
| Hold at FF, both modes                   | met with 8 ps uncertainty   | +7.0 ps (SS +30.4, TT +18.7)           | sign-off                 |
| Scan shift at 10 ns, 16 chains           | met                         | setup +6.39 ns at SS, hold as above    | sign-off                 |
| Port budgets                             | 445, 500, 555 ps, 2.0, 5.5 ns | met, every port constrained          | sign-off                 |
| Slew, capacitance, fanout                | Liberty limits              | met in every mode and corner           | sign-off                 |
| `clk_sym` insertion, skew at SS          | 350 ps, 80 ps               | 309.8 ps, 53.6 ps                      | `clock_report.tcl`       |
| Clock-pin slew at TT                     | 60 ps                       | 42.3 ps                                | sign-off                 |
| DRC, LVS, routing                        | clean                       | M5.W.3 to M7.W.3 broken along the clock trunk, LVS clean | sign-off, `check_metal_rules.py` |
| Static IR drop, per rail                 | 3%                          | 0.84% worst rail (conservative)        | sign-off                 |
| Power at the workload                    | -                           | 61.1 mW, 44.7 mW of it in macros       | sign-off                 |
| Scan shift, 16 chains                    | every bit                   | 2,637 bits on 16 chains pass           | `scan_shift_sim.sh`      |
| Size                                     | about 50,000 cells          | 46,955 synthesized, 49,414 placed      | sign-off                 |
| Testbench on RTL and both netlists       | every run passes            | 11 runs, RTL and both netlists         | sign-off                 |
| Planted faults                           | each caught                 | 4 of 4                                 | sign-off                 |
| Throughput                               | 1 symbol/cycle each path    | 1.0000                                 | bench `workload`         |
| Symbol latency                           | fixed, at most 24 cycles    | 22 in every run                        | bench                    |
| No SLVT instance                         | none at any checkpoint      | none in 12 checkpoints and 2 netlists  | `check_no_slvt.sh`       |
| Starting utilization                     | 53%                         | 52.0% at the floorplan                 | `check_floorplan.tcl`    |
| Outline                                  | 1.5 : 1, frozen             | 210.060 x 141.480 um die, 1.485 : 1 (core 1.500); missed, met in release 2.1 | `check_floorplan.tcl` |
| Timing abstract for the top level        | hand-off view               | 5 pairs, at most 0.01 ps optimistic    | `check_abstract.tcl`     |

The power figure adds each macro's configured 4 mW (64x256, 128x64) or
2 mW (256x32) to its Liberty power, so the macro share of 44.7 mW is more
than the 26 mW that the specification's figures sum to, and the IR drop is
conservative for that reason.

Closed: every target above but DRC, whose M5.W.3 to M7.W.3 fault the
released layouts carry, and the outline, which releases 1.0 to 2.0 missed
in their die and release 2.1 meets; the hand-off views with a max
and a min timing model for each mode and corner and their check; the
planted faults; the two faults of release 2.0 in the RTL; releases 1.0,
1.0.1, 1.1 (the `FREEZE` ECO below) and 2.0 (the compact derivative,
release build K3); and release 2.1's layout L5 with the trunk at the
layers' width, signed off by the command, as is the full-size block's M2.
Open: release 2.1's release build from an empty build folder, which has
not been run, so release 2.1 has no release commit yet. The gaps at short
edges on M1 and M3 (22,080 in L5, 22,136 in M2) are a miss of the metal
rules check, listed in `signoff/pending`, and `make signoff` and
`make compact-signoff` fail on them after the sign-off command. The DRC
deck of the command checks a fifth of the die's windows, and timing
through the SRAMs rests on typical-only views. What the
model check leaves out is listed in `runs/views.rst`, section 4, and what
the ECO leaves unchecked in `runs/eco.rst`, section 7: among it, two clock
buffers of the release flow are named after a memory address, so their
names differ between builds. Open in releases 2.0 and 2.1
(`runs/compact.rst`, section 11, and `runs/respin.rst`, section 8): the
decap total is an estimate and its report names the wrong bound, and the
spares were not exercised by a metal-only change. CI took 31.7 minutes at release 2.0, over
the 20-minute aim; its function groups now run once, and `.ci/run` on a
clean clone of commit 22b305b with an empty `HOME` passed in 1,053 s
(17.6 minutes) alone on the development machine, with the metal rules
check's failing case.

## Releases

### Release 2.1

Release 2.1 is the derivative of release 2.0 built again from its RTL, with
three changes to the design. The framer starts the discard of owed beats at
every inspecting edge at which beats are owed, unless the beat of the edge
before was taken there (section 4.1 of `doc/interface.rst`), and starts no
dummy frame while beats are owed. The ready outputs of the symbol inputs,
the report port and the ring input are gated with their domain's
synchronized reset (sections 7.4 and 9). The north margin of the die is a
third of the others (`NORTH_MARGIN` = 0.720 um), so that the die is
190.620 x 127.080 um, 1.500 : 1, and the floorplan check tests the die's
aspect as well as the core's (section 10.1 of `doc/plan.rst`). The sources
now hold release 1.1's ECO, so `rtl/` is synthesized directly. The bench
gained the tests `owed_discard`, `owed_after_payload` and
`reset_ready_sym`, `_rpt` and `_ring`, which open the frames and reset runs,
and each fails on the RTL before the mends (`runs/respin.rst`, section 1).

Its flow draws the `clk_sym` trunk at the layers' own width with double
spacing (section 5.3 of `doc/plan.rst`), and its post-route round sizes
cells on paths under 10 ps of setup at SS on the extracted wires, by drive
strength and threshold voltage only, before it repairs hold. Run L4, the
first layout with the narrower trunk, missed setup at SS by 3.6 ps at
`u_coef_bank1`'s write data, where a `BUFx2` hold buffer drives both
banks' pins over a long net; the sizing is the mend. The earlier runs L2
and L3 of `runs/respin.rst` drew the 48 nm trunk; the spacing stage that
L3 ran beside it, the post-route round's rule-spacing steps and their
failing case (`flow/eco_spacing.tcl`, `flow/rule_spacing_move.tcl`,
`flow/rule_spacing.tcl`, `tests/cases/rule_spacing_near.tcl`) stay in the
tree, out of the build and CI, and run at commit 0d2125b
(`make spacing`, `make check-rule-spacing-bad`).

L5 ran the post-route round (four cells sized, two hold buffers added,
320 nets rerouted, no marker), the final stage, the views, model checks
(all five pairs at most 0.01 ps optimistic) and every project script,
which passed: the shift simulation of 16 chains with the spares left
out, the clock report, the floorplan and scan check (aspect 1.5000 for
core and die), the SLVT ban on 12 checkpoints and two netlists, the
four-state run, and the failing cases of the spare, decap and model
checks. The sign-off command then gave

    SIGNOFF PASS grapnel_mod_c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

`lock` is not applicable in a clean clone, and `record` wrote the run's
figures to `runs/signoff.csv`. The figures of the following table come
from L5's sign-off reports, its clock report and the metal rules check
(`runs/rules.rst`, section 6), against release 2.0's development run K1.

| Figure                                   | Limit or goal        | Release 2.0 (K1)       | Release 2.1 (L5)       |
|------------------------------------------|----------------------|------------------------|------------------------|
| Sign-off command                         | SIGNOFF PASS         | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed |
| Die                                      | 1.5 : 1, at most 24,500 um2 | 190.620 x 128.520 um, 1.483 : 1 | 190.620 x 127.080 um, 1.500 : 1, 24,224 um2 |
| `clk_sym` setup at SS, `func`            | met                  | +25.7 ps               | +29.2 ps               |
| Setup at TT and FF, `func`               | met                  | +311.4, +418.8 ps      | +316.6, +400.7 ps      |
| Hold at FF, both modes                   | met                  | +10.3 ps               | +10.1 ps               |
| `clk_sym` insertion, skew at SS          | 350 ps, 80 ps        | 318.6 ps, 51.1 ps      | 304.6 ps, 62.9 ps      |
| Static IR drop, worst rail               | 3%                   | 0.82%                  | 0.82%                  |
| Power at the workload                    | -                    | 60.97 mW               | 60.96 mW               |
| Wire length                              | -                    | 357,556 um             | 367,333 um             |
| Synthesized cells                        | about 50,000         | 47,462                 | 47,547                 |
| Spare cells, decap cells                 | -                    | 611 in 47 clusters, 1,135 | 611 in 47 clusters, 938 |
| Planted faults                           | each caught          | 5 of 5                 | 5 of 5                 |
| Surviving mutants                        | each gets a test     | 3                      | 4                      |
| M4.W.3 to M7.W.3 over the whole die      | no marker            | broken along the 48 nm trunk, not counted | 0     |
| Gaps at short edges on M1 to M3          | no class beyond the stock block's | not measured | 22,080 in the stock block's five rules; the check fails, listed miss |

The worst setup path at SS runs from the sequencer's `PLAN_READY` sample
to `u_coef_bank1`'s write data, and the worst hold path at FF from the
port `s_axis_h_tvalid` to the H framer's `beat_valid`. The fourth
surviving mutant inverts `answered` in the ring node's refusal term; a
trial test did not kill it, and it is listed with the others in
`runs/respin.rst`, section 8.

![Release 2.1 with spares and decap](doc/respin_marked.png)

The picture marks the 611 spare cells in red and the 938 decap cells in
blue on the routed derivative of run L5 (`flow/layout_marked.py`);
`doc/respin_layout.png` is the plain layout.

### Release 2.0

Release 2.0 is the compact derivative `grapnel_mod_c`, for the gateway chip
that carries four slices: release 1.1's function (the frozen RTL with
`eco/rtl.patch`, `TAPS` = 2, `ID` version 2, synthesized by the release
script) in a core of 186.300 x 124.200 um and a die of 190.620 x 128.520 um
(24,499 um2, 17.6% less than release 1.0), from 65% starting utilization,
with 47 spare clusters (611 cells) and 1,135 decap cells in its base layers
for metal-only changes. Clocks, modes, port budgets, pin edges, latency,
the 16 chains, the insertion and skew limits, the drop limit, the layers
and the ban on SLVT cells are unchanged. The plan is section 10 of
`doc/plan.rst`, the review's cases R18 to R22 are in section 6 of
`doc/design_review.rst`, the runs are recorded in `runs/compact.rst`, and
the datasheet's section 11 gives its outline, pins, clock latencies,
chains, spares and decap. Its rules are `flow/compact.mk`, its build folder
`build/compact`, and its sign-off configuration `signoff/grapnel_mod_c.toml`
with the locked `signoff/grapnel_mod_c.limits.toml` (the base limits with a
die area of at most 24,500 um2).

The development run K1 gave `SIGNOFF PASS grapnel_mod_c: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record` with
`make compact-signoff SIGNOFF_FLAGS=--record` (9,199 s), and every project
script passed on it. The first release build, K2 (a clean clone of commit
1ade66e), repeated K1 but failed `record`, because the recorded figures were
committed after it (`runs/compact.rst`, section 8).

Release 2.0 is commit 75cf2be, which holds the record. The release build K3
is a clean clone of it with an empty `build/`, which ran
`make compact-signoff SIGNOFF_FLAGS=--release` alone on the machine in
20,562 s. Its netlists and DEF are byte for byte those of K1 and K2 (the
renaming holds), its views, model checks and project scripts passed, and
the sign-off command ended with
`SIGNOFF PASS grapnel_mod_c: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels`.
`lock` is not applicable because a clean clone has no lock beside it; in
the development checkout `signoff lock` passes. The figures of the
following table come from K1 (`runs/compact.rst`, sections 6 and 10), and
K3's printed figures equal them.

| Figure                                   | Limit or goal        | Release 1.1 (E5)   | Release 2.0 (K1)       |
|------------------------------------------|----------------------|--------------------|------------------------|
| Sign-off command                         | SIGNOFF PASS         | SIGNOFF PASS, 31 passed | K3 release build: SIGNOFF PASS, 29 passed |
| Die area                                 | at most 24,500 um2 (2.0) | 29,719 um2     | 24,498 um2             |
| Placed utilization with decap            | at most 65%          | 51.9%              | 64.5%                  |
| `clk_sym` setup at SS, `func`            | met                  | +21.4 ps           | +25.7 ps               |
| Hold at FF, both modes                   | met                  | +6.5 ps            | +10.3 ps               |
| `clk_sym` insertion, skew at SS          | 350 ps, 80 ps        | 310.7 ps, 53.9 ps  | 318.6 ps, 51.1 ps      |
| Static IR drop, worst rail               | 3%                   | 0.84%              | 0.82%                  |
| Power at the workload                    | -                    | 61.08 mW           | 60.97 mW               |
| Wire length                              | -                    | 356,387 um         | 357,556 um             |
| Longest scan chain, shift simulation     | 404, every bit       | 404, pass          | 404, pass, spares left out |
| Spare cells, decap cells                 | -                    | none               | 611 in 47 clusters, 1,135 |
| Timing models                            | at most 5 ps optimistic | 0.01 ps         | 0.01 ps                |
| Planted faults                           | each caught          | 5 of 5             | 5 of 5                 |

![Compact derivative with spares and decap](doc/compact_marked.png)

The picture marks the 611 spare cells in red and the 1,135 decap cells in
blue on the routed derivative of run K1 (`flow/layout_marked.py`);
`doc/compact_layout.png` is the plain layout and `doc/compact_congestion.png`
the congestion map of its global route (`make compact-map-grt`, scaled to
1200 pixels with ImageMagick).

What stays open in release 2.0 is listed in `runs/compact.rst`, section 11.
At commit 75cf2be the stage inputs of releases 1.0.1 and 1.1 are byte for
byte those of commit 87a84c4, which `make release-stamps`
(`scripts/release_stamps.sh`, whose rules run at that commit) shows by
building the content stamps of all 18 release stages at both commits
(section 7 of the record), and they keep the two address-named clock
buffers, which only the derivative renames.

### Release 1.1

Release 1.1 adds the `FREEZE` field in bit 7 of `ADAPT` and version 2 in
`ID` (sections 7.3 and 8.2 of `doc/interface.rst`) as a functional ECO on
the routed database of release 1.0.1. The RTL and flow of release 1.0.1
are unchanged, so `make` still rebuilds that database exactly, apart from
the names of two clock buffers (`runs/eco.rst`, section 7). The change
lives in `eco/`: patches of the RTL, model, testbench and design file that
`make eco-src` applies to a copy in `build/eco/src`, the patch derivation
(`eco/derive_patch.py`, proved by SAT with `python-sat`), the stage on the
routed database (`eco/apply_patch.tcl`, followed by the release hold round,
fill and stream in `build/eco/flow`) and the make rules (`eco/eco.mk`). Its
sign-off configuration is `signoff/grapnel_mod_eco.toml`, with the locked
limits, a `[frozen]` table against the release 1.0.1 database and its own
goals (no start cell moved, at most twice the patch's 264 cells added).
The method is section 9 of `doc/plan.rst`, and the runs that led to it are
recorded in `runs/eco.rst`.

Release 1.1 is commit 87a84c4, run E5. A clean clone of that commit with
an empty `build/` ran `make eco-signoff SIGNOFF_FLAGS=--release` on
2026-12-24 in 13,312 s (3 h 42 min): it rebuilt release 1.0.1, derived and
proved the patch again, applied it, wrote and checked the views, ran the
project's scripts and then the sign-off command, which gave
`SIGNOFF PASS grapnel_mod_eco: 31 passed; not applicable: antenna,
rebuilt, levels`, with `frozen`, `equiv` and `record` applicable and
passed. The figures of the following table come from E5 (`runs/eco.rst`,
sections 5 and 8); the development run E4 gave the same.

| Figure                                   | Limit or goal        | Run E5                                 |
|------------------------------------------|----------------------|----------------------------------------|
| Sign-off command, release bars           | SIGNOFF PASS         | SIGNOFF PASS, 31 passed, 3 not applicable |
| `clk_sym` setup at SS, `func`            | met                  | +21.4 ps (release 1.0.1: +27.4 ps)     |
| Hold at FF, both modes                   | met                  | +6.5 ps (release 1.0.1: +7.0 ps)       |
| Equivalence with the patched RTL's netlist | every point proved | 5,893 registers, 1,263 macro inputs, 106 outputs |
| `frozen` against release 1.0.1           | no change            | placement, pins, pin order, outline, clock tree unchanged |
| Start cells moved, cells added           | 0, at most 528       | 0, 298 (17 removed, 0 resized)         |
| Planted faults                           | each caught          | 5 of 5, the ECO's own included         |
| `clk_sym` insertion, skew at SS          | 350 ps, 80 ps        | 310.7 ps, 53.9 ps                      |
| Longest scan chain                       | 404                  | 404, shift simulation passes 16 chains |
| Power at the workload, IR drop           | -, 3%                | 61.08 mW, 0.84%                        |
| Timing models                            | at most 5 ps optimistic | 0.01 ps in all five pairs           |

The picture `doc/layout_eco.png` marks the 298 cells that the ECO added.

What stays open in release 1.1 is listed in `runs/eco.rst`, section 7:
the bench checks three beams directly in the mid-sweep case, the patch's
proof and `equiv` hold `scan_en` at 0, the bench places `ADAPT` writes on
the symbol edge that it predicts from the ring crossing (the specification
gives no landing cycle, and `MU` and `LOG_SHIFT` now follow that edge too),
and two clock buffers of the release flow are named after a memory address,
so their names differ between builds. The three surviving mutants of the
release stay.

### Release 1.0.1

Release 1.0.1 is commit 703d049, run F5. It changes only the hand-off
timing models and their check: the RTL, constraints and flow up to the
final database are those of release 1.0, and F5 rebuilt the same database.
Each mode and corner now ships a max library, with the latest
clock-to-output arcs, and a min library, with the earliest, read by the
chip as that corner's `-max` and `-min` library. `make check-abstract`
times all five pairs against the flat netlist and SPEF in their own mode
and corner and requires that no port reads more than 5 ps better in the
model than flat, in setup or in hold. On F5 the largest optimism was
0.01 ps. Its failing case, `make check-abstract-bad`, rejects the release
1.0 form, in which the latest arcs also served hold (up to 16.08 ps
optimistic at FF), and a model without the arcs of one input. The change
and its figures are recorded in `runs/views.rst`.

A clean clone of commit 703d049 with an empty `build/` ran
`make signoff SIGNOFF_FLAGS=--release` in 9,475 s (158 minutes) and gave
`SIGNOFF PASS grapnel_mod: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`, with the views and both abstract check targets passing.

### Release 1.0

Release 1.0 is commit 3c6a0f2, run F4. A clean clone built it with
`make signoff SIGNOFF_FLAGS=--release` on 2026-12-23 and gave the same
verdict. Its record is section 5 of `runs/rebuild.rst`. The synthesis to
detailed routing stages of that build were made at commit 0d4d7b7 from an
empty `build/`, and their inputs are the same at 3c6a0f2. Its timing models
held one clock-to-output arc for setup and hold alike, which release 1.0.1
replaces.

Three mutants survive: a stuck dwell mark on the H input of the
prefilter's coefficient load, a stuck leftover flag in the H framer, and a
stuck end-of-sweep compare in the update sweep. None of them can change a
port or a register read, for the reasons given in section 4.2 of the design
review, so they stay listed there as limits of the cover.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL with `signoff/grapnel_mod_c.toml`, and in its flow slot
the derivative (`make compact-ci`): the synthesis of `rtl/`, the
derivative's flow through global placement with its spares,
`signoff run --early`, the floorplan, scan chain and spare check, the scan
shift simulation and the no-SLVT check, then the four-state simulation,
each with a case that must fail, and the failing case of the metal rules
check. The groups run beside the flow, at pinned
thread counts of 3, 3 and 4 for bench, coverage and mutants and 4 for the
flow. A clean clone of commit fd90f54 (release 2.0's sources, with the
bench, coverage and mutant groups run twice, on the release and on release
1.1's patched copy), with an empty `build/` and an empty `HOME`, passed
`.ci/run` in 1,903 s (31.7 minutes), alone on the machine; the derivative's
global placement sets that time. Before the flow slot moved to the derivative, CI passed on
commit 87a84c4, release 1.1, in 800 s (13.3 minutes).

`make compact-signoff` builds release 2.1, the derivative, from a clean
checkout in `build/compact`: synthesis of `rtl/`, the release
stages with the derivative's outline, its own stages for spares, the
renaming of the macro clock buffers, decap and the free-site reports, the
post-route round with the decap count checked, fill and GDS; then its
views with their checks, the project's scripts (shift simulation with the
spares left out, clock report, floorplan, scan, spare and decap check,
no-SLVT, four-state, spare table), the failing cases of the spare and
decap checks, and the sign-off command with `signoff/grapnel_mod_c.toml`
(`SIGNOFF_FLAGS` as below). `make compact-map` and `make compact-map-grt`
write congestion maps of the placed and globally routed derivative (they
need the GUI, run off screen).

`make signoff` runs the same flow in release 1.0's larger outline, with
`signoff/grapnel_mod.toml`: synthesis, floorplan, power grid, placement
with scan and the scan enable tree, clock tree, repair, routing, the
post-route round with setup sizing and hold repair on extracted wires,
fill, stream, the hand-off
views, the project's own scripts (the scan shift simulation of the final
netlist, the four-state reset simulation, the `clk_sym` insertion and skew
report on extracted wires, the floorplan, scan and utilization check, and
the no-SLVT check) and the sign-off command, and last the check of the
kit's metal rules over the whole die (`make metal-rules`,
`scripts/check_metal_rules.py`), which fails at this commit on the
router's gaps at short edges (`runs/rules.rst`). `make compact-signoff`
ends with the same check (`make compact-metal-rules`). At this commit
`make signoff` builds the current RTL there, which is no release. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` from a run, and `--release` runs the release bars. Each
stage is redone only when the content of its inputs changes.

Release 1.0.1 is built by `make signoff` at commit 703d049, and release 1.1
by `make eco-signoff` at commit 87a84c4: it rebuilds release 1.0.1,
synthesizes the patched copy, derives and proves the patch, applies it to
the routed database and signs it off with `signoff/grapnel_mod_eco.toml`,
and needs `pip` to install `python-sat`. Its rules (`eco/eco.mk`) and
patches stay in `eco/` but are no longer part of this build, since the
sources hold the ECO; `signoff/grapnel_mod_eco.toml` likewise runs at that
commit.

`make views` writes the hand-off views of the final database into
`build/flow/views`: a max and a min Liberty model of `func` at SS, TT and FF
and of `scan_shift` at SS and FF, the SDC of each mode with copies of the
constraints, the abstract LEF, the netlist with and without supplies, SPEF
and GDS. It then checks the LEF against the floorplan and every model pair
against the flat netlist (`make check-abstract`), and runs the check's
failing cases (`make check-abstract-bad`). How the chip reads the models is
given in section 9 of the integration datasheet.

The project needs the installed tools: Yosys, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- `doc/plan.rst`: the implementation plan, with the pipeline, memories,
  clocks, floorplan and derived budgets.
- `doc/interface.rst`: ports, symbol stream, registers and the ring register
  map.
- `doc/design_review.rst`: faults found in the plan and their cover.
- `doc/integration.rst`: the integration datasheet, with pins, supplies,
  clock latencies at three corners, budgets, resets, scan chains, power and
  the hand-off views.
- `doc/plan.rst`, section 8: the outline and RTL freeze; section 10: the
  derivative of releases 2.0 and 2.1.
- `runs/compact.rst`: the record of the derivative, with the comparison of
  releases 1.1 and 2.0.
- `runs/respin.rst`: the record of release 2.1, with its mends, tests and
  runs.
- `runs/`: the table of runs and the records of runs that decided something,
  with `runs/signoff.csv` holding the recorded sign-off figures.
