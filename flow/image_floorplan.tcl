# Picture of a floorplan trial from its routed DEF, drawn by the viewer without a display: the
# cells by unit as in flow/image.tcl, rulers across the corridor between the SRAM blocks and
# across each pin channel and bank channel (found from the SRAMs' places), and a mark at each
# global-routing cell that the congestion report (CONGESTION_FILE, the router's report of
# cells over capacity) lists.
source [file join [file dirname [info script]] .. scripts layout_common.tcl]
set block [read_layout $::env(DEF_FILE)]

# SRAM boxes by lane and bank
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_lane(\d)\.u_(state|filter)_ram(\d)\.} [$inst getName] -> lane kind bank]} {
        error "SRAM [$inst getName] has no lane, kind and bank in its name"
    }
    set box [$inst getBBox]
    dict set boxes $lane.$bank.$kind [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[dict size $boxes] != 8} {
    error "[dict size $boxes] SRAMs found, 8 expected"
}
set rulers {}
# Pin channels: between the state and filter SRAMs of each bank, halfway up the bank
foreach lane {0 1} {
    foreach bank {0 1} {
        lassign [dict get $boxes $lane.$bank.state] sx0 sy0 sx1 sy1
        lassign [dict get $boxes $lane.$bank.filter] fx0 fy0 fx1 fy1
        set y [expr {($sy0 + $sy1) / 2.0}]
        lappend rulers [list [expr {min($sx1, $fx1)}] $y [expr {max($sx0, $fx0)}] $y]
    }
    # Bank channel: between bank 1's top and bank 0's bottom, over the state SRAM
    lassign [dict get $boxes $lane.0.state] x0 y0 x1 y1
    lassign [dict get $boxes $lane.1.state] u0 v0 u1 v1
    set x [expr {($x0 + $x1) / 2.0}]
    lappend rulers [list $x $v1 $x $y0]
}
# Corridor: between the blocks, halfway up bank 1
set west 0.0
set east 1e9
dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    if {[string index $key 0] eq "0"} {
        set west [expr {max($west, $x1)}]
    } else {
        set east [expr {min($east, $x0)}]
    }
}
lassign [dict get $boxes 1.1.state] x0 y0 x1 y1
set y [expr {($y0 + $y1) / 2.0}]
lappend rulers [list $west $y $east $y]

# Congested routing cells, from the report's bbox lines
set marks {}
if {[info exists ::env(CONGESTION_FILE)] && $::env(CONGESTION_FILE) ne ""} {
    set handle [open $::env(CONGESTION_FILE) r]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend marks [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    close $handle
}
puts "picture: [llength $rulers] rulers, [llength $marks] congested routing cells"

set view {
    plain_view
    foreach {pattern colour} $::unit_colours {
        select -type Inst -name $pattern -highlight $colour
    }
    foreach ruler $rulers {
        gui::add_ruler {*}$ruler
    }
    foreach mark $marks {
        gui::add_label {*}$mark x
    }
    save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $view false
