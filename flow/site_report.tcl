# ============================================================================
# site_report.tcl   Free sites, decap and spares by region (derivative only)
# ============================================================================

# Reads STAGE_INPUT and writes SITE_REPORT: for each region of DECAP_REGION
# um, the free sites and the decap cells and sites, then the totals. Run
# before and after the post-route round, whose decap count must not change.

source flow/common.tcl
source flow/sites.tcl

load_lefs
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free [sites::free_by_region [sites::gaps]]
set decap_cells [dict create]
set decap_sites [dict create]
set spares 0
set unfixed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        incr spares
    }
    if {![string match DECAP* [$master getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        incr unfixed
    }
    lassign [$inst getLocation] x y
    set region [sites::region $x $y]
    dict incr decap_cells $region
    dict incr decap_sites $region [expr {[$master getWidth] / $site_width}]
}

set regions [lsort -dictionary -unique [concat [dict keys $free] [dict keys $decap_cells]]]
set report [open $::env(SITE_REPORT) w]
puts $report "# [file tail $::env(STAGE_INPUT)], regions of $::env(DECAP_REGION) um, column,row from the core's south-west corner"
puts $report [format "%-8s %10s %10s %10s" region free_sites decap decap_sites]
set totals {0 0 0}
foreach region $regions {
    set row {}
    foreach table [list $free $decap_cells $decap_sites] {
        lappend row [expr {[dict exists $table $region] ? [dict get $table $region] : 0}]
    }
    puts $report [format "%-8s %10d %10d %10d" $region {*}$row]
    set totals [lmap t $totals r $row {expr {$t + $r}}]
}
lassign $totals free_total decap_total decap_sites_total
puts $report [format "total: free sites %d, decap cells %d, decap sites %d, decap not fixed %d, spare cells %d" \
    $free_total $decap_total $decap_sites_total $unfixed $spares]
close $report
puts [format "site report: free sites %d, decap cells %d (%d not fixed), spare cells %d" \
    $free_total $decap_total $unfixed $spares]
if {$unfixed > 0} {
    error "site report: $unfixed decap cells are not fixed"
}
