# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# find the four SRAM strips from the placed macros
set core [$block getCoreArea]
set strips [sram_strips]

# fence boxes: the core's width between the strips
set margin [dbu $fence_margin]
set fence_boxes [dict create \
    north  [list [$core xMin] [expr {[lindex $strips 2 1] + $margin}] [$core xMax] [$core yMax]] \
    middle [list [$core xMin] [expr {[lindex $strips 1 1] + $margin}] [$core xMax] [expr {[lindex $strips 2 0] - $margin}]] \
    south  [list [$core xMin] [$core yMin] [$core xMax] [expr {[lindex $strips 1 0] - $margin}]]]

# give each cell its unit's fence, by name or else by the nearest named register
set fence_of [dict create]
set queue {}
foreach inst [insts_of_kind core] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern fence} $fence_members {
        if {[string match $pattern $name]} {
            dict set fence_of $inst $fence
            lappend queue $inst
            break
        }
    }
}
set named [llength $queue]
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set fence [dict get $fence_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $fence_fanout_max} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {[dict exists $fence_of $other] || ![[$other getMaster] isCore]} continue
            dict set fence_of $other $fence
            lappend queue $other
        }
    }
}
# move a cell fed only by the cells of one outer fence into that fence
# The bank multiplexers of the deskew read data are fed by the SRAM wrappers alone, so one word
# of each stream crosses the strip instead of one for every pair of banks.
set by_connection [lrange $queue $named end]
set moved 0
for {set pass 0} {$pass < 8} {incr pass} {
    set changes {}
    foreach inst $by_connection {
        if {[dict get $fence_of $inst] ne "middle"} continue
        set sources {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver NULL
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "NULL" || ![dict exists $fence_of $driver]} { set sources {}; break }
            lappend sources [dict get $fence_of $driver]
        }
        set sources [lsort -unique $sources]
        if {[llength $sources] == 1 && $sources ne "middle"} { lappend changes $inst $sources }
    }
    if {![llength $changes]} break
    foreach {inst fence} $changes { dict set fence_of $inst $fence }
    incr moved [expr {[llength $changes] / 2}]
}
puts "fences: $moved cells fed from one outer fence alone moved into it"

set groups {}
foreach fence [lsort -unique [dict values $fence_of]] {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType $fence_type
    odb::dbBox_create $region {*}[dict get $fence_boxes $fence]
    dict set groups $fence [odb::dbGroup_create $region $fence]
}
dict for {inst fence} $fence_of {
    [dict get $groups $fence] addInst $inst
}
puts "fences: $named cells by name, [expr {[llength $queue] - $named}] by connection,\
    [expr {[llength [insts_of_kind core]] - [llength $queue]}] free"
dict for {fence group} $groups {
    puts "fences: $fence [llength [$group getInsts]] cells"
}

# keep the netlist as it is while the fences stand
# Buffers that the timing-driven passes add join no fence, so they were put outside every fence,
# beside the strips, and drew each of their nets there.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max
report_tns

# count the nets that cross strip A and strip B
foreach strip {1 2} label {B A} {
    lassign [lindex $strips $strip] y0 y1
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set low 0
        set high 0
        foreach iterm [$net getITerms] {
            set y [lindex [[$iterm getInst] getLocation] 1]
            if {$y < $y0} { set low 1 } elseif {$y > $y1} { set high 1 }
        }
        incr crossing [expr {$low && $high}]
    }
    puts "placement: $crossing nets cross strip $label"
}

# drop the fences, so that later buffers may go anywhere
dict for {fence group} $groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage 3_place_global
