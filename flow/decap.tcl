# ============================================================================
# decap.tcl   Decap cells to a per-region site budget (derivative only)
# ============================================================================

# Runs on the globally routed database, before detailed routing. Decap goes
# into the free sites that placement and repair left, at most half of each
# region's free sites, so that the hold and setup round after routing finds
# room. Rows along the macros' pin sides and narrow gaps between macros get
# none, because the macro inputs' hold cells go there. The cells are placed
# FIXED: the kit's decap cells are spacers, and the ECO round moves only
# cells that are PLACED.

source flow/common.tcl
source flow/sites.tcl

load_lefs
load_libs $::env(PLACE_CORNER)
read_db $::env(STAGE_INPUT)
set_parasitic_layers

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Charge estimate of the coefficient swap
# ----------------------------------------------------------------------------

# At the swap every coefficient register may change, and the multipliers'
# partial products and adder trees after them switch in the same cycle. The
# cone from the coefficient registers to the next registers is traced, and
# half of its nets are taken to switch. The decap is sized to deliver that
# charge alone with a local droop of DECAP_DROOP_PCT of the supply; the grid
# and the capacitance of the cells that do not switch come on top. This is
# an estimate, not a signed-off figure.
estimate_parasitics -placement
set scene [sta::cmd_scene]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]
                  || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set seeds {}
foreach inst [$block getInsts] {
    if {[string match {u_prefilter.coefficient_tap*} [$inst getName]] && [is_register $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend seeds [$iterm getNet]
            }
        }
    }
}
if {[llength $seeds] == 0} {
    error "decap: no coefficient registers found"
}
array set seen {}
set queue $seeds
set cone_cap 0.0
set cone_nets 0
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists seen([$net getId])]} {
        continue
    }
    set seen([$net getId]) 1
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        error "decap: net [$net getName] unknown to timing"
    }
    set cone_cap [expr {$cone_cap + [$sta_net capacitance $scene max]}]
    incr cone_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} {
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}

# Capacitance of a decap cell: its fins times the gate capacitance of a fin,
# taken from INVx1's input (three fins of each kind) in the loaded library.
set inv_cap [get_property [lindex [get_lib_pins INVx1_ASAP7_75t_R/A] 0] capacitance]
set fin_cap [expr {$inv_cap * 1e-15 / 6.0}]
# Cells from the widest down, with their fins of each kind in the kit's
# netlists (x10: 30, x6: 18, x4: 12). The narrower ones are left out, since
# they add many cells for little capacitance.
set decaps {DECAPx10_ASAP7_75t_R 30 DECAPx6_ASAP7_75t_R 18 DECAPx4_ASAP7_75t_R 12}
set supply $::env(DECAP_SUPPLY_V)
set charge [expr {0.5 * $cone_cap * $supply}]
set target_cap [expr {$charge / ($supply * $::env(DECAP_DROOP_PCT) / 100.0)}]
puts [format "decap: swap cone %d nets, %.1f pF; charge %.2f pC at %.2f V; target %.1f pF at %.1f%% droop" \
    $cone_nets [expr {$cone_cap * 1e12}] [expr {$charge * 1e12}] $supply \
    [expr {$target_cap * 1e12}] $::env(DECAP_DROOP_PCT)]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows along a macro's pin side, from its edge to DECAP_PIN_BAND um out, and
