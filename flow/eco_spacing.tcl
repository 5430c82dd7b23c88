# ============================================================================
# eco_spacing.tcl   Spacing beside wide rule wires after the post-route round
# ============================================================================
#
# The post-route round's router can leave other nets' metal nearer to a wide
# non-default-rule wire than the spacing table asks, and rerouting such a
# net put its via back at the same place, with the rule's spacing raised
# and behind obstructions alike. This stage moves that metal out of the band
# instead (flow/rule_spacing_move.tcl), then requires that no such place is left
# and that the router's own check finds no marker around the moved metal.
# Out of the build and CI: the clock trunk's rule keeps the layers' own
# width, so no rule wire is wide. It runs at commit 0d2125b, where
# 'make spacing' is stage 5_6_spacing of both flows.

source flow/common.tcl
source flow/rule_spacing.tcl
source flow/rule_spacing_move.tcl

load_lefs
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set places [rule_spacing_places]
if {[llength $places] == 0} {
    puts "eco spacing: no metal nearer to a wide rule wire than the spacing table asks"
    write_stage 5_6_spacing
    exit 0
}
set moved [rule_spacing_move $places $flow_out/reports]
puts "eco spacing: [llength $moved] nets moved"

set left [rule_spacing_places]
if {[llength $left] > 0} {
    error "eco spacing: [llength $left] places left nearer to a wide rule wire than the spacing table asks"
}

# the router's check in a window of 2 um around each place
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set index 0
foreach place $places {
    lassign [lindex $place 2] x0 y0 x1 y1
    set report $flow_out/reports/5_6_spacing_drc_$index.rpt
    set category spacing_$index
    drt::check_drc -box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
        [expr {$x1 + $reach}] [expr {$y1 + $reach}]] -output_file $report -marker_name $category
    set markers [[$block findMarkerCategory $category] getMarkerCount]
    if {$markers > 0} {
        error "eco spacing: $markers routing markers around the moved metal, $report"
    }
    incr index
}
puts "eco spacing: no marker around the moved metal in $index windows"
write_stage 5_6_spacing
