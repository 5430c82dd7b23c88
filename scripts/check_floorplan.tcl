# ============================================================================
# check_floorplan.tcl   Floorplan, scan and layer targets on a placed design
# ============================================================================

# The databases come in FLOORPLAN_DB and PLACED_DB, the flow settings from
# flow/config.mk, all through the environment. With FLOORPLAN_LEF set, the
# block's abstract LEF is checked against the placed database as well.

foreach name {FLOORPLAN_DB PLACED_DB} {
    if {![info exists ::env($name)]} {
        puts "FAIL settings       $name is not set"
        exit 1
    }
}
set floorplan_path $::env(FLOORPLAN_DB)
set placed_path $::env(PLACED_DB)

set failures 0
proc result {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        result settings 0 "$name is not set"
        return ""
    }
    return $::env($name)
}

proc open_block {path} {
    if {![file isfile $path]} {
        result database 0 "missing $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    return $block
}

set floorplan [open_block $floorplan_path]
set placed [open_block $placed_path]
set unit [$placed getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::unit}]
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {block pattern} {
    foreach inst [macros $block] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$placed getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
result outline [expr {abs($core_width - [setting CORE_WIDTH]) < 0.001 &&
                      abs($core_height - [setting CORE_HEIGHT]) < 0.001}] \
    [format "core %.3f x %.3f um, set %s x %s" $core_width $core_height \
         [setting CORE_WIDTH] [setting CORE_HEIGHT]]
set die [$placed getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result aspect [expr {abs($core_width / $core_height - 1.5) < 0.001 && abs($die_width / $die_height - 1.5) < 0.001}] \
    [format "width to height %.4f for the core, %.4f for the die of %.3f x %.3f um, target 1.5000" \
         [expr {$core_width / $core_height}] [expr {$die_width / $die_height}] $die_width $die_height]

# Scan, hold cells and the tree are still to come at the floorplan, so their
# allowance in the outline derivation is added to the area found there.
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set allowance [setting UTIL_ALLOWANCE]
set utilization [expr {100.0 * ($area + $allowance) / $core_area}]
result utilization [expr {abs($utilization - [setting TARGET_UTIL]) <= [setting UTIL_TOLERANCE]}] \
    [format "%.1f%% at the floorplan with %s um2 to come, target %s +- %s" \
         $utilization $allowance [setting TARGET_UTIL] [setting UTIL_TOLERANCE]]

# The placed figure counts each cell's own area, fill aside and decap in,
# so it leaves out
# the overhang of bounding boxes past the core that the sign-off figure
# includes. A placed or routed core above 65% is no longer routable with
# margin on M2 to M7.
set placed_area 0.0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
result placed_util [expr {$placed_utilization <= 65.0}] \
    [format "%.1f%% of the core in cells and macros, fill aside, limit 65%%" $placed_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[[$placed getDb] getTech] getManufacturingGrid]
set boxes {}
foreach inst [macros $placed] {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getOrigin] x y
    set on_grid [expr {$grid <= 0 || ($x % $grid == 0 && $y % $grid == 0)}]
    set apart 1
    foreach {other other_box} $boxes {
        lassign $other_box lx ly ux uy
        if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
            set apart 0
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    result legal [expr {[$inst isPlaced] && $inside && $on_grid && $apart}] \
        "$name placed [$inst isPlaced], inside $inside, on grid $on_grid, apart $apart"
}

# pattern, orientation, core edges it must touch
set plan {
    *u_coef_bank1*      MX    {east north}
    *u_coef_bank0*      R0    {east}
    *u_accum_h*         MX    {north}
    *u_accum_v*         MX    {north}
    *u_report_fifo_ram* R180  {north west}
    *u_pilot_log*       MX    {north}
    *u_dwell_bank0*     MY    {west south}
    *u_dwell_bank1*     MY    {west}
}

# A flush macro may stand back from the edge by less than one M4 track.
set slack [expr {round(0.048 * $unit)}]
proc touches {box edge} {
    set core $::core
    switch $edge {
        east  { return [expr {[$core xMax] - [$box xMax] < $::slack}] }
        west  { return [expr {[$box xMin] - [$core xMin] < $::slack}] }
        north { return [expr {[$core yMax] - [$box yMax] < $::slack}] }
        south { return [expr {[$box yMin] - [$core yMin] < $::slack}] }
    }
}

foreach {pattern orient edges} $plan {
    set inst [find_macro $placed $pattern]
    if {$inst eq ""} {
        result orientation 0 "no macro matches $pattern"
        continue
    }
    set name [$inst getName]
    result orientation [expr {[$inst getOrient] eq $orient}] "$name [$inst getOrient], planned $orient"
    foreach edge $edges {
        result edge [touches [$inst getBBox] $edge] "$name on the $edge edge"
    }
}

# The coefficient banks form one column, bank 1 above bank 0.
set upper [find_macro $placed *u_coef_bank1*]
set lower [find_macro $placed *u_coef_bank0*]
result edge [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin] &&
                   [[$upper getBBox] yMin] >= [[$lower getBBox] yMax]}] \
    "coefficient banks in one column, bank 1 above bank 0"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin side faces west in R0 and MX and east in MY and R180. The 64x256
