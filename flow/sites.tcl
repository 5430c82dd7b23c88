# ============================================================================
# sites.tcl   Free sites by row and by region (derivative only)
# ============================================================================

# Procedures shared by the decap stage and the free-site report. A region is
# a square of DECAP_REGION um on a grid from the core's south-west corner.

namespace eval sites {}

# Free intervals of every row, as a list of {row x_from x_to} in dbu, in
# row order and from west to east. Every placed instance counts, fill and
# decap too.
proc sites::gaps {} {
    set block [ord::get_db_block]
    # Instances by the row heights that they cover
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    array set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set cursor [$box xMin]
        set cells {}
        if {[info exists taken($y)]} {
            set cells [lsort -integer -index 0 $taken($y)]
        }
        foreach cell $cells {
            lassign $cell from to
            if {$to <= [$box xMin] || $from >= [$box xMax]} {
                continue
            }
            if {$from > $cursor} {
                lappend gaps [list $row $cursor $from]
            }
            set cursor [expr {max($cursor, $to)}]
        }
        if {$cursor < [$box xMax]} {
            lappend gaps [list $row $cursor [$box xMax]]
        }
    }
    return $gaps
}

# Region of a point, as "column,row" of the grid
proc sites::region {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch [dbu $::env(DECAP_REGION)]
    return "[expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]"
}

# Free sites of every region, as a dict of region to site count
proc sites::free_by_region {gaps} {
    set free [dict create]
    foreach gap $gaps {
        lassign $gap row from to
        set step [[$row getSite] getWidth]
        set y [[$row getBBox] yMin]
        # A gap that crosses a region border counts in each region in part.
        for {set x $from} {$x < $to} {incr x $step} {
            dict incr free [sites::region $x $y]
        }
    }
    return $free
}

# Number of cells of the masters that match a pattern, by region
proc sites::cells_by_region {pattern} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict incr count [sites::region $x $y]
        }
    }
    return $count
}
