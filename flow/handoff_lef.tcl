# Chip abstract and power netlist
source [file join [file dirname [info script]] common.tcl]

set output $::env(HANDOFF_OUT)
file mkdir $output
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build/9_finish.odb
set block [ord::get_db_block]

# put every port on its bond pads
# The finish step left the signal ports on the pad cells' Metal5 terminals and the core supplies on
# their grid straps. The package bonds to the pads' TopMetal2, so the abstract shows only those,
# one shape for each bond pad of the net. The database is not written back.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
set bond_pins 0
foreach bterm [$block getBTerms] {
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "bondpad_70x70"} { lappend pads [$inst getBBox] }
    }
    if {$pads eq {}} { error "port [$bterm getName] has no bond pad" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach box $pads {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr bond_pins
    }
}
puts "abstract: [llength [$block getBTerms]] ports on $bond_pins bond pads"

# block TopMetal2 over the seal ring too
# The seal ring is added to the GDS only, on every metal layer. TopMetal2 holds nothing else beyond
# the bond pads, so without this shape its blockage would stop at their outer edges.
set die [$block getDieArea]
odb::dbObstruction_create $block $bond_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# write the abstract with every used layer blocked over the die
# Nothing is routed across a die, so every layer is blocked whole, which also keeps the file small.
write_abstract_lef -bloat_occupied_layers $output/srx_chip.lef

# write the netlist with supply connections
write_verilog -include_pwr_gnd $output/srx_chip_pg.v
