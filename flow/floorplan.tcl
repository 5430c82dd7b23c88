# ============================================================================
# floorplan.tcl   Outline, macros, rows, taps and pins
# ============================================================================

source flow/common.tcl

load_lefs
read_db $flow_out/1_synth.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $::env(CORE_WIDTH)}]
set core_uy [expr {$margin + $::env(CORE_HEIGHT)}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $::env(NORTH_MARGIN)}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Every fakeram pin is on M4 at the west edge of the LEF, with its centre
# 0.012 um above a multiple of 0.048 (clk at 46.620 on the 64x256). The
# macro's lower edge is moved inwards to the nearest position that puts the
# pins on the M4 tracks, 0.012 um above a multiple of 0.048 in the die.
proc pin_track_y {y height orient inward} {
    set pitch 0.048
    if {$orient in {MX R180}} {
        set phase [expr {fmod(fmod(0.024 - $height, $pitch) + $pitch, $pitch)}]
    } else {
        set phase 0.0
    }
    set steps [expr {($y - $phase) / $pitch}]
    set steps [expr {$inward eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$phase + $steps * $pitch}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc place_bank {inst orient x y inward} {
    lassign [macro_size $inst] - height
    set y [pin_track_y $y $height $orient $inward]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
    puts [format "%-45s %-5s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Rows are removed under a rectangle, and row pieces left narrower than
# ROW_MIN_WIDTH go too.
proc cut_rows_under {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set min_width [dbu $::env(ROW_MIN_WIDTH)]
    lassign [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set origin [$box xMin]
        set left_end [expr {$origin + (($x1 - $origin) / $step) * $step}]
        set right_start [expr {$origin + (($x2 - $origin + $step - 1) / $step) * $step}]
        set pieces {}
        if {$left_end - $origin >= $min_width} {
            lappend pieces $origin [expr {($left_end - $origin) / $step}]
        }
        if {[$box xMax] - $right_start >= $min_width} {
            lappend pieces $right_start [expr {([$box xMax] - $right_start) / $step}]
        }
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set index 0
        foreach {x count} $pieces {
            odb::dbRow_create $block ${name}_[incr index] $site $x $y $orient HORIZONTAL $count $step
        }
    }
}

# Keep-out widths are given on the die's west, south, east and north sides.
proc keep_out {inst west south east north} {
    set box [$inst getBBox]
    cut_rows_under [expr {[um [$box xMin]] - $west}] [expr {[um [$box yMin]] - $south}] \
        [expr {[um [$box xMax]] + $east}] [expr {[um [$box yMax]] + $north}]
}

set channel $::env(MACRO_CHANNEL)
set pin_halo $::env(MACRO_PIN_HALO)
set halo $::env(MACRO_HALO)

set coef1 [find_macro *u_coef_bank1*]
set coef0 [find_macro *u_coef_bank0*]
set accum_v [find_macro *u_accum_v*]
set accum_h [find_macro *u_accum_h*]
set fifo [find_macro *u_report_fifo_ram*]
set pilot_log [find_macro *u_pilot_log*]
set dwell1 [find_macro *u_dwell_bank1*]
set dwell0 [find_macro *u_dwell_bank0*]

lassign [macro_size $coef0] bank_width bank_height
lassign [macro_size $fifo] - fifo_height
lassign [macro_size $pilot_log] log_width log_height

# Coefficient banks, a column on the east edge with pins facing west to the
# prefilter. The upper bank belongs to the north row and is flipped, so both
# clock pins meet in the middle of the column.
set column_x [expr {$core_ux - $bank_width}]
place_bank $coef1 MX $column_x [expr {$core_uy - $bank_height}] down
place_bank $coef0 R0 $column_x [expr {[um [[$coef1 getBBox] yMin]] - $bank_height}] down
keep_out $coef1 $channel 0 0 0
keep_out $coef0 $channel $halo 0 0

# Accumulators, north edge next to the coefficient banks, each with its
# channel on the pin side to the west
set accum_v_x [expr {$column_x - $channel - $bank_width}]
set accum_h_x [expr {$accum_v_x - $channel - $bank_width}]
place_bank $accum_v MX $accum_v_x [expr {$core_uy - $bank_height}] down
place_bank $accum_h MX $accum_h_x [expr {$core_uy - $bank_height}] down
keep_out $accum_v $channel $halo 0 0
keep_out $accum_h $channel $halo 0 0

# Report FIFO in the north-west corner and pilot log against the channel of
# the H accumulator, pins facing each other across the report engine
place_bank $fifo R180 $core_lx [expr {$core_uy - $fifo_height}] down
set log_x [expr {$accum_h_x - $channel - $log_width}]
place_bank $pilot_log MX $log_x [expr {$core_uy - $log_height}] down
keep_out $fifo 0 $halo $pin_halo 0
keep_out $pilot_log $pin_halo $halo 0 0

# Plan banks, south end of the west edge near clk_sym, mirrored so that
# their pins face east into the sequencer. The upper bank's lowest pins lie
# at its edge, so abutted banks leave no room for the wire to them beside the
# lower bank's obstruction. The banks stand a halo apart.
place_bank $dwell0 MY $core_lx $core_ly up
place_bank $dwell1 MY $core_lx [expr {[um [[$dwell0 getBBox] yMax]] + $halo}] up
keep_out $dwell0 0 0 $pin_halo $halo
keep_out $dwell1 0 0 $pin_halo $halo

set faults [macro_faults]
if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap [lindex [read_list $kit_dir/tap.txt] 0]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_design_area
puts [format "die  %.3f x %.3f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts [format "core %.3f x %.3f um" [um [[$block getCoreArea] dx]] [um [[$block getCoreArea] dy]]]
puts "rows [llength [$block getRows]]"

write_stage 2_floorplan
