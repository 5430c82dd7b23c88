# ============================================================================
# rule_spacing_move.tcl   Moving metal out of the band beside wide rule wires
# ============================================================================
#
# Used by flow/eco_spacing.tcl with the places that rule_spacing_places
# (flow/rule_spacing.tcl) finds.
# Out of the build and CI: the clock trunk's rule keeps the layers' own
# width, so no rule wire is wide. It runs at commit 0d2125b, where
# flow/eco_spacing.tcl sources it.

# Moves the neighbour's metal out of the band beside a wide wire: every
# point of the neighbour's route at the middle of its near box, within the
# box's reach along the wire, moves away from the wire to the first track of
# the layer that leaves the required spacing, and the segments and vias at
# those points move with them. The routes are rewritten through DEF: the
# nets' wires are destroyed and read back with the moved points. Returns
# the names of the nets moved.
proc rule_spacing_move {places work_dir} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    # moves by net: {axis from to low high}
    set moves [dict create]
    foreach place $places {
        lassign $place net layer_name near wire sp
        lassign $near x0 y0 x1 y1
        lassign $wire k0 l0 k1 l1
        set layer [$tech findLayer $layer_name]
        set pitch [$layer getPitch]
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set hx [expr {($x1 - $x0) / 2}]
        set hy [expr {($y1 - $y0) / 2}]
        if {$x1 <= $k0} {
            set to [expr {(($k0 - $sp - $hx) / $pitch) * $pitch}]
            set move [list x $cx $to [expr {$y0 - $sp}] [expr {$y1 + $sp}]]
        } elseif {$x0 >= $k1} {
            set to [expr {(($k1 + $sp + $hx + $pitch - 1) / $pitch) * $pitch}]
            set move [list x $cx $to [expr {$y0 - $sp}] [expr {$y1 + $sp}]]
        } elseif {$y1 <= $l0} {
            set to [expr {(($l0 - $sp - $hy) / $pitch) * $pitch}]
            set move [list y $cy $to [expr {$x0 - $sp}] [expr {$x1 + $sp}]]
        } elseif {$y0 >= $l1} {
            set to [expr {(($l1 + $sp + $hy + $pitch - 1) / $pitch) * $pitch}]
            set move [list y $cy $to [expr {$x0 - $sp}] [expr {$x1 + $sp}]]
        } else {
            error "rule spacing: [$net getName] overlaps a wide wire on $layer_name"
        }
        if {[lsearch -exact [dict get [dict merge [dict create [$net getName] {}] $moves] [$net getName]] $move] < 0} {
            dict lappend moves [$net getName] $move
        }
    }
    if {[dict size $moves] == 0} {
        return {}
    }
    set all_def $work_dir/rule_spacing_all.def
    write_def $all_def
    set handle [open $all_def]
    set text [read $handle]
    close $handle
    set out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
    append out "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS [dict size $moves] ;\n"
    dict for {name net_moves} $moves {
        set start [string first "\n    - $name " $text]
        if {$start < 0} {
            error "rule spacing: net $name not found in $all_def"
        }
        set end [string first ";\n" $text $start]
        set entry [string range $text $start $end]
        set routed [string first "+ ROUTED" $entry]
        set head "- $name"
        if {[regexp {\+ NONDEFAULTRULE (\S+)} [string range $entry 0 $routed] -> rule_name]} {
            append head " + NONDEFAULTRULE $rule_name"
        }
        set route [string range $entry $routed end]
        # each statement after ROUTED or NEW: points are rewritten in order
        set moved_route ""
        foreach statement [regexp -all -inline {(?:\+ ROUTED|NEW)[^N;]*(?:N(?!EW)[^N;]*)*} $route] {
            set px ""
            set py ""
            set result ""
            set rest $statement
            while {[regexp -indices {\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)} $rest all ix iy] } {
                append result [string range $rest 0 [expr {[lindex $all 0] - 1}]]
                set point [string range $rest {*}$all]
                set sx [string range $rest {*}$ix]
                set sy [string range $rest {*}$iy]
                set after [string range $rest [expr {[lindex $all 1] + 1}] end]
                # a RECT's offsets are not a point
                if {[regexp {RECT\s*$} $result]} {
                    append result $point
                    set rest $after
                    continue
                }
                set x [expr {$sx eq "*" ? $px : $sx}]
                set y [expr {$sy eq "*" ? $py : $sy}]
                foreach move $net_moves {
                    lassign $move axis from to low high
                    if {$axis eq "x" && $sx ne "*" && $sx == $from && $y >= $low && $y <= $high} {
                        set point [string map [list "( $sx " "( $to "] $point]
                        set x $to
                    } elseif {$axis eq "y" && $sy ne "*" && $sy == $from && $x >= $low && $x <= $high} {
                        set point [regsub "^\\(\\s*(\\S+)\\s+$sy" $point "( \\1 $to"]
                        set y $to
                    }
                }
                append result $point
                set px $x
                set py $y
                set rest $after
            }
            append moved_route [string trim "$result$rest"] "\n    "
        }
        append out "$head\n    [string trim $moved_route] ;\n"
        puts "rule spacing: $name moved: $net_moves"
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    append out "END NETS\nEND DESIGN\n"
    set moved_def $work_dir/rule_spacing_moved.def
    set handle [open $moved_def w]
    puts -nonewline $handle $out
    close $handle
    read_def -floorplan_initialize $moved_def
    foreach name [dict keys $moves] {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "rule spacing: the moved route of $name was not read back"
        }
    }
    return [dict keys $moves]
}