# banks get the channel there, the others the pin halo, and every side
# that is not on the core edge gets at least the plain halo.
proc keep_out_box {inst} {
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    set wide [expr {[[$inst getMaster] getName] eq "fakeram7_64x256"}]
    set pin_width [expr {$wide ? [setting MACRO_CHANNEL] : [setting MACRO_PIN_HALO]}]
    set extent {}
    foreach edge {west south east north} {
        if {[touches $box $edge]} {
            set width 0.0
        } elseif {$edge eq $pin_side} {
            set width $pin_width
        } else {
            set width [setting MACRO_HALO]
        }
        dict set extent $edge [expr {round($width * $::unit) - 1}]
    }
    return [list [expr {[$box xMin] - [dict get $extent west]}] \
                 [expr {[$box yMin] - [dict get $extent south]}] \
                 [expr {[$box xMax] + [dict get $extent east]}] \
                 [expr {[$box yMax] + [dict get $extent north]}]]
}

proc overlaps {box lx ly ux uy} {
    return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}

# Global placement spreads cells over the edges of a keep-out, so cells are
# judged only once every cell sits on a row.
set row_ys {}
foreach row [$placed getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$placed getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [[$inst getBBox] yMin]]} {
        set legal 0
        break
    }
}

foreach inst [macros $placed] {
    lassign [keep_out_box $inst] lx ly ux uy
    set rows 0
    foreach row [$placed getRows] {
        if {[overlaps [$row getBBox] $lx $ly $ux $uy]} {
            incr rows
        }
    }
    if {!$legal} {
        result keep-out [expr {$rows == 0}] "[$inst getName]: $rows rows in the keep-out, cells not yet legal"
        continue
    }
    set cells 0
    foreach other [$placed getInsts] {
        if {![[$other getMaster] isBlock] && [overlaps [$other getBBox] $lx $ly $ux $uy]} {
            incr cells
        }
    }
    result keep-out [expr {$rows == 0 && $cells == 0}] \
        "[$inst getName]: $rows rows and $cells cells in the keep-out"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side {bterm} {
    set die $::die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set sides {
    s_axis_h_*   west
    s_axis_v_*   west
    sf_strobe    west
    rst_sym_n    west
    clk_sym      south
    m_axis_*     east
    rpt_*        north
    ring_*       north
    clk_rpt      north
    rst_rpt_n    north
    clk_ring     north
    rst_ring_n   north
    scan_*       south
}

foreach {pattern expected} $sides {
    set count 0
    set wrong {}
    foreach bterm [$placed getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set found [side $bterm]
        if {$found ne $expected} {
            lappend wrong "[$bterm getName] $found"
        }
    }
    result pins [expr {$count > 0 && [llength $wrong] == 0}] \
        "$pattern: $count pins on the $expected edge[expr {[llength $wrong] ? ", off: [lrange $wrong 0 3]" : ""}]"
}

# clk_sym enters in the south-west corner, within a tenth of the width.
set clock [$placed findBTerm clk_sym]
set clock_x [um [expr {[[$clock getBBox] xMin] - [$die xMin]}]]
result pins [expr {$clock_x < 0.1 * [um [$die dx]]}] \
    [format "clk_sym %.1f um from the south-west corner" $clock_x]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# SE must reach scan_en through buffers only.
proc from_scan_en {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Spare cells (named spare_*) are left out of the scan counts here and
# checked on their own below.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

set scan 0
set plain 0
set off_enable {}
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        continue
    }
    if {[string match SDF* $master]} {
        incr scan
        if {![from_scan_en [[$inst findITerm SE] getNet]]} {
            lappend off_enable [$inst getName]
        }
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
result scan [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain flops without scan"
result scan [expr {$scan > 0 && [llength $off_enable] == 0}] \
    "[expr {$scan - [llength $off_enable]}] of $scan scan enables on scan_en[expr {[llength $off_enable] ? ", first off: [lindex $off_enable 0]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are traced from scan_out back to scan_in through QN, SI and any
# buffer or inverter between them. Domains are traced from CLK back to a
# clock port through buffers, inverters and clock gates.
set chain_count 16
set clock_ports {clk_sym clk_rpt clk_ring}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc is_stage1 {name} {
    return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])*(\$|$)} $name]
}

