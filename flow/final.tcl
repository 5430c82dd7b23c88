# ============================================================================
# final.tcl   Fill, final checkpoint, netlist and parasitics
# ============================================================================

source flow/common.tcl

load_lefs
load_libs SS
read_db $flow_out/5_5_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. Decap cells placed after routing can break spacing to the
# signal wires on M1.
filler_placement [lsearch -all -inline [read_list $kit_dir/fill.txt] FILLER*]
global_connect
check_placement

set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
    error "[llength $missing] supply pins on no supply net after fill"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final
write_def $flow_out/6_final.def
write_verilog -remove_cells [concat [read_list $kit_dir/fill.txt] [read_list $kit_dir/tap.txt]] \
    $flow_out/6_final.v
write_verilog -include_pwr_gnd -remove_cells [concat [read_list $kit_dir/fill.txt] [read_list $kit_dir/tap.txt]] \
    $flow_out/6_final_pg.v

extract_to_spef $flow_out/6_final.spef
write_abstract_lef -bloat_occupied_layers $flow_out/6_final.lef
