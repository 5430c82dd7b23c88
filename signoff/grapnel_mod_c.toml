# ============================================================================
# grapnel_mod_c.toml   Sign-off of release 2.0, the compact derivative
# ============================================================================

# The derivative is the compact outline, with spare cells and decap in its
# base layers. Its limits are the base limits with the die window replaced
# by a die area of at most 24,500 um2.
include = "signoff/grapnel_mod_c.limits.toml"
design  = "design.json"

# The synthesized RTL and the derivative's database
[files]
synth = "build/synth/grapnel_mod.v"
odb   = "build/compact/flow/6_final.odb"
gds   = "build/compact/flow/6_final.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# Power at the workload run's activity, with the SRAM figures that the
# specification gives for each macro
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The write pointer's synchronizer input is named by its net, and the top
# Gray bit of the read pointer is merged with the binary count's top bit.
[[crossing]]
scheme = "synchroniser"
from   = ["reg_req_toggle", "reg_ack_toggle", "u_adaptation.sym_open",
          "u_adaptation.u_report_crossing.read_gray",
          "u_adaptation.u_report_crossing.read_binary[3]",
          "u_adaptation.u_report_crossing.u_write_pointer_sync.d"]
reason = "request and acknowledge toggles of the ring, Gray pointers of the report crossing, and the symbol side's open flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_sym_n", "rst_rpt_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "qualified"
from   = ["u_adaptation.u_report_crossing.g_slot[*].data"]
reason = "report words held in their slot until the synchronized write pointer shows them to the symbol side"

[[crossing]]
scheme = "qualified"
from   = ["reg_req_wdata", "reg_req_we", "reg_req_addr"]
reason = "register request held from its toggle until the acknowledge returns, taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["reg_ack_rdata", "reg_ack_status"]
reason = "read data and status held with the acknowledge toggle, taken when the synchronized acknowledge toggle changes"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Kit views without SLVT cells, from flow/kit_filter.py
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef",
       "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
lib  = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib  = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib  = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/late_coefficient_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/delay_step_in_line.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_in_symbol_reset.patch"
fails = "bench"

# Gate-level runs read the synthesized netlist, so it is rebuilt from the
# patched RTL.
[[fault]]
patch = "tests/faults/control_gate_without_reset.patch"
build = "make synth"
fails = "gatesim"

[[fault]]
patch = "tests/faults/frozen_sweep_keeps_accumulators.patch"
fails = "bench"
