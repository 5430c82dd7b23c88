# ============================================================================
# release_die.tcl   Copy of a database with the north margin widened
# ============================================================================

# Reads SOURCE_DB and writes TARGET_DB, both given in the environment.

read_db $::env(SOURCE_DB)

# The north margin is made equal to the west one, as in release 2.0, which
# gives a die of 190.620 x 128.520 um (1.483 : 1) around the compact core.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set north [expr {[$core yMax] + [$core xMin] - [$die xMin]}]
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [$die xMax] $north
$block setDieArea $box
puts [format "die %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] \
          [ord::dbu_to_microns [[$block getDieArea] dy]]]
write_db $::env(TARGET_DB)
