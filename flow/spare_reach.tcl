# ============================================================================
# spare_reach.tcl   Spare clusters and the spares within reach of each unit
# ============================================================================

# Reads STAGE_INPUT and writes SPARE_REPORT: what each cluster holds, and for
# each unit the clusters inside the box that holds the middle 80% of its
# named cells in x and in y, widened by SPARE_REACH um, with their gates and
# flops. Synthesis keeps the names of registers and clock gates only, so a
# unit's box is that of its registers.

source flow/common.tcl

load_lefs
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set reach [dbu $::env(SPARE_REACH)]

# Clusters: name to list of {role master x y}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_x\d+_y\d+)_(.+)$} [$inst getName] - cluster role]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $role [[$inst getMaster] getName] $x $y]
}
if {[dict size $clusters] == 0} {
    error "spare_reach: no spare cluster in $::env(STAGE_INPUT)"
}

# Units: the instance name's first part, u_* only
set xs [dict create]
set ys [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)[.]} [$inst getName] - unit]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend xs $unit $x
    dict lappend ys $unit $y
}

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set report [open $::env(SPARE_REPORT) w]
puts $report "# Spare clusters of [file tail $::env(STAGE_INPUT)]"
puts $report [format "%-14s %9s %9s  %s" cluster x_um y_um cells]
dict for {cluster cells} $clusters {
    lassign [lindex $cells 0] - - x y
    set names {}
    foreach cell [lsort -index 0 $cells] {
        lappend names "[lindex $cell 0]=[lindex $cell 1]"
    }
    puts $report [format "%-14s %9.3f %9.3f  %s" $cluster [um $x] [um $y] [join $names " "]]
}

puts $report ""
puts $report "# Spares within reach of each unit: clusters inside the box of the middle 80% of its registers, widened by $::env(SPARE_REACH) um"
puts $report [format "%-22s %9s %-31s %8s %6s %6s %6s" unit registers box_um clusters gates flops gates_clk]
foreach unit [lsort [dict keys $xs]] {
    set x1 [expr {[percentile [dict get $xs $unit] 0.1] - $reach}]
    set x2 [expr {[percentile [dict get $xs $unit] 0.9] + $reach}]
    set y1 [expr {[percentile [dict get $ys $unit] 0.1] - $reach}]
    set y2 [expr {[percentile [dict get $ys $unit] 0.9] + $reach}]
    set found 0
    set gates 0
    set flops 0
    set clock_gates 0
    dict for {cluster cells} $clusters {
        lassign [lindex $cells 0] - - x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
            continue
        }
        incr found
        foreach cell $cells {
            set master [lindex $cell 1]
            if {[string match SDF* $master]} {
                incr flops
            } elseif {[string match ICG* $master]} {
                incr clock_gates
            } elseif {![string match TIE* $master]} {
                incr gates
            }
        }
    }
    puts $report [format "%-22s %9d %-31s %8d %6d %6d %6d" $unit [llength [dict get $xs $unit]] \
        [format "%.0f,%.0f-%.0f,%.0f" [um $x1] [um $y1] [um $x2] [um $y2]] $found $gates $flops $clock_gates]
    if {$found == 0} {
        puts "spare_reach: no cluster within reach of $unit"
    }
}
close $report
puts "spare_reach: [dict size $clusters] clusters, report in $::env(SPARE_REPORT)"