set domain_of {}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $::domain_of $name]} {
            return [dict get $::domain_of $name]
        }
        set port [input_port $net]
        if {$port ne ""} {
            dict set ::domain_of $name $port
            return $port
        }
        set source [net_driver $net]
        if {$source eq ""} {
            return ""
        }
        set cell [$source getInst]
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $cell]] == 1} {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops of one chain, first to last, and the fault that ends the trace
proc scan_chain {index} {
    set chain {}
    set bterm [$::placed findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "no port scan_out\[$index\]"]
    }
    set net [$bterm getNet]
    while {[llength $chain] <= $::scan} {
        set port [input_port $net]
        if {$port eq "scan_in\[$index\]"} {
            return [list [lreverse $chain] ""]
        }
        if {$port ne ""} {
            return [list [lreverse $chain] "reaches $port"]
        }
        set source [net_driver $net]
        if {$source eq ""} {
            return [list [lreverse $chain] "net [$net getName] has no driver"]
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master] && [[$source getMTerm] getName] eq "QN"} {
            lappend chain $cell
            set net [[$cell findITerm SI] getNet]
        } elseif {![string match SDF* $master] && [llength [signal_inputs $cell]] == 1} {
            set net [[lindex [signal_inputs $cell] 0] getNet]
        } else {
            return [list [lreverse $chain] "is driven by [$cell getName] ($master)"]
        }
        if {$net eq "NULL"} {
            return [list [lreverse $chain] "has an open SI at [$cell getName]"]
        }
    }
    return [list [lreverse $chain] "loops"]
}

# Flops whose D is reached from a net through buffers and inverters
proc d_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[string match SDF* [[$cell getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found [$cell getName]
                    }
                } elseif {[llength [signal_inputs $cell]] == 1} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set traced 0
set broken {}
set lengths {}
set owner {}
set doubled {}
set mixed {}
set domain_chains {}
set stage1_count 0
set stage1_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [scan_chain $index] chain fault
    if {$fault ne ""} {
        lappend broken "chain $index $fault after [llength $chain] flops"
    } else {
        incr traced
        lappend lengths [llength $chain]
    }

    set domains {}
    foreach inst $chain {
        set name [$inst getName]
        if {[dict exists $owner $name]} {
            lappend doubled $name
        }
        dict set owner $name $index
        set domain [clock_domain $inst]
        if {$domain ni $clock_ports} {
            lappend mixed "$name has no clock domain"
        } elseif {$domain ni $domains} {
            lappend domains $domain
        }
    }
    if {[llength $domains] > 1} {
        lappend mixed "chain $index mixes [join $domains { and }]"
    } elseif {[llength $domains] == 1} {
        dict incr domain_chains [lindex $domains 0]
    }

    set position 0
    foreach inst $chain {
        incr position
        if {![is_stage1 [$inst getName]]} {
            continue
        }
        incr stage1_count
        if {$position == [llength $chain]} {
            lappend stage1_faults "chain $index ends on [$inst getName]"
        } elseif {[[lindex $chain $position] getName] ni [d_loads [[$inst findITerm QN] getNet]]} {
            lappend stage1_faults "[$inst getName] is followed by [[lindex $chain $position] getName]"
        }
    }
}

