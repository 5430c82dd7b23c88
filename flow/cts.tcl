# ============================================================================
# cts.tcl   Gate cloning, clk_sym trunk and clock trees
# ============================================================================

source flow/common.tcl

load_lefs
load_libs $::env(PLACE_CORNER)

read_db $flow_out/4_2_place.odb

set_dont_use [read_list $kit_dir/dont_use.txt]
set_parasitic_layers

# The platform estimates clock wires at 51 ohm/um. Clock nets are routed on
# M5 to M7, so M5 and M6 are the closer estimate.
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)

read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

source flow/scan_enable.tcl

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------

# A gate with a few hundred registers gets a subtree two or three levels
# deeper than the others, which no balancing above it can hide. Every gate is
# cloned down to GATE_FANOUT registers within GATE_DIAMETER (half-perimeter),
# which one ICGx2 drives without a tree of its own. The registers are shared
# out by halving them along the longer side of their box.
proc split_sinks {sinks limit diameter} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 ||
        ([llength $sinks] <= $limit && [um [expr {$width + $height}]] <= $diameter)} {
        return [list $sinks]
    }
    set wide [expr {$width >= $height}]
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
                   [split_sinks [lrange $sorted $half end] $limit $diameter]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set parts [split_sinks $sinks $::env(GATE_FANOUT) $::env(GATE_DIAMETER)]
    if {[llength $parts] == 1} {
        continue
    }
    set name [$gate getName]
    $gate setLocation {*}[centroid [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone_$index]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_clone_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centroid $part]
        $clone setPlacementStatus PLACED
        incr clones
    }
    puts [format "%s: %d sinks on %d gates" $name [llength $sinks] [llength $parts]]
}
puts "clock gate cloning: $clones clones added"
rebuild_scan_enable_tree $::env(SCAN_EN_BUFFER) $::env(SCAN_EN_FANOUT)
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# clk_sym trunk
# ----------------------------------------------------------------------------

# Register and macro clock pins behind a net, through clock gates
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# The pin sits at the south-west corner and most sinks toward the centre and
# east. LVT buffers carry the clock on a straight line from the pin to the
# sinks' centroid, the first TRUNK_FIRST from the pin and the others at most
# TRUNK_STEP apart, and the tree is built below the last one. insert_buffer
# keeps the given name on the driver's side, so the buffers are inserted
# from the centroid back to the pin.
set sym_sinks [clock_sinks [[$block findBTerm clk_sym] getNet]]
lassign [centroid $sym_sinks] centroid_x centroid_y
puts [format "clk_sym: %d sinks, centroid at %.1f %.1f um" \
    [llength $sym_sinks] [um $centroid_x] [um $centroid_y]]

set pin_box [[lindex [[$block findBTerm clk_sym] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set length [expr {abs($centroid_x - $pin_x) + abs($centroid_y - $pin_y)}]
set first [expr {min(1.0, $::env(TRUNK_FIRST) / [um $length])}]
set steps [expr {max(1, int(ceil((1.0 - $first) * [um $length] / $::env(TRUNK_STEP))))}]
set stages [expr {$steps + 1}]
puts [format "clk_sym trunk: %.1f um from the pin, %d buffers" [um $length] $stages]

for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {$first + (1.0 - $first) * ($stage - 1) / $steps}]
    set x [expr {$pin_x + $fraction * ($centroid_x - $pin_x)}]
    set y [expr {$pin_y + $fraction * ($centroid_y - $pin_y)}]
    insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net clk_sym \
        -location [list [um $x] [um $y]] \
        -buffer_name clk_sym_trunk_$stage -net_name clk_sym_trunk_$stage
}

# insert_buffer numbers the names that it is given, so the trunk is
# followed from the pin to find its nets.
set net [[$block findBTerm clk_sym] getNet]
while {1} {
    lappend trunk_nets $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set inst [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match clk_sym_trunk_* [$inst getName]]} {
        break
    }
    set net [[$inst findITerm Y] getNet]
}
set tap_net $net

# The tree builder skips a net whose driver it takes for one of its own
# buffers, so the trunk buffers are marked as placed by the user.
foreach inst [$block getInsts] {
    if {[string match clk_sym_trunk_* [$inst getName]]} {
        $inst setSourceType USER
    }
}
puts "clk_sym trunk nets: [lmap net $trunk_nets {$net getName}]"

# Double spacing between the trunk buffers, on the clock layers only, at
# the layers' own width. M4 to M7 may not be drawn at an even multiple of
# their minimum width (rules M4.W.3 to M7.W.3 of the kit), which a doubled
# width is, and the port's short net keeps the pin's own width.
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [um [$layer getWidth]]
    lappend spacings $name [expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Trees are built below the three roots only. The gated nets are left to
# their gates.
set roots [list [[[$block findBTerm clk_rpt] getNet] getName] \
    [[[$block findBTerm clk_ring] getNet] getName] [$tap_net getName]]

# Names are passed as one string, because the list form escapes their
# brackets again.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list [read_list $kit_dir/cts_buffers.txt] \
    -sink_clustering_enable -repair_clock_nets \
    -clk_nets [join $roots " "]

detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, which reaches some
# of them before any register. Such a pin gets buffers in front of it, up to
# MACRO_CLOCK_STAGES, until it is no earlier than the earliest register, so
# the macros never set the early end of the skew.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set ::clock_report_procs 1
source scripts/clock_report.tcl

proc clk_sym_arrivals {} {
    set registers {}
    set macros {}
    foreach iterm [clock_report::sinks [[[ord::get_db_block] findBTerm clk_sym] getNet]] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros [list $name $arrival [$iterm getAvgXY]]
        } else {
            lappend registers $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$registers] $macros]
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
for {set stage 1} {$stage <= $::env(MACRO_CLOCK_STAGES)} {incr stage} {
    estimate_parasitics -placement
    lassign [clk_sym_arrivals] earliest macros
    set inserted 0
    foreach macro $macros {
        lassign $macro name arrival place
        if {$arrival >= $earliest} {
            continue
        }
        lassign $place - x y
        puts [format "%s at %.1f ps, earliest register %.1f ps: buffer %d" $name $arrival $earliest $stage]
        set iterm [[ord::get_db_block] findITerm $name]
        set source [$iterm getNet]
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master \
            [$iterm getInst]_clock_buffer_$stage]
        set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
    }
    if {$inserted == 0} {
        break
    }
    global_connect
    detailed_placement
}

estimate_parasitics -placement
clock_report::run
write_stage 5_1_cts
