# ============================================================================
# clock_spare.tcl   Copy of a database with one spare flop on the clock
# ============================================================================

# Reads SOURCE_DB and writes TARGET_DB, both given in the environment.

read_db $::env(SOURCE_DB)

# The first spare flop's clock pin leaves its tie net for clk_sym, as a
# metal change that forgot the cluster's clock gate would leave it.
set block [ord::get_db_block]
set clock [[$block findBTerm clk_sym] getNet]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect $clock
        puts "joined [$inst getName]/CLK to [$clock getName]"
        break
    }
}
write_db $::env(TARGET_DB)