set stage1_total 0
foreach inst [$placed getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [is_stage1 [$inst getName]]} {
        incr stage1_total
    }
}

set span [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops long" : "none complete"}]
result chains [expr {$traced == $chain_count}] \
    "$traced of $chain_count chains traced from scan_in to scan_out, $span[expr {[llength $broken] ? ", first fault: [lindex $broken 0]" : ""}]"
result chains [expr {$scan > 0 && [dict size $owner] == $scan && [llength $doubled] == 0}] \
    "[dict size $owner] of $scan scan flops on a chain, [llength $doubled] on two"
result chains [expr {[llength $mixed] == 0 && $traced == $chain_count}] \
    "chains by clock domain: [expr {[dict size $domain_chains] ? $domain_chains : "none"}][expr {[llength $mixed] ? ", first fault: [lindex $mixed 0]" : ""}]"
result chains [expr {[llength $stage1_faults] == 0 && $stage1_count == $stage1_total}] \
    "$stage1_count of $stage1_total synchronizer first stages on a chain, each followed by its second stage[expr {[llength $stage1_faults] ? ", first fault: [lindex $stage1_faults 0]" : ""}]"

# ----------------------------------------------------------------------------
# Spares and decap
# ----------------------------------------------------------------------------

# A design with SPARES=1 must hold spare clusters: every spare input on a
# net that one tie-low cell drives, spare outputs unloaded, gates
# dont_touch, flops free of it and on no chain. Its decap (DECAP=1) must be
# there and fixed. Without the settings, none of either may be there.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getMaster]
        }
    }
    return [expr {[llength $drivers] == 1 && [string match TIELO* [[lindex $drivers 0] getName]]
                  && [llength [$net getBTerms]] == 0}]
}

# A spare flop's clock is tied off through its cluster's clock gate: the
# gate drives it alone, and the gate's clock is tied low.
proc gated_off {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
            return [expr {[$gate getName] eq "${cluster}_gate" && [[$other getMTerm] getName] eq "GCLK"
                          && [tied_low [$gate findITerm CLK]]}]
        }
    }
    return 0
}

