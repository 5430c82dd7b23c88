# ============================================================================
# sdc_filter.tcl   SDC commands left out or changed while reading
# ============================================================================

# A filter gets the arguments of one call and returns them, changed or not,
# or the word drop.
proc drop_always {args} {
    return drop
}

# Derates on lib cells, instances or nets end in an object list and pass.
proc drop_global_derate {args} {
    if {[string is double -strict [lindex $args end]]} {
        return drop
    }
    return $args
}

proc keep_clock_latency {args} {
    set index [lsearch -exact $args -ignore_clock_latency]
    if {$index < 0} {
        return $args
    }
    return [lreplace $args $index $index]
}

# Object lists are shown by their length only.
proc filtered_call {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[llength $argument] > 1 || [regexp {^_[0-9a-f]+_p_} $argument]} {
            lappend words "([llength $argument] [expr {[llength $argument] == 1 ? "object" : "objects"}])"
        } else {
            lappend words $argument
        }
    }
    return [join $words]
}

# read_constraints with each command named in filters passed through its
# filter. The tool's own commands are restored even when the read fails.
# The kept call is built as a list, because OpenSTA parses the command of
# every frame as one when it looks for the SDC line.
proc read_constraints_filtered {path filters} {
    set ::filtered_calls {}
    dict for {command filter} $filters {
        rename ::$command ::unfiltered_$command
        proc ::$command {args} [string map [list @command@ $command @filter@ $filter] {
            set kept [@filter@ {*}$args]
            if {$kept eq "drop"} {
                lappend ::filtered_calls "dropped [filtered_call @command@ $args]"
                return
            }
            if {$kept ne $args} {
                lappend ::filtered_calls "changed [filtered_call @command@ $args] to [filtered_call @command@ $kept]"
            }
            uplevel 1 [linsert $kept 0 ::unfiltered_@command@]
        }]
    }
    try {
        read_constraints $path
    } finally {
        dict for {command filter} $filters {
            rename ::$command {}
            rename ::unfiltered_$command ::$command
        }
    }
    foreach call $::filtered_calls {
        puts "$path: $call"
    }
}

# Input transitions from a slews file of views_environment.tcl, one line a
# port: name, max rise, max fall, min rise, min fall. Every input must have
# its line.
proc read_input_slews {path} {
    set count 0
    foreach line [read_list $path] {
        lassign $line port_name max_rise max_fall min_rise min_fall
        set port [get_ports -quiet $port_name]
        if {[llength $port] != 1} {
            error "no single input port $port_name"
        }
        set_input_transition -rise -max $max_rise $port
        set_input_transition -fall -max $max_fall $port
        set_input_transition -rise -min $min_rise $port
        set_input_transition -fall -min $min_fall $port
        incr count
    }
    if {$count != [llength [all_inputs]]} {
        error "$count input slews for [llength [all_inputs]] inputs"
    }
}
