# ============================================================================
# rule_spacing_near.tcl   Failing case of the post-route spacing check
# ============================================================================
#
# A block of two nets on M5 in the kit's technology: a wire of a
# non-default rule 48 nm wide (twice M5's width, with the rule's spacing of
# 48 nm) and a plain 24 nm wire beside it. The check of the post-route round
# (flow/rule_spacing.tcl) must list the plain wire at a gap of 60 nm, as in
# the development run L2, and pass it at 72 nm, the spacing table's figure
# for a wire wider than 24 nm. The script ends with the round's own error
# when the check lists the near wire.
# Out of the build and CI: the clock trunk's rule keeps the layers' own
# width, so no rule wire is wide. It runs at commit 0d2125b, where
# 'make check-rule-spacing-bad' runs it.

source flow/rule_spacing.tcl

set handle [open $::env(KIT_DIR)/lefs.txt]
read_lef [lindex [split [string trim [read $handle]] "\n"] 0]
close $handle

set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip case]
set m5 [$tech findLayer M5]

set rule [odb::dbTechNonDefaultRule_create $block wide]
set layer_rule [odb::dbTechLayerRule_create $rule $m5]
$layer_rule setWidth 48
$layer_rule setSpacing 48

# $(1) net, x of the middle, y from, y to, layer rule or none
proc draw {net x y0 y1 layer_rule} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    if {$layer_rule eq ""} {
        $encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
    } else {
        $encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED $layer_rule
    }
    $encoder addPoint $x $y0
    $encoder addPoint $x $y1
    $encoder end
}

set trunk [odb::dbNet_create $block trunk]
$trunk setNonDefaultRule $rule
draw $trunk 10080 1000 9000 $layer_rule

# the plain wire's right edge 72 nm from the wide wire's left edge: passes
set far [odb::dbNet_create $block far]
draw $far [expr {10080 - 24 - 72 - 12}] 2000 3000 ""
set places [rule_spacing_places]
if {[llength $places] > 0} {
    puts "rule spacing case: a wire 72 nm from the wide wire was listed"
    exit 1
}
puts "rule spacing case: a wire 72 nm from the wide wire passes"

# the same wire 60 nm from it, as in run L2: listed
set near [odb::dbNet_create $block near]
draw $near [expr {10080 - 24 - 60 - 12}] 4000 5000 ""
set places [rule_spacing_places]
if {[llength $places] > 0} {
    error "eco: [llength $places] places left nearer to a wide rule wire than the spacing table asks"
}
puts "rule spacing case: a wire 60 nm from the wide wire passed"
