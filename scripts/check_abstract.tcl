# ============================================================================
# check_abstract.tcl   Port slacks of the timing model against the block
# ============================================================================

# Two sessions for each mode and corner. CHECK_SIDE=flat times the routed
# netlist and its SPEF and leaves the resolved constraints, a wrapper and the
# port slacks in CHECK_DIR. CHECK_SIDE=model then times the max and min
# Liberty models in that wrapper under the same constraints and compares.

source flow/common.tcl
source flow/sdc_filter.tcl

foreach name {CHECK_SIDE CHECK_DIR CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL settings       $name is not set"
        exit 1
    }
}
set side $::env(CHECK_SIDE)
set check_dir $::env(CHECK_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc required_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL settings       $name names no file"
        exit 1
    }
    return $::env($name)
}

# Worst setup and hold slack of each data port in ps, "-" where no path is
# timed. Outputs also get the spread between their latest and earliest
# arrival, and every port its value under case analysis.
proc port_slacks {} {
    set rows {}
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]} {
            dict set rows [get_full_name $port] {clock - - - X}
            continue
        }
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set row [list $direction]
        set arrivals {}
        foreach delay {max min} {
            set worst "-"
            foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                }
                dict lappend arrivals $delay [sta::time_sta_ui [$end data_arrival_time]]
            }
            lappend row [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]
        }
        if {$direction eq "output" && [dict exists $arrivals max] && [dict exists $arrivals min]} {
            lappend row [format %.2f [expr {[tcl::mathfunc::max {*}[dict get $arrivals max]] -
                                            [tcl::mathfunc::min {*}[dict get $arrivals min]]}]]
        } else {
            lappend row "-"
        }
        lappend row [sta::pin_case_logic_value $pin]
        dict set rows [get_full_name $port] $row
    }
    return $rows
}

# The kit's libraries are read on both sides, because the constraints
# derate the SRAM cells by name.
load_lefs
load_libs $corner

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

# Against the sign-off reading of the constraints, four things change on
# both sides, because the model can't follow them: the port environment is
# replaced by the input slews at which the model was characterized, with no
# output load; the global derates are left out, since write_timing_model
# builds the model without derates; port delays refer to the clock edge,
# since the wrapper has no register pin for at_mean_arrival to pick; and the
# max delay bounds count the clock latency, since the model's checks
# already hold it.
if {$side eq "flat"} {
    read_verilog [required_file FLAT_NETLIST]
    link_design $::env(DESIGN)
    read_spef [required_file FLAT_SPEF]

    set sdc [dict get [dict create func $::env(SDC_FUNC) scan_shift $::env(SDC_SHIFT)] $mode]
    set ::clock_tree_built 0
    read_constraints_filtered $sdc {
        set_driving_cell  drop_always
        set_load          drop_always
        set_timing_derate drop_global_derate
        set_max_delay     keep_clock_latency
    }
    read_input_slews [required_file SLEWS]
    set_propagated_clock [all_clocks]
    file mkdir $check_dir
    write_sdc -no_timestamp $check_dir/constraints.sdc

    # Wrapper with the block's ports, buses rebuilt from their bits
    set directions {}
    set bits {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name - base bit]} {
            dict lappend bits $base $bit
        } else {
            set base $name
        }
        dict set directions $base [get_property $port direction]
    }
    set handle [open $check_dir/wrapper.v w]
    puts $handle "module $::env(DESIGN)_abstract ([join [dict keys $directions] {, }]);"
    set connections {}
    dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [dict get $bits $base]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $handle "  $direction $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $handle "  $::env(DESIGN) block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle

    set handle [open $check_dir/flat.txt w]
    dict for {name row} [port_slacks] {
        puts $handle [list $name {*}$row]
    }
    close $handle
    puts "flat port slacks written to $check_dir/flat.txt"
    exit 0
}

# ----------------------------------------------------------------------------
# Model in the wrapper
# ----------------------------------------------------------------------------

if {$side ne "model"} {
    puts "FAIL settings       CHECK_SIDE is $side, not flat or model"
    exit 1
}
foreach name {flat.txt wrapper.v constraints.sdc} {
    if {![file isfile $check_dir/$name]} {
        puts "FAIL settings       no $check_dir/$name from the flat side"
        exit 1
    }
}
read_lef [required_file ABSTRACT_LEF]
set max_library [required_file ABSTRACT_MAX_LIB]
set min_library [required_file ABSTRACT_MIN_LIB]
read_liberty -max $max_library
read_liberty -min $min_library

