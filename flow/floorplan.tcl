source [file join [file dirname [info script]] setup.tcl]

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

# Core: a 3:2 rectangle at the starting utilization, on the row and site grid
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

# SRAM row along the north edge. Each bank's state and filter SRAMs face each other
# across one pin channel, with their clock pins at the south end (S pins east, FS pins
# west). Lane 0 fills the west half from the west edge and lane 1 mirrors it in the
# east half, leaving the middle of the row to the AXI wires.
set core_x0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set channel [expr {($core_width - 8 * $sram_width - $axi_gap) / 4.0}]
if {$channel < $channel_min} {
    error "SRAM pin channels of [format %.2f $channel] um are narrower than $channel_min um"
}
# Held a little below the core edge, since placement moves the SRAM onto its pin tracks
set sram_y [expr {$core_y1 - $sram_height - 0.1}]
# Offsets from the lane's outer edge, in order state0 filter0 state1 filter1
set outer [list 0.0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] [expr {3 * $sram_width + 2 * $channel}]]
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {u_lane(\d)\.u_(state|filter)_ram(\d)\.} $name -> lane kind bank]} {
        error "SRAM $name has no lane, kind and bank in its name"
    }
    set slot [expr {2 * $bank + ($kind eq "filter")}]
    set offset [lindex $outer $slot]
    set pins_east [expr {$slot % 2 == 0}]
    if {$lane == 0} {
        set x [expr {$core_x0 + $offset}]
    } else {
        set x [expr {$core_x1 - $offset - $sram_width}]
        set pins_east [expr {!$pins_east}]
    }
    set orientation [expr {$pins_east ? "R180" : "MX"}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Keep-outs: rows stop short of the SRAMs, and global placement leaves the pin channels
# to the SRAMs' wires (a soft blockage, which legalization may still use)
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
foreach lane_edge [list $core_x0 $core_x1] direction {1 -1} {
    foreach bank {0 1} {
        set near [expr {$lane_edge + $direction * ((2 * $bank + 1) * $sram_width + $bank * $channel)}]
        set far [expr {$near + $direction * $channel}]
        set x0 [expr {min($near, $far)}]
        set x1 [expr {max($near, $far)}]
        create_blockage -region [list $x0 $sram_y $x1 $core_y1] -soft
    }
}

# Pins from the committed order. The south edge spreads its pins over the core width,
# with clk in the middle; the other edges pack theirs around the middle of their span.
set order [open $flow_dir/pin_order.txt r]
set edges [dict create]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge pin
    dict lappend edges $edge $pin
}
close $order
set strip_middle [expr {($core_margin + $sram_y - $sram_halo_y) / 2.0}]
set die_middle [expr {$die_width / 2.0}]
foreach edge {west east north south} {
    set pins [dict get $edges $edge]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        switch $edge {
            west {
                set location [list 0 [expr {$strip_middle + ($index - ($count - 1) / 2.0) * $pin_pitch_we}]]
                set layer $pin_layer_we
            }
            east {
                set location [list $die_width [expr {$strip_middle + ($index - ($count - 1) / 2.0) * $pin_pitch_we}]]
                set layer $pin_layer_we
            }
            north {
                set location [list [expr {$die_middle + ($index - ($count - 1) / 2.0) * $pin_pitch_ns}] $die_height]
                set layer $pin_layer_ns
            }
            south {
                set location [list [expr {$core_x0 + ($index + 0.5) * $core_width / $count}] 0]
                set layer $pin_layer_ns
            }
        }
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin order names $pin, which the netlist lacks"
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
        error "port [$bterm getName] is not in the pin order"
    }
}

save_stage 1_floorplan
