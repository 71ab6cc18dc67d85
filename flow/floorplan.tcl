source [file join [file dirname [info script]] setup.tcl]

source [file join $flow_dir floorplan_outline.tcl]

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
set edges [read_pin_order $flow_dir/pin_order.txt]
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
check_pins_placed

save_stage 1_floorplan
