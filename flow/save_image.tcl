# Layout picture
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# drop the supply wires from this copy, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# show cells and macros, not the wires and pins above them
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false {Heat Maps/Placement Density} true
    Layers/TopMetal1 false Layers/TopMetal2 false Layers/Metal5 false Layers/Metal4 false
} {
    lappend options -display_option [list $control $value]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