set want_spares [expr {[info exists ::env(SPARES)] && $::env(SPARES)}]
set want_decap [expr {[info exists ::env(DECAP)] && $::env(DECAP)}]
set spare_cells 0
set spare_flops 0
set spare_gates 0
set clusters {}
set spare_faults {}
set decap_cells 0
set decap_loose {}
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP* [$master getName]]} {
        incr decap_cells
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend decap_loose [$inst getName]
        }
    }
    if {![is_spare $inst] || [string match TIE* [$master getName]]} {
        continue
    }
    incr spare_cells
    set cluster [$inst getName]
    regexp {^(spare_x\d+_y\d+)_} [$inst getName] - cluster
    dict set clusters $cluster 1
    set is_flop [string match SDF* [$master getName]]
    if {$is_flop} {
        incr spare_flops
        if {[dict exists $owner [$inst getName]]} {
            lappend spare_faults "[$inst getName] is on chain [dict get $owner [$inst getName]]"
        }
        if {[$inst isDoNotTouch]} {
            lappend spare_faults "flop [$inst getName] is dont_touch"
        }
    } elseif {![$inst isDoNotTouch]} {
        lappend spare_faults "[$inst getName] is not dont_touch"
    }
    if {[string match ICG* [$master getName]]} {
        incr spare_gates
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [$mterm getName]
        if {$is_flop && $pin_name eq "CLK"} {
            if {![gated_off $iterm $cluster]} {
                lappend spare_faults "[$inst getName]/CLK is not tied off through ${cluster}_gate"
            }
        } elseif {[$mterm getIoType] eq "INPUT" && ![tied_low $iterm]} {
            lappend spare_faults "[$inst getName]/$pin_name is not tied low"
        }
        if {[string match ICG* [$master getName]] && $pin_name eq "GCLK"} {
            set loads [expr {[$iterm getNet] eq "NULL" ? {} : [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]}]
            if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "${cluster}_flop"} {
                lappend spare_faults "[$inst getName]/GCLK drives other than ${cluster}_flop"
            }
        } elseif {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            lappend spare_faults "[$inst getName]/$pin_name drives a load"
        }
    }
}
if {$want_spares} {
    result spares [expr {$spare_cells > 0 && $spare_flops == [dict size $clusters]
                         && $spare_gates == [dict size $clusters] && [llength $spare_faults] == 0}] \
        "[dict size $clusters] clusters, $spare_cells cells, $spare_flops flops, $spare_gates clock gates, [llength $spare_faults] faults[expr {[llength $spare_faults] ? ", first: [lindex $spare_faults 0]" : ""}]"
    foreach fault $spare_faults {
        puts "     spare fault: $fault"
    }
} else {
    result spares [expr {$spare_cells == 0}] "$spare_cells spare cells, none expected"
}
if {$want_decap} {
    result decap [expr {$decap_cells > 0 && [llength $decap_loose] == 0}] \
        "$decap_cells decap cells, [llength $decap_loose] not fixed[expr {[llength $decap_loose] ? ", first [lindex $decap_loose 0]" : ""}]"
} else {
    result decap [expr {$decap_cells == 0}] "$decap_cells decap cells, none expected"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [[$placed getDb] getTech]
set top_signal [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set bottom_signal [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
result layers [expr {$bottom_signal >= 1 && $top_signal <= $limit}] \
    "signals set to [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], allowed M1-M7"

# No signal pin or wire above M7, and M8 and M9 carry supply nets only.
set high_signal {}
foreach net [$placed getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high_signal [$bterm getName]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high_signal [$net getName]
            }
        }
    }
}
result layers [expr {[llength $high_signal] == 0}] \
    "[llength $high_signal] signal pins or wires above M7[expr {[llength $high_signal] ? ", first [lindex $high_signal 0]" : ""}]"

