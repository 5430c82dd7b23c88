# ============================================================================
# eco_spacing.tcl   Spacing beside wide rule wires after the post-route round
# ============================================================================
#
# The post-route round's router can leave other nets' metal nearer to a wide
# wire of the clock trunk than the spacing table asks (flow/rule_spacing.tcl).
# Each such net is rerouted here behind obstructions, in a session of its
# own: a second detailed_route in the round's session did not see
# obstructions made after its first. The make rules run this script up to
# ECO_SPACING_ROUNDS times, each on the database that the one before wrote;
# in the last, any place left fails the stage.

source flow/common.tcl
source flow/rule_spacing.tcl

load_lefs
read_db $::env(STAGE_INPUT)

set round $::env(ECO_SPACING_ROUND)
set places [rule_spacing_places]
if {[llength $places] == 0} {
    puts "eco spacing: round $round, no metal nearer to a wide rule wire than the spacing table asks"
    write_stage 5_6_spacing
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

# The router keeps a rule's spacing between a rule wire and an obstruction,
# so while the obstructions stand at the layer's default spacing from the
# wide wires, the rules' spacing is the default.
set kept [lower_rule_spacing]
set obstructions [rule_spacing_obstructions $places]
global_route -end_incremental
detailed_route -output_drc $flow_out/reports/5_6_spacing_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach pair $kept {
    lassign $pair layer_rule spacing
    $layer_rule setSpacing $spacing
}

set handle [open $flow_out/reports/5_6_spacing_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers > 0} {
    error "eco spacing: $markers routing markers left"
}
write_stage 5_6_spacing
