# ============================================================================
# spares.tcl   Spare cell clusters for metal-only changes
# ============================================================================

source flow/common.tcl

load_lefs
load_libs $::env(PLACE_CORNER)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Gates are RVT, which a later change can swap for LVT in place. The clock
# gate is the kind that synthesis uses, so that its model is the bench's.
set contents {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    gate    ICGx2_ASAP7_75t_L
    flop    SDFHx1_ASAP7_75t_R
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The pitch is stretched so that the points divide the core evenly. A point
# over a macro or a keep-out goes to the nearest row within half a pitch.
set columns [expr {max(1, round([um [$core dx]] / $::env(SPARE_PITCH)))}]
set rows_of_grid [expr {max(1, round([um [$core dy]] / $::env(SPARE_PITCH)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows_of_grid)}]
set reach [expr {min($pitch_x, $pitch_y) / 2.0}]

# Returns the row and site-aligned x nearest to a point, or an empty list.
proc nearest_site {x y width} {
    set best ""
    set best_distance 1e18
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set lx [expr {[$box xMin] + 4 * $step}]
        set ux [expr {[$box xMax] - $width - 4 * $step}]
        if {$ux < $lx} {
            continue
        }
        set cx [expr {min(max($x, $lx), $ux)}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set origin [$box xMin]
            set best [list $row [expr {$origin + (($cx - $origin) / $step) * $step}] $distance]
        }
    }
    return $best
}

# Width of the cluster laid out in one row, with a site between cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach {- master_name} $contents {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    incr cluster_width [expr {[$master getWidth] + $site_width}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters {}
set centers {}
for {set row_index 0} {$row_index < $rows_of_grid} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $cluster_width / 2)}]
        set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
        set site [nearest_site $x $y $cluster_width]
        if {$site eq "" || [lindex $site 2] > $reach} {
            puts [format "spares: no row within %.1f um of grid point %d,%d" [um $reach] $column $row_index]
            continue
        }
        lassign $site row site_x
        set site_y [[$row getBBox] yMin]
        set crowded 0
        foreach {other_x other_y} $centers {
            if {abs($other_x - $site_x) + abs($other_y - $site_y) < $reach} {
                set crowded 1
            }
        }
        if {$crowded} {
            puts [format "spares: grid point %d,%d falls on an earlier cluster" $column $row_index]
            continue
        }
        lappend centers $site_x $site_y
        lappend clusters [format "spare_x%d_y%d" $column $row_index] $row $site_x
    }
}

# Every input pin of a cluster is tied low by the cluster's own tie cell,
# but for the flop's clock, which the cluster's clock gate drives on a net
# of its own: with the gate's clock tied low the flop's clock is tied off,
# and a metal change joins the gate's clock pin to a tree net. The tree
# script clones every clock gate by the loads of its output, so the gate's
# output must have a net. Other outputs stay unconnected, so the flop is
# outside the chains and the tree.
set created 0
set spare_cells {}
foreach {prefix row x} $clusters {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set gclk_net [odb::dbNet_create $block ${prefix}_gclk]
    set cells [list $tie]
    foreach {role master_name} $contents {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role eq "flop" && [$mterm getName] eq "CLK"} {
                $iterm connect $gclk_net
            } elseif {$role eq "gate" && [$mterm getName] eq "GCLK"} {
                $iterm connect $gclk_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }
    # The nets are held once every pin is on them.
    $tie_net setDoNotTouch 1
    $gclk_net setDoNotTouch 1
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
        lappend spare_cells $inst
        incr created
    }
}

# Supplies first, since global_connect skips cells that are dont_touch.
# Then every spare but the flops is held: the tree builder stops at a
# dont_touch flop.
global_connect
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
    error "[llength $missing] supply pins on no supply net after the spares"
}
foreach inst $spare_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $flow_out/reports/spares.txt w]
puts $report [format "%-16s %9s %9s  %s" cluster x_um y_um cells]
foreach {prefix row x} $clusters {
    puts $report [format "%-16s %9.3f %9.3f  %d" $prefix [um $x] [um [[$row getBBox] yMin]] \
        [expr {[llength $contents] / 2 + 1}]]
}
close $report
puts [format "spares: %d clusters on a %.2f x %.2f um grid, %d cells" \
    [expr {[llength $clusters] / 3}] [um $pitch_x] [um $pitch_y] $created]

write_stage 4_1_gpl