# the gap between two macros that face each other closer than
# DECAP_NARROW_GAP um
set keep_outs {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set band [dbu $::env(DECAP_PIN_BAND)]
foreach inst $macros {
    set box [$inst getBBox]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set cx [expr {$sx / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {$sy / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($cx) >= abs($cy)} {
        if {$cx < 0} {
            set side west
            lappend keep_outs [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set side east
            lappend keep_outs [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
        }
    } else {
        if {$cy < 0} {
            set side south
            lappend keep_outs [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
        } else {
            set side north
            lappend keep_outs [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
        }
    }
    puts [format "decap: %s pins on the %s side, %.1f um kept free" [$inst getName] $side $::env(DECAP_PIN_BAND)]
}
set narrow [dbu $::env(DECAP_NARROW_GAP)]
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} {
            continue
        }
        set p [$a getBBox]
        set q [$b getBBox]
        set y1 [expr {max([$p yMin], [$q yMin])}]
        set y2 [expr {min([$p yMax], [$q yMax])}]
        set x1 [expr {min([$p xMax], [$q xMax])}]
        set x2 [expr {max([$p xMin], [$q xMin])}]
        if {$y2 > $y1 && $x2 > $x1 && $x2 - $x1 < $narrow} {
            lappend keep_outs [list $x1 $y1 $x2 $y2]
            puts [format "decap: gap of %.1f um between %s and %s kept free" [um [expr {$x2 - $x1}]] [$a getName] [$b getName]]
        }
        set x1 [expr {max([$p xMin], [$q xMin])}]
        set x2 [expr {min([$p xMax], [$q xMax])}]
        set y1 [expr {min([$p yMax], [$q yMax])}]
        set y2 [expr {max([$p yMin], [$q yMin])}]
        if {$x2 > $x1 && $y2 > $y1 && $y2 - $y1 < $narrow} {
            lappend keep_outs [list $x1 $y1 $x2 $y2]
            puts [format "decap: gap of %.1f um between %s and %s kept free" [um [expr {$y2 - $y1}]] [$a getName] [$b getName]]
        }
    }
}

proc kept_out {x1 y1 x2 y2} {
    foreach box $::keep_outs {
        lassign $box kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set gaps [sites::gaps]
set free [sites::free_by_region $gaps]
set total_free 0
dict for {region count} $free {
    incr total_free $count
}

# Each gap gets decap over at most half of its sites, from its west end,
# so that every region keeps at least half of its free sites and the rest
# of each gap stays in one piece. A region's share of the target, in
# proportion to its free sites, stops it earlier where the share is met.
# The floorplan check counts decap in the placed utilization, whose ceiling
# is 65%: decap stops at DECAP_UTIL_LIMIT percent of the core, which leaves
# the rest of the ceiling to the post-route round's hold cells.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set area_budget [expr {$::env(DECAP_UTIL_LIMIT) / 100.0 * $core_area - $placed_area}]
puts [format "decap: %.1f%% of the core placed, %.1f um2 left below %s%%" \
    [expr {100.0 * $placed_area / $core_area}] $area_budget $::env(DECAP_UTIL_LIMIT)]
set inserted_area 0.0

# The share of each region is taken from the smaller of the target and what
# the area allows in the widest cell, so that a binding area spreads evenly.
set widest [$db findMaster [lindex $decaps 0]]
set widest_area [expr {[um [$widest getWidth]] * [um [$widest getHeight]]}]
set spread_cap [expr {min($target_cap, max(0.0, $area_budget) / $widest_area * 2 * [lindex $decaps 1] * $fin_cap)}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set used [dict create]
set region_cap [dict create]
dict for {region count} $free {
    dict set region_cap $region 0.0
}
set index 0
set inserted_cap 0.0
set skipped_keep_out 0
foreach gap $gaps {
    lassign $gap row from to
    set y [[$row getBBox] yMin]
    set region [sites::region $from $y]
    set sites_in_gap [expr {($to - $from) / $site_width}]
    set allowed [expr {$sites_in_gap / 2}]
    set region_free [dict get $free $region]
    set share [expr {int($region_free / 2)}]
    set spent [expr {[dict exists $used $region] ? [dict get $used $region] : 0}]
    set allowed [expr {min($allowed, $share - $spent)}]
    if {$allowed < 10} {
        continue
    }
    if {[kept_out $from $y [expr {$from + $allowed * $site_width}] [expr {$y + $row_height}]]} {
        incr skipped_keep_out
        continue
    }
    set x $from
    foreach {master_name fins} $decaps {
        set master [$db findMaster $master_name]
        set width [expr {[$master getWidth] / $site_width}]
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        while {$width <= $allowed && [dict get $region_cap $region] < $region_free * $spread_cap / $total_free
               && $inserted_area + $cell_area <= $area_budget} {
            set inst [odb::dbInst_create $block $master decap_[incr index]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            set allowed [expr {$allowed - $width}]
            set inserted_area [expr {$inserted_area + $cell_area}]
            dict incr used $region $width
            set inserted_cap [expr {$inserted_cap + 2 * $fins * $fin_cap}]
            dict set region_cap $region [expr {[dict get $region_cap $region] + 2 * $fins * $fin_cap}]
        }
    }
}

global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
    error "[llength $missing] supply pins on no supply net after the decap"
}
check_placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $flow_out/reports/decap.txt w]
puts $report [format "swap cone: %d nets, %.1f pF at %s; charge %.2f pC at %.2f V" \
    $cone_nets [expr {$cone_cap * 1e12}] $::env(PLACE_CORNER) [expr {$charge * 1e12}] $supply]
puts $report [format "target: %.1f pF for %.1f%% droop; fin capacitance %.4f fF" \
    [expr {$target_cap * 1e12}] $::env(DECAP_DROOP_PCT) [expr {$fin_cap * 1e15}]]
puts $report [format "area: %.1f%% of the core placed before, %.1f um2 allowed below %s%%" \
    [expr {100.0 * $placed_area / $core_area}] $area_budget $::env(DECAP_UTIL_LIMIT)]
puts $report [format "inserted: %d cells, %.1f um2, %.1f pF (%s)" $index $inserted_area [expr {$inserted_cap * 1e12}] \
    [expr {$inserted_cap >= 0.999 * $target_cap ? "target met" :
           ($inserted_area + 0.33 > $area_budget ? "utilization limit binds" : "site budget binds")}]]
puts $report [format "gaps in keep-outs left free: %d" $skipped_keep_out]
puts $report ""
puts $report [format "%-8s %10s %10s %8s" region free_sites decap_sites share]
foreach region [lsort -dictionary [dict keys $free]] {
    set spent [expr {[dict exists $used $region] ? [dict get $used $region] : 0}]
    set sites [dict get $free $region]
    puts $report [format "%-8s %10d %10d %7.1f%%" $region $sites $spent [expr {100.0 * $spent / $sites}]]
}
close $report
puts [format "decap: %d cells, %.1f pF of %.1f pF target" $index [expr {$inserted_cap * 1e12}] [expr {$target_cap * 1e12}]]

write_stage 5_3_grt
