# ============================================================================
# congestion_map.tcl   Routing congestion map of a placed database
# ============================================================================

# Runs in the GUI (openroad -gui with QT_QPA_PLATFORM=offscreen), because
# the heat maps are filled only there. Reads STAGE_INPUT, routes it globally
# with the flow's layers and adjustment, and writes into MAP_OUT the
# congestion heat map (congestion.csv), a picture of it (congestion.png)
# and a summary (congestion.txt): the usage of the gcells under the
# prefilter's output adder trees, the box of the middle 80% of their
# registers (u_prefilter.output_sum), against all gcells off the macros.

proc fail {message} {
    puts "congestion_map: $message"
    exit 1
}

if {[catch {
    source flow/common.tcl
    load_lefs
    read_db $::env(STAGE_INPUT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTE_ADJUSTMENT)
    global_route -allow_congestion -congestion_iterations 30
} message]} {
    fail $message
}

set out $::env(MAP_OUT)
file mkdir $out
if {[catch {gui::dump_heatmap Routing $out/congestion.csv} message]} {
    fail "no routing heat map: $message"
}

# Box of the output adder trees
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match u_prefilter.output_sum* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
}
if {[llength $xs] == 0} {
    fail "no cell of u_prefilter.output_sum"
}
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
lassign $box bx1 by1 bx2 by2

# Gcell usage inside the box and in the whole core
set handle [open $out/congestion.csv]
gets $handle header
if {$header ne "x0,y0,x1,y1,value (%)"} {
    fail "unexpected heat map header: $header"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set mbox [$inst getBBox]
        lappend macros [list [um [$mbox xMin]] [um [$mbox yMin]] [um [$mbox xMax]] [um [$mbox yMax]]]
    }
}
proc over_macro {x y} {
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}
set all {}
set inside {}
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
        fail "unparsed heat map line: $line"
    }
    lassign $fields x0 y0 x1 y1 value
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {[over_macro $cx $cy]} {
        continue
    }
    lappend all $value
    if {$cx >= $bx1 && $cx <= $bx2 && $cy >= $by1 && $cy <= $by2} {
        lappend inside $value
    }
}
close $handle
if {[llength $inside] == 0} {
    fail "no gcell under the adder trees"
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc share_over {values limit} {
    set count 0
    foreach value $values {
        if {$value > $limit} {
            incr count
        }
    }
    return [expr {100.0 * $count / [llength $values]}]
}

set report [open $out/congestion.txt w]
puts $report "# Routing congestion of [file tail $::env(STAGE_INPUT)], global route at adjustment $::env(ROUTE_ADJUSTMENT), layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
puts $report [format "adder trees: box %.1f,%.1f to %.1f,%.1f um (middle 80%% of the %d registers of u_prefilter.output_sum)" \
    $bx1 $by1 $bx2 $by2 [llength $xs]]
foreach {name values} [list "adder trees" $inside "cell area" $all] {
    puts $report [format "%-12s gcells %6d  mean %5.1f%%  90th percentile %5.1f%%  max %5.1f%%  over 80%% %4.1f%%  over 100%% %4.1f%%" \
        $name [llength $values] [mean $values] [percentile $values 0.9] [tcl::mathfunc::max {*}$values] \
        [share_over $values 80] [share_over $values 100]]
}
close $report
puts [read [open $out/congestion.txt]]

# Picture with the heat map shown
if {[catch {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Nets/*" visible false
    set die [$block getDieArea]
    save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
        -width 1800 $out/congestion.png
} message]} {
    fail "no picture: $message"
}
exit 0