foreach net {VDD VSS} {
    set found [$placed findNet $net]
    set layers {}
    if {$found ne "NULL"} {
        foreach bterm [$found getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    result supply [expr {[dict exists $layers M9] && [dict size $layers] == 1}] \
        "$net block pins on [dict keys $layers]"
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Pins must be on their planned sides and on the pin layer of that side,
# the supply pins on M9 alone and clear of obstructions, and M1 to M7 must
# be obstructed.
if {[info exists ::env(FLOORPLAN_LEF)]} {
    set lef_path $::env(FLOORPLAN_LEF)
    if {![file isfile $lef_path]} {
        result lef 0 "missing $lef_path"
    } else {
        set handle [open $lef_path]
        set lef_lines [split [read $handle] \n]
        close $handle

        # pin name -> list of {layer x1 y1 x2 y2}, obstruction layers
        set lef_pins {}
        set lef_obstructions {}
        set lef_size {}
        set lef_pin ""
        set lef_layer ""
        set in_obstruction 0
        set unparsed {}
        foreach line $lef_lines {
            set words [string trim $line]
            if {[regexp {^SIZE (\S+) BY (\S+) ;$} $words - width height]} {
                set lef_size [list $width $height]
            } elseif {[regexp {^PIN (\S+)$} $words - lef_pin]} {
                dict set lef_pins $lef_pin {}
            } elseif {$words eq "END $lef_pin"} {
                set lef_pin ""
            } elseif {$words eq "OBS"} {
                set in_obstruction 1
            } elseif {[regexp {^LAYER (\S+) ;$} $words - lef_layer]} {
                if {$in_obstruction} {
                    dict set lef_obstructions $lef_layer 1
                }
            } elseif {[regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $words - x1 y1 x2 y2]} {
                if {$lef_pin ne ""} {
                    dict lappend lef_pins $lef_pin [list $lef_layer $x1 $y1 $x2 $y2]
                }
            } elseif {$words eq "END" && $in_obstruction} {
                set in_obstruction 0
            } elseif {[regexp {^(RECT|POLYGON|VIA|LAYER|PIN|SIZE)\M} $words]} {
                lappend unparsed $words
            }
        }
        result lef [expr {[llength $unparsed] == 0}] \
            "[llength $lef_lines] lines of $lef_path, [llength $unparsed] unparsed[expr {[llength $unparsed] ? ", first: [lindex $unparsed 0]" : ""}]"

        set die_width [um [$die dx]]
        set die_height [um [$die dy]]
        result lef [expr {[llength $lef_size] == 2 && abs([lindex $lef_size 0] - $die_width) < 0.001 &&
                          abs([lindex $lef_size 1] - $die_height) < 0.001}] \
            [format "macro %s, die %.3f x %.3f um" [expr {[llength $lef_size] ? "[join $lef_size { x }] um" : "without SIZE"}] \
                 $die_width $die_height]

        # The side is the macro edge that a pin's shapes touch.
        proc lef_side {shapes} {
            lassign $::lef_size width height
            set found {}
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                if {$x1 <= 0.0} { dict set found west 1 }
                if {$x2 >= $width} { dict set found east 1 }
                if {$y1 <= 0.0} { dict set found south 1 }
                if {$y2 >= $height} { dict set found north 1 }
            }
            return [expr {[dict size $found] == 1 ? [dict keys $found] : "inside"}]
        }

        set pin_layer [dict create west [setting PIN_LAYER_HOR] east [setting PIN_LAYER_HOR] \
                                   north [setting PIN_LAYER_VER] south [setting PIN_LAYER_VER]]
        set matched {}
        foreach {pattern expected} $sides {
            set count 0
            set wrong {}
            dict for {name shapes} $lef_pins {
                if {$name in {VDD VSS} || ![string match $pattern $name]} {
                    continue
                }
                incr count
                dict set matched $name 1
                set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
                set found [lef_side $shapes]
                if {$found ne $expected || $layers ne [dict get $pin_layer $expected]} {
                    lappend wrong "$name $found $layers"
                }
            }
            result lef_pins [expr {$count > 0 && [llength $wrong] == 0}] \
                "$pattern: $count pins on the $expected edge on [dict get $pin_layer $expected][expr {[llength $wrong] ? ", off: [lrange $wrong 0 3]" : ""}]"
        }

        set database_pins {}
        foreach bterm [$placed getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                dict set database_pins [$bterm getName] 1
            }
        }
        set lef_signals [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]
        set absent {}
        foreach name [dict keys $database_pins] {
            if {![dict exists $lef_pins $name]} {
                lappend absent $name
            }
        }
        set unplanned {}
        foreach name $lef_signals {
            if {![dict exists $matched $name]} {
                lappend unplanned $name
            }
        }
        result lef_pins [expr {[llength $absent] == 0 && [llength $unplanned] == 0}] \
            "[llength $lef_signals] signal pins for [dict size $database_pins] block pins, [llength $absent] missing, [llength $unplanned] without a planned side"

        foreach net {VDD VSS} {
            set layers {}
            if {[dict exists $lef_pins $net]} {
                set layers [lsort -unique [lmap shape [dict get $lef_pins $net] {lindex $shape 0}]]
            }
            result lef_supply [expr {$layers eq "M9" && ![dict exists $lef_obstructions M9]}] \
                "$net pins on [expr {[llength $layers] ? $layers : "no layer"}][expr {[dict exists $lef_obstructions M9] ? ", under an M9 obstruction" : ", clear of obstructions"}]"
        }

        set open_layers {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![dict exists $lef_obstructions $layer]} {
                lappend open_layers $layer
            }
        }
        result lef_obs [expr {[llength $open_layers] == 0}] \
            "obstructions on [lsort -dictionary [dict keys $lef_obstructions]][expr {[llength $open_layers] ? ", none on $open_layers" : ""}]"
    }
}

puts ""
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
