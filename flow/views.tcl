# ============================================================================
# views.tcl   Timing model for one mode and one corner
# ============================================================================

source flow/common.tcl
source flow/sdc_filter.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc [dict get [dict create func $::env(SDC_FUNC) scan_shift $::env(SDC_SHIFT)] $mode]
set name $::env(DESIGN)_${mode}_$corner

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output delays.
load_lefs
load_libs $corner
read_db $flow_out/6_final.odb
read_spef $flow_out/6_final.spef

# ----------------------------------------------------------------------------
# Constraints without the port environment
# ----------------------------------------------------------------------------

# The driving cell and the output load are left out, so that the top counts
# its own driver and load once. The load must go, because write_timing_model
# keeps it in the clock-to-output tables. The global derates are left out as
# well. The fakeram derates are passed on, but write_timing_model sets every
# derate aside while it builds the model, so none reaches the arcs. Clock
# uncertainty is kept, since the model's setup and hold values leave it out.
# Output delays go too, because the model sets them aside and the earliest
# arrivals below need outputs captured by their own launching clock.
set ::clock_tree_built 1
read_constraints_filtered $sdc {
    set_driving_cell  drop_always
    set_load          drop_always
    set_timing_derate drop_global_derate
    set_output_delay  drop_always
}

# The driving cell's slews from views_environment.tcl stay as input
# transitions, so the model is characterized in the block's own environment.
read_input_slews $flow_out/abstract/$name.slews

# ----------------------------------------------------------------------------
# Latest arrivals
# ----------------------------------------------------------------------------

set max_path $flow_out/views/${name}_max.lib
write_timing_model -library_name ${name}_max -cell_name $::env(DESIGN) $max_path.partial

set handle [open $max_path.partial]
set lines [split [read -nonewline $handle] \n]
close $handle

# Clock of each clock-to-output arc, read back from the model. A model with
# an arc that the min library can't follow is refused.
set launches {}
set groups 0
set types 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line - pin]} {
        continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        incr groups
        continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related]} {
        continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line - type]} {
        incr types
        switch $type {
            rising_edge {
                dict lappend launches $related $pin
            }
            setup_rising - hold_rising - min_clock_tree_path - max_clock_tree_path {}
            default {
                error "$pin has a $type arc, which the min library does not handle"
            }
        }
    }
}
if {$groups != $types} {
    error "[expr {$groups - $types}] timing groups without a type (combinational arcs)"
}

# ----------------------------------------------------------------------------
# Earliest arrivals
# ----------------------------------------------------------------------------

# write_timing_model gives each clock-to-output arc the latest arrival, which
# a top would also use for hold. The min library moves every such arc by the
# earliest less the latest arrival at its output. Both are timed here without
# derates, as the model is, with each output captured by its launching clock.
unset_timing_derate
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] $clock
    }
}

set arrivals {}
dict for {clock_pin pins} $launches {
    if {![dict exists $clocks $clock_pin]} {
        error "no clock at $clock_pin, the related pin of [llength $pins] outputs"
    }
    set clock [dict get $clocks $clock_pin]
    set ports [get_ports $pins]
    set_output_delay 0 -clock $clock -add_delay $ports
    foreach transition {rise fall} {
        foreach delay {max min} {
            foreach end [find_timing_paths -from $clock -${transition}_to $ports -path_delay $delay \
                             -group_path_count [llength $pins] -endpoint_path_count 1] {
                set key [list [get_full_name [get_property $end endpoint]] $clock_pin $transition $delay]
                dict set arrivals $key [sta::time_sta_ui [$end data_arrival_time]]
            }
        }
    }
}

set shifts {}
set widest 0.0
set widest_pin ""
dict for {clock_pin pins} $launches {
    foreach pin $pins {
        foreach transition {rise fall} {
            set late [list $pin $clock_pin $transition max]
            set early [list $pin $clock_pin $transition min]
            if {![dict exists $arrivals $late] || ![dict exists $arrivals $early]} {
                error "no $transition arrival at $pin from $clock_pin"
            }
            set shift [expr {[dict get $arrivals $early] - [dict get $arrivals $late]}]
            dict set shifts [list $pin $clock_pin $transition] $shift
            if {-$shift > $widest} {
                set widest [expr {-$shift}]
                set widest_pin $pin
            }
        }
    }
}
puts [format "%d clock-to-output arcs, earliest up to %.2f ps ahead of latest (%s)" \
          [expr {[dict size $shifts] / 2}] $widest $widest_pin]

# ----------------------------------------------------------------------------
# Min library
# ----------------------------------------------------------------------------

# The copy differs in its name and in the cell_rise and cell_fall values of
# the clock-to-output arcs, so that the two libraries' arcs pair up.
set min_lines {}
set moved 0
set table ""
foreach line $lines {
    if {[regexp {^library \(} $line]} {
        set line "library (${name}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line - pin]} {
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line - type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line - transition]} {
        set table [expr {$type eq "rising_edge" ? $transition : ""}]
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line - head values tail]} {
        set shift [dict get $shifts [list $pin $related $table]]
        set shifted {}
        foreach value [split $values ,] {
            lappend shifted [format %.5f [expr {$value + $shift}]]
        }
        set line "$head[join $shifted ,]$tail"
        set table ""
        incr moved
    }
    lappend min_lines $line
}
if {$moved != [dict size $shifts]} {
    error "$moved tables moved for [dict size $shifts] clock-to-output transitions"
}

set min_path $flow_out/views/${name}_min.lib
set handle [open $min_path.partial w]
puts $handle [join $min_lines \n]
close $handle
file rename -force $min_path.partial $min_path
file rename -force $max_path.partial $max_path