set flat {}
foreach line [read_list $check_dir/flat.txt] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
set model_ports {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$::env(DESIGN)]] {
    dict set model_ports [get_name $pin] 1
}

set failures 0
proc result {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

set missing {}
dict for {name row} $flat {
    if {![dict exists $model_ports $name]} {
        lappend missing $name
    }
}
result ports [expr {[llength $missing] == 0}] \
    "[expr {[dict size $flat] - [llength $missing]}] of [dict size $flat] ports in the model[expr {[llength $missing] ? ", first missing: [lindex $missing 0]" : ""}]"
if {[llength $missing] > 0} {
    puts "\ncheck_abstract: $failures checks failed"
    exit 1
}

read_verilog $check_dir/wrapper.v
link_design $::env(DESIGN)_abstract
read_constraints $check_dir/constraints.sdc
set model [port_slacks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A slack that reads better in the model than flat is optimistic. The model
# may be optimistic by 5 ps at most at any port, in setup or in hold; the
# largest pessimism is reported.
set tolerance 5.0

set table {}
set compared 0
set untimed 0
set extremes {}
foreach check {setup hold} {
    dict set extremes $check optimism [list 0.0 none]
    dict set extremes $check pessimism [list 0.0 none]
}
dict for {name flat_row} $flat {
    lassign $flat_row direction flat_setup flat_hold spread held
    lassign [dict get $model $name] - model_setup model_hold
    set status ok
    if {$direction eq "clock"} {
        set status clock
    } elseif {"$flat_setup$flat_hold$model_setup$model_hold" eq "----"} {
        # In scan shift the functional inputs reach only deselected scan
        # muxes, so both sides leave them untimed.
        if {$held eq "X"} {
            set status untimed
            incr untimed
        } else {
            set status "held at $held"
        }
    } else {
        incr compared
        foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
            if {$flat_value eq "-" && $model_value eq "-"} {
                continue
            }
            if {$flat_value eq "-" || $model_value eq "-"} {
                set side_timed [expr {$flat_value eq "-" ? "model" : "flat netlist"}]
                result $check 0 "$name $mode $corner timed in the $side_timed only"
                set status FAIL
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            lassign [dict get $extremes $check optimism] most
            if {$difference > $most} {
                dict set extremes $check optimism [list $difference $name]
            }
            lassign [dict get $extremes $check pessimism] most
            if {-$difference > $most} {
                dict set extremes $check pessimism [list [expr {-$difference}] $name]
            }
            if {$difference > $tolerance} {
                result $check 0 [format "%s %s %s %.2f ps in the model, %.2f ps flat, %.2f ps optimistic" \
                                     $name $mode $corner $model_value $flat_value $difference]
                set status FAIL
            }
        }
    }
    lappend table [list $name $direction $model_setup $model_hold $flat_setup $flat_hold $spread $status]
}

set format "%-22s %-6s %9s %9s %9s %9s %8s  %s"
puts ""
puts [format $format port dir "model su" "model ho" "flat su" "flat ho" spread status]
foreach row $table {
    puts [format $format {*}$row]
}

puts ""
result ports 1 "$compared ports compared in $mode at $corner, $untimed untimed on both sides"
foreach check {setup hold} {
    lassign [dict get $extremes $check optimism] optimism optimistic_port
    lassign [dict get $extremes $check pessimism] pessimism pessimistic_port
    puts [format "%-4s %-14s %s %s %s, largest optimism %.2f ps (%s), allowed %.1f ps, largest pessimism %.2f ps (%s)" \
              [expr {$optimism <= $tolerance ? "PASS" : "FAIL"}] summary $mode $corner $check \
              $optimism $optimistic_port $tolerance $pessimism $pessimistic_port]
}

puts ""
if {$failures > 0} {
    puts "check_abstract: $failures checks failed in $mode at $corner for $max_library and $min_library"
    exit 1
}
puts "check_abstract: $mode at $corner, $max_library and $min_library are never more than $tolerance ps optimistic"
