# ============================================================================
# eco.tcl   Setup sizing and hold repair on the extracted routed database
# ============================================================================

source flow/common.tcl

load_lefs
load_corners {SS FF}
read_db $flow_out/5_4_route.odb

set_dont_use [read_list $kit_dir/dont_use.txt]
set_parasitic_layers
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner {SS FF} {
    read_spef -corner $corner $flow_out/5_4_route.spef
}

proc report_corners {title} {
    puts "------------------------------------------------------------"
    puts $title
    puts "------------------------------------------------------------"
    foreach corner {SS FF} {
        puts [format "corner %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
        -format end
    report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 \
        -format end
}

# ----------------------------------------------------------------------------
# Setup sizing and hold repair
# ----------------------------------------------------------------------------

# Repair before routing reached its margins on estimated wires. Routed
# wires can take more than the setup margin where a small buffer drives a
# long net, and the extracted clock and port wires took about 12 ps of the
# hold margin at FF. Cells on paths under the setup margin are sized on the
# extracted wires, by drive strength and threshold voltage only, so that
# every net keeps its pins and only the sized cells move; hold is then
# repaired, without taking setup below 0.
report_corners "routed database, func, extracted"

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_corners "after setup sizing"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0

# Only new cells move in legalization, so no other route goes stale.
set changed {}
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
# New cells keep two sites clear on each side, and every cell within a
# micron of one has its nets rerouted, so that no routed pin beside a new
# cell keeps an access point that the new cell blocks.
if {[llength $changed] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 2 -right 2
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement
puts "eco: [llength $changed] new or resized cells"

set touched $changed
set reach [dbu 1.0]
foreach inst $changed {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach &&
            [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach &&
            [lsearch -exact $touched $other] < 0} {
            lappend touched $other
        }
    }
}

set nets [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}

# On a routed database the router takes the access points of a routed net
# from its wires, so a net that it later rips up can stop it with DRT-1231.
# Such pins from an earlier attempt are listed in 5_5_eco.reroute, and
# their nets are rerouted from scratch here.
set reroute_path $flow_out/5_5_eco.reroute
if {[file isfile $reroute_path]} {
    foreach line [read_list $reroute_path] {
        lassign [split $line] inst_name pin_name
        set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
        dict set nets [$net getName] $net
        puts "eco: $inst_name/$pin_name lost its access point before, net [$net getName] rerouted"
    }
}

dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets rerouted"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $flow_out/reports/5_5_eco_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1

set handle [open $flow_out/reports/5_5_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers > 0} {
    error "eco: $markers routing markers left"
}

write_stage 5_5_eco
