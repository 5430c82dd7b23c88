# ============================================================================
# rename.tcl   Macro clock buffers named after their macro (derivative only)
# ============================================================================

# The tree stage names the buffers that it puts before a macro's clock pin
# after the Tcl handle of the macro's instance, which holds a memory address,
# so that two builds name them differently. Here each such buffer and its
# output net are named after the macro's instance and the buffer's stage.
# The release stages keep the tree script as it is.

source flow/common.tcl

load_lefs
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# Follows a buffer's output down the chain of buffers to the macro pin that
# it clocks; returns the macro's instance, or an empty string.
proc macro_of {buffer} {
    set net [[$buffer findITerm Y] getNet]
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    return $inst
                }
                if {[regexp {_clock_buffer_\d+$} [$inst getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set pattern {^_[0-9a-f]+_p_odb__dbInst_clock_buffer_(\d+)$}
set renamed 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] - stage]} {
        continue
    }
    set macro [macro_of $inst]
    if {$macro eq ""} {
        error "rename: [$inst getName] drives no macro clock pin"
    }
    set name [$macro getName]_clock_buffer_$stage
    if {[$block findInst $name] ne "NULL"} {
        error "rename: $name exists already"
    }
    set net [[$inst findITerm Y] getNet]
    puts "rename: [$inst getName] -> $name, net [$net getName] -> ${name}_net"
    $inst rename $name
    if {![$net rename ${name}_net]} {
        error "rename: net ${name}_net exists already"
    }
    incr renamed
}

# No instance or net may keep a name that holds an address.
set left 0
foreach inst [$block getInsts] {
    if {[string match *_p_odb__* [$inst getName]]} {
        puts "rename: address-named instance left: [$inst getName]"
        incr left
    }
}
foreach net [$block getNets] {
    if {[string match *_p_odb__* [$net getName]]} {
        puts "rename: address-named net left: [$net getName]"
        incr left
    }
}
if {$left > 0} {
    error "rename: $left address-named objects left"
}
puts "rename: $renamed macro clock buffers renamed"

write_stage 5_1_cts
