.. ============================================================================
.. runs.rst   Table of flow runs
.. ============================================================================

=================
Grapnel-MOD runs
=================

Each run of the flow that decided something is listed in the following
table, with the stage that it reached. Slacks are at SS in ``func`` with
ideal clocks. A dash marks a figure that the stage does not give.

====== ===== ========== ======== ======== ========= ======== ===== ========= ==============================
Run    TAPS  Stage      WNS (ps) TNS (ns) Hold (ps) Overflow DRC   Cell um2  Record
====== ===== ========== ======== ======== ========= ======== ===== ========= ==============================
S1-2   2     synthesis  +125.7   0        -48.8     -        -     6,198     synthesis for each TAPS
S1-3   3     synthesis  +120.3   0        -         -        -     7,771     synthesis for each TAPS
S1-4   4     synthesis  +52.4    0        -         -        -     9,367     synthesis for each TAPS
P0     3     placement  -489.8   -231.4   -         -        -     8,802     placements at TAPS = 2
P1     2     placement  +0.4     0        -         0        -     7,038     placements at TAPS = 2
P2     2     placement  +5.9     0        -         0        -     7,051     placements at TAPS = 2
P3     2     placement  +38.5    0        -         0        -     7,062     placements at TAPS = 2
C-A    2     tree       -        -        -         -        -     -         clk_sym tree trials (A to M)
R1     2     sign-off   -53.3    -2.06    -149.3    0        535   6,972     first routed run
F1     2     sign-off   +18.2    0        -105.2    0        0     6,927     final run
F2     2     sign-off   +17.1    0        +1.1      0        0     6,966     final run, scan enable ECO
F3     2     sign-off   +19.7    0        +6.6      0        0     6,957     clean rebuild, SE slew failed
F4     2     sign-off   +27.4    0        +7.0      0        0     6,959     clean rebuild, release 1.0
F5     2     sign-off   +27.4    0        +7.0      0        0     6,959     clean build, release 1.0.1
E1     2     ECO route  -5.5     -        -         -        -     -         release 1.1 ECO, copied cones
E2     2     sign-off   -7.5     -0.014   +8.0      0        0     6,985     release 1.1 ECO, selects
E4     2     sign-off   +21.4    0        +6.5      0        0     6,985     release 1.1 ECO, SIGNOFF PASS
E5     2     sign-off   +21.4    0        +6.5      0        0     6,985     clean build, release 1.1
K0     2     placement  +34.0    0        -         0        -     -         derivative, outline only
K1     2     sign-off   +25.7    0        +10.3     0        0     7,020     derivative, development run
K2     2     sign-off   +25.7    0        +10.3     0        0     7,020     clean build, FAIL on record
K3     2     sign-off   +25.7    0        +10.3     0        0     7,020     clean build, release 2.0
L1     2     final      +13.1    -        +0.1      0        0     -         release 2.1, first framer mend
L2     2     sign-off   +1.3     0        +10.5     0        0     -         release 2.1, 1 routing marker
L3     2     sign-off   +1.3     0        +10.5     0        0     7,064     release 2.1, signed off
M1     2     sign-off   +5.8     0        +9.8      0        0     6,993     full size, trunk at M5 width
L4     2     post-route -3.6     -        -         0        -     -         derivative, trunk at layers' width
L5     2     sign-off   +29.2    0        +10.1     0        0     7,065     release 2.1 layout, setup sizing
M2     2     sign-off   +48.8    0        +9.9      0        0     6,993     full size, setup sizing
====== ===== ========== ======== ======== ========= ======== ===== ========= ==============================

Up to P3 the slacks are at placement with ideal clocks. R1 and F1 give the
sign-off command's figures on extracted wires: WNS and TNS are setup in
``func`` at SS, and the hold column is the worst of both modes (in ``func``
alone R1 had +5.9 ps and F1 +0.7 ps at FF, and both misses are in
``scan_shift``). The DRC column counts the deck's markers beyond those of
stock blocks, on the 66 windows that the command checks. The clock tree
trials are in ``runs/cts.rst``, R1 in ``runs/route.rst``, F1 and F2 in
``runs/final.rst``, the clean rebuilds in ``runs/rebuild.rst``, and F5
with the change of the timing models in ``runs/views.rst``. The E runs are
the release 1.1 ECO on a rebuild of release 1.0.1, recorded in
``runs/eco.rst``. E1 gives the ECO session's figure on extracted wires, as
its hold round stopped, and E2 ran the sign-off command without the bench
groups. E3 was stopped after routing. E5 is the clean build of release 1.1
(``runs/eco.rst``, section 8).

The K runs are the release 2.0 derivative ``grapnel_mod_c`` in its 460-row
outline, recorded in ``runs/compact.rst``: K0 placed release 1.1's netlist
in the new outline without spares, K1 is the development run, and K2 and
K3 are release builds from clean clones, whose netlists equal K1's; K2
failed only ``record``, and K3, of commit 75cf2be, is release 2.0. Their
sign-off figures are given in the record, section 8.

The L runs are release 2.1, the derivative with two RTL faults mended in a
die of 1.5 : 1, recorded in ``runs/respin.rst``. L1 laid out the first form
of the framer's mend, which a new bench test rejected, and its figures are
the post-route round's on extracted wires. L2 is the development run,
whose sign-off failed one spacing item beside the clock trunk, and L3
repeated its post-route round on L2's detailed route with the spacing
stage after it, and was signed off.

M1 is the full-size block on the sources after release 2.1, with the
clock trunk at the layers' own width, recorded in ``runs/rules.rst``. It
was signed off by the command, and the project's check of the kit's metal
rules over the whole die failed on 22,137 gaps at short edges on M1 and
M3.
L4 laid the derivative out with that trunk and without the spacing
stage; its post-route round read -3.6 ps of setup at SS on extracted
wires (its WNS figure), and it was stopped before sign-off. L5 and M2 are
the derivative and the full-size block with the post-route round's setup
sizing, both signed off by the command; the metal rules check passed
their W.3 rows and failed on their gaps at short edges. All three are
recorded in ``runs/rules.rst``, section 6.
