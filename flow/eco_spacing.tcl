# ============================================================================
# eco_spacing.tcl   Spacing beside wide rule wires after the post-route round
# ============================================================================
#
# The post-route round's router can leave other nets' metal nearer to a wide
# wire of the clock trunk than the spacing table asks (flow/rule_spacing.tcl).
# Each such net is rerouted here behind obstructions, in a session of its
# own: a second detailed_route in the round's session did not see
# obstructions made after its first. The make rule runs this script up to
# ECO_SPACING_ROUNDS times; in the last, any place left fails the stage.

source flow/common.tcl
source flow/rule_spacing.tcl

load_lefs
read_db $flow_out/5_5_eco.odb

set round $::env(ECO_SPACING_ROUND)
set places [rule_spacing_places]
if {[llength $places] == 0} {
    puts "eco spacing: round $round, no metal nearer to a wide rule wire than the spacing table asks"
    exit 0
}
if {$round >= $::env(ECO_SPACING_ROUNDS)} {
    error "eco spacing: [llength $places] places left nearer to a wide rule wire than the spacing table asks"
}

global_route -start_incremental
set nets [dict create]
foreach place $places {
    set net [lindex $place 0]
    dict set nets [$net getName] $net
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "eco spacing: round $round, [dict size $nets] nets rerouted"
set obstructions [rule_spacing_obstructions $places]
global_route -end_incremental
detailed_route -output_drc $flow_out/reports/5_5_spacing_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

set handle [open $flow_out/reports/5_5_spacing_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers > 0} {
    error "eco spacing: $markers routing markers left"
}
write_stage 5_5_eco
