# ============================================================================
# rule_spacing.tcl   Spacing beside wide non-default-rule wires
# ============================================================================
#
# A non-default rule that widens a wire past a layer's default width moves
# that wire into the next row of the layer's spacing table: on M5 to M7 of
# the kit, any wire wider than the default needs 72 nm to its neighbours.
# The router keeps the rule's own spacing beside such a wire and does not
# report a neighbour between that and the table's figure, nor does it keep
# a raised rule spacing beside a rerouted neighbour's via. These procedures
# raise each rule's spacing to the table's figure for the rule's width, find
# the metal of other nets that comes nearer than that to a wide rule wire,
# and put obstructions in its way while those nets are routed again.
# Out of the build and CI: the clock trunk's rule keeps the layers' own
# width, so no rule wire is wide. It runs at commit 0d2125b, where
# flow/eco.tcl calls them.

# Raises every layer spacing that a non-default rule of the block sets to
# the spacing table's figure for the rule's width on that layer. Returns a dict
# of rule name to the list {layer spacing_dbu} of the layers raised.
proc raise_rule_spacing {} {
    set raised [dict create]
    foreach rule [[ord::get_db_block] getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set width [$layer_rule getWidth]
            set table [$layer getSpacing $width]
            set spacing [$layer_rule getSpacing]
            if {$spacing > 0 && $table > $spacing} {
                puts [format "rule spacing: %s %s width %d spacing %d raised to %d" \
                    [$rule getName] [$layer getName] $width $spacing $table]
                $layer_rule setSpacing $table
                dict lappend raised [$rule getName] [$layer getName] $table
            }
        }
    }
    return $raised
}

# Sets the spacing of every rule layer wider than the layer's default to
# the layer's default spacing. Returns the list of {layer_rule spacing}
# to set back.
proc lower_rule_spacing {} {
    set kept {}
    foreach rule [[ord::get_db_block] getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth] &&
                [$layer_rule getSpacing] > [$layer getSpacing]} {
                lappend kept [list $layer_rule [$layer_rule getSpacing]]
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
    return $kept
}

# Boxes of a net's routed wire as {layer xmin ymin xmax ymax}, via cuts
# left out and via metal included.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                # the via's outline placed at the shape's
                set outline [$via getBBox]
                set dx [expr {[$shape xMin] - [$outline xMin]}]
                set dy [expr {[$shape yMin] - [$outline yMin]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] \
                            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Metal of other nets nearer to a wire of a non-default rule net, wider
# than the layer's default width, than the larger of the rule's spacing and
# the table's figure for the rule's width. Each place is printed and
# returned as {net layer neighbour_box wide_box spacing}, boxes as
# {xmin ymin xmax ymax} in database units.
proc rule_spacing_places {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set spacing_by_rule [dict create]
    # the wide wires by layer, with their net and required spacing
    set wide [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        if {![dict exists $spacing_by_rule [$rule getName]]} {
            set spacing_of [dict create]
            foreach layer [$tech getLayers] {
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
                    dict set spacing_of [$layer getName] [expr {max([$layer_rule getSpacing], \
                        [$layer getSpacing [$layer_rule getWidth]])}]
                }
            }
            dict set spacing_by_rule [$rule getName] $spacing_of
        }
        set spacing_of [dict get $spacing_by_rule [$rule getName]]
        foreach box [wire_boxes $net] {
            lassign $box layer_name x0 y0 x1 y1
            if {![dict exists $spacing_of $layer_name]} {
                continue
            }
            if {min($x1 - $x0, $y1 - $y0) <= [[$tech findLayer $layer_name] getWidth]} {
                continue
            }
            dict lappend wide $layer_name [list $x0 $y0 $x1 $y1 [dict get $spacing_of $layer_name] [$net getName]]
        }
    }
    set places {}
    if {[dict size $wide] == 0} {
        return $places
    }
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach box [wire_boxes $net] {
            lassign $box layer_name x0 y0 x1 y1
            if {![dict exists $wide $layer_name]} {
                continue
            }
            foreach wire [dict get $wide $layer_name] {
                lassign $wire k0 l0 k1 l1 sp owner
                if {$x1 > $k0 - $sp && $x0 < $k1 + $sp && $y1 > $l0 - $sp && $y0 < $l1 + $sp &&
                    $owner ne [$net getName]} {
                    puts [format "rule spacing: %s on %s at %.3f %.3f um is nearer than %.3f um to %s" \
                        [$net getName] $layer_name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                        [expr {double($sp) / $dbu}] $owner]
                    lappend places [list $net $layer_name [list $x0 $y0 $x1 $y1] [list $k0 $l0 $k1 $l1] $sp]
                }
            }
        }
    }
    return $places
}

# Routing obstructions that keep a rerouted neighbour out of the band that
# the spacing table reserves beside a wide wire: a strip on the side that
# faces the neighbour, from the required spacing to the layer's default
# spacing off the wire, and as long as the neighbour's metal with the
# required spacing at both ends. Metal in the strip is a short, which the
# router does not leave; a strip only as thick as the required spacing less
# twice the default, which counts on the router keeping the default spacing
# to it, left the neighbour's via in place in a trial. Returns the
# obstructions, to be removed after routing.
proc rule_spacing_obstructions {places} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set made {}
    foreach place $places {
        lassign $place net layer_name near wire sp
        lassign $near x0 y0 x1 y1
        lassign $wire k0 l0 k1 l1
        set layer [$tech findLayer $layer_name]
        set d [$layer getSpacing]
        set t [expr {$sp - $d}]
        if {$x1 <= $k0} {
            set box [list [expr {$k0 - $d - $t}] [expr {$y0 - $sp}] [expr {$k0 - $d}] [expr {$y1 + $sp}]]
        } elseif {$x0 >= $k1} {
            set box [list [expr {$k1 + $d}] [expr {$y0 - $sp}] [expr {$k1 + $d + $t}] [expr {$y1 + $sp}]]
        } elseif {$y1 <= $l0} {
            set box [list [expr {$x0 - $sp}] [expr {$l0 - $d - $t}] [expr {$x1 + $sp}] [expr {$l0 - $d}]]
        } elseif {$y0 >= $l1} {
            set box [list [expr {$x0 - $sp}] [expr {$l1 + $d}] [expr {$x1 + $sp}] [expr {$l1 + $d + $t}]]
        } else {
            error "rule spacing: [$net getName] overlaps a wide wire on $layer_name"
        }
        lappend made [odb::dbObstruction_create $block $layer {*}$box]
        puts "rule spacing: obstruction on $layer_name at $box"
    }
    return $made
}
