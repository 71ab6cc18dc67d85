# The start of every floorplan (flow/floorplan.tcl, flow/floorplan_tall.tcl): the netlist read
# and linked, the area to place, and the core sized at the starting utilization and aspect ratio
# of the part's settings (or taken from its frozen core_size), on the row and site grid; then the
# procedures that read the pin order and check that every port has a pin.

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_verilog $results/synth.v
link_design $design
set_wire_values
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Area to place. Flops in the chains are counted at the size of their scan twins,
# which the scan stage swaps in before placement.
proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt] && ![scan_excluded [$inst getName]]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Core: a rectangle of the settings' aspect ratio (width over height) at the starting
# utilization, on the row and site grid
set site_width 0.054
set row_height 0.270
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $sram_area) / $utilization}]
    set rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($aspect_ratio * $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Edge and ports of a pin order file, in the order listed
proc read_pin_order {file} {
    set order [open $file r]
    set edges [dict create]
    while {[gets $order line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line edge pin
        dict lappend edges $edge $pin
    }
    close $order
    return $edges
}

# Every signal port has a pin
proc check_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
            error "port [$bterm getName] is not in the pin order"
        }
    }
}
