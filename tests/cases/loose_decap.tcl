# ============================================================================
# loose_decap.tcl   Copy of a database with one decap cell no longer fixed
# ============================================================================

# Reads SOURCE_DB and writes TARGET_DB, both given in the environment.

read_db $::env(SOURCE_DB)

# The first decap cell is set PLACED, as remove_fillers or an unlocking ECO
# script would leave it free to go.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        puts "set [$inst getName] PLACED"
        break
    }
}
write_db $::env(TARGET_DB)
