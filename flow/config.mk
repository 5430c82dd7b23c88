# ============================================================================
# config.mk   Flow settings of grapnel_mod by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export DESIGN          = grapnel_mod
export THREADS         = 4
export KIT_DIR        ?= build/kit
export FLOW_OUT       ?= build/flow
export SYNTH_NETLIST  ?= build/synth/grapnel_mod.v
export SDC_FUNC       ?= constraints/func.sdc
export SDC_SHIFT      ?= constraints/scan_shift.sdc
export SCAN_SCRIPT    ?= flow/scan_replace.tcl
export PLACE_CORNER    = SS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. Standard cells at synthesis are grown by
# what later stages add, then the macros are added and the sum is divided by
# the starting utilization of 0.53. The first synthesis of the full RTL at
# TAPS = 2 gave 48,588 cells and 5,860 flops (DFFHQNx1).
#
#   synthesized cells                                      6,242 um2
#   scan flops, 5,860 x (0.3645 - 0.2916)                    427 um2
#   SRAM input hold cells, 6,000 x 0.0729                    437 um2
#   clock tree, 300 buffers x 0.13                            40 um2
#   tap and end cells, 2,500 x 0.0292                         73 um2
#   eight macros                                           7,639 um2
#   total                                                 14,858 um2
#
# 14,858 / 0.53 = 28,034 um2, so at 1.5 : 1 the core is 205.1 x 136.7 um.
# The height is a whole number of 0.27 um rows. With a row count of 4 modulo
# 8 the banks of the north row sit flush with the core edge and still have
# their M4 pins on track, and 508 rows is the nearest such count. The width
# is 1.5 times the height, a multiple of 0.108 um (two sites, three M1
# tracks). The core is 205.74 x 137.16 um, or 28,219 um2 at 52.7%. The
# allowance for scan, hold cells and the tree (904 um2) is what the check of
# the floorplan adds to the area it finds.
export CORE_WIDTH      = 205.740
export CORE_HEIGHT     = 137.160
# The die keeps the core's aspect of 1.5 : 1. The margin is 2.16 um on the
# west, south and east sides, so that rows and tracks keep their phase, and a
# third of that on the north side, which makes the die 4/3 of the margin
# taller than the core while it is 2 margins wider.
export CORE_MARGIN     = 2.160
export NORTH_MARGIN    = 0.720
export TARGET_UTIL     = 53
export UTIL_TOLERANCE  = 2
export UTIL_ALLOWANCE  = 904
export PLACE_SITE      = asap7sc7p5t

# Macro keep-outs in um. The 64x256 banks carry 521 pins on one 46.8 um edge
# and get a routing channel without rows on that side. The smaller banks get a
# narrower one. Row pieces shorter than ROW_MIN_WIDTH are removed, because
# short rows beside a macro are left without taps.
export MACRO_CHANNEL   = 12.0
export MACRO_PIN_HALO  = 4.0
export MACRO_HALO      = 1.08
export ROW_MIN_WIDTH   = 14.0
export TAP_DISTANCE    = 25

export PIN_LAYER_HOR   = M4
export PIN_LAYER_VER   = M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The straps were sized by static drop on the placed design at TT, 0.70 V,
# with an activity of 0.2 on every net (154 mW). Fed at the M9 pins, the worst
# drop on VDD was:
#
#   M5 pitch   M8 and M9 pitch   worst drop
#   5.4 um     21.6 um           6.66%
#   2.7 um     21.6 um           3.85%
#   5.4 um     10.8 um           2.52%
#   2.7 um     10.8 um           1.27%
#
# The last leaves room for twice that power within the 3% limit. The M5 pairs
# take 12% of the M5 tracks, which the signals leave free.
export PDN_RAIL_WIDTH  = 0.018
export PDN_M5_WIDTH    = 0.120
export PDN_M5_SPACING  = 0.072
export PDN_M5_PITCH    = 2.700
export PDN_M5_OFFSET   = 0.300
# M8 is held to 0.544 um, because its width sets the height of the M6 pads
# in the stacks below it. The first routed run dropped 0.49% with 1.6 um.
export PDN_M8_WIDTH    = 0.544
export PDN_TOP_WIDTH   = 1.600
export PDN_TOP_SPACING = 0.400
export PDN_M8_PITCH    = 10.800
export PDN_M9_PITCH    = 10.800
export PDN_TOP_OFFSET  = 4.000
export PDN_CUT_PITCH_M8_M9 = 0.114
export PDN_CUT_PITCH_M5_M8 = 0.078
export IR_ACTIVITY     = 0.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# A density of 0.72 placed an earlier netlist 13 ps worse than 0.62.
export PLACE_DENSITY         = 0.62

# Worst setup at placement, func at SS with ideal clocks, 5% of the period
export SETUP_TARGET_PS       = -55

# The scan enable tree, 32 pins a buffer. F1 routed it at this fanout within
# the slew limit.
export SCAN_EN_BUFFER        = BUFx6f_ASAP7_75t_L
export SCAN_EN_FANOUT        = 32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk_sym enters at the south-west corner, 141 um from its sinks' centroid.
# One LVT buffer beside the pin keeps the port's driver on a short wire, and
# drives the line to the second at the centroid. Clock nets are routed on M5
# to M7 and estimated on M5 and M6 until extraction.
export TRUNK_FIRST     = 5
export TRUNK_STEP      = 150
export TRUNK_BUFFER    = BUFx24_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L

# Gates are cloned down to 12 registers within 16 um, which one ICGx2 drives
# without a tree of its own. Their nets are left out of the tree builder's
# list for that reason. At 16 registers within 20 um the slowest clock pin
# saw 59.9 ps at TT, against the limit of 60 ps.
export GATE_FANOUT     = 12
export GATE_DIAMETER   = 16
export CLOCK_RC_LAYERS = M5 M6

# Macro clock pins reached before the earliest register get up to two
# buffers in front of them.
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_STAGES = 2

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Margins over the estimate, in ps. The first routed run missed setup by
# 53 ps at the coefficient banks' write data and slew by 21% on the scan
# enable tree once the wires were extracted.
export SETUP_MARGIN_PS = 40
export HOLD_MARGIN_PS  = 15
export SLEW_MARGIN_PCT = 25

# Margins of the sizing and hold repair on the extracted routed database,
# in ps
export ECO_SETUP_MARGIN_PS = 10
export ECO_HOLD_MARGIN_PS  = 10

export ROUTE_ADJUSTMENT = 0.25
export ROUTE_THREADS    = 8
