# Floorplan of gharial_cce_tall: a 2:3 outline, tall north-south, for the slot between the
# second NIC's transport engine (south) and its packet scheduler (north). The specification,
# section "Floorplan of the tall derivative", gives the reasons for each figure.
source [file join [file dirname [info script]] setup.tcl]

source [file join $flow_dir floorplan_outline.tcl]

# SRAM blocks. Each lane's four SRAMs stand in its north corner, lane 0 in the north-west and
# lane 1 mirrored in the north-east: bank 0 along the north edge and bank 1 below it, with a
# horizontal channel between them. The state SRAM of a bank stands at the outer edge and its
# filter SRAM faces it across the pin channel. In S (R180) and FS (MX) orientation every clock
# pin is at the south end of its macro, so bank 1's channel opens south onto the logic strip
# and bank 0's onto the horizontal channel, which leads east or west into the corridor between
# the blocks.
set core_x0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
if {$pin_channel < $channel_min} {
    error "SRAM pin channels of [format %.2f $pin_channel] um are narrower than $channel_min um"
}
set block_width [expr {2 * $sram_width + $pin_channel}]
set corridor [expr {$core_width - 2 * $block_width}]
# Held a little below the core edge, since placement moves the SRAM onto its pin tracks
set bank_y [list [expr {$core_y1 - $sram_height - 0.1}] [expr {$core_y1 - 2 * $sram_height - $bank_channel - 0.1}]]
set strip_top [expr {[lindex $bank_y 1] - $sram_halo_y}]
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {u_lane(\d)\.u_(state|filter)_ram(\d)\.} $name -> lane kind bank]} {
        error "SRAM $name has no lane, kind and bank in its name"
    }
    # Offset from the lane's outer edge; the state SRAM's pins face inwards
    set offset [expr {$kind eq "state" ? 0.0 : $sram_width + $pin_channel}]
    set pins_east [expr {$kind eq "state"}]
    if {$lane == 0} {
        set x [expr {$core_x0 + $offset}]
    } else {
        set x [expr {$core_x1 - $offset - $sram_width}]
        set pins_east [expr {!$pins_east}]
    }
    set orientation [expr {$pins_east ? "R180" : "MX"}]
    place_macro -macro_name $name -location [list $x [lindex $bank_y $bank]] -orientation $orientation
    $inst setPlacementStatus FIRM
}
puts [format "Floorplan: SRAM blocks %.2f um wide, pin channels %.2f um, bank channel %.2f um, corridor %.2f um, strip %.2f um high" \
    $block_width $pin_channel $bank_channel $corridor [expr {$strip_top - $core_y0}]]

# Keep-outs: rows stop short of the SRAMs, and global placement leaves the pin channels and
# the horizontal channels to the SRAMs' wires (soft blockages, which legalization may use)
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
set bank1_top [expr {[lindex $bank_y 1] + $sram_height}]
foreach lane_edge [list $core_x0 $core_x1] direction {1 -1} {
    set near [expr {$lane_edge + $direction * $sram_width}]
    set far [expr {$near + $direction * $pin_channel}]
    create_blockage -region [list [expr {min($near, $far)}] [lindex $bank_y 1] [expr {max($near, $far)}] $core_y1] -soft
    set inner [expr {$lane_edge + $direction * $block_width}]
    create_blockage -region [list [expr {min($lane_edge, $inner)}] $bank1_top [expr {max($lane_edge, $inner)}] [lindex $bank_y 0]] -soft
}

# Pins from the committed order. The ACK pins are packed around the middle of the south edge
# under the ingress, the update pins around the middle of the north edge over the top of the
# corridor, and the AXI pins around the middle of the logic strip on the west edge, below
# lane 0's SRAMs.
set edges [read_pin_order [file join $flow_dir $pin_order_file]]
set die_middle [expr {$die_width / 2.0}]
set strip_middle [expr {($core_y0 + $strip_top) / 2.0}]
proc packed {count index middle pitch} {
    return [expr {$middle + ($index - ($count - 1) / 2.0) * $pitch}]
}
proc place_edge_pin {pin layer x y} {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
        error "pin order names $pin, which the netlist lacks"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}
foreach edge {south north west} {
    set pins [dict get $edges $edge]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        switch $edge {
            south { place_edge_pin $pin $pin_layer_ns [packed $count $index $die_middle $pin_pitch_ns] 0 }
            north { place_edge_pin $pin $pin_layer_ns [packed $count $index $die_middle $pin_pitch_ns] $die_height }
            west { place_edge_pin $pin $pin_layer_we 0 [packed $count $index $strip_middle $pin_pitch_we] }
        }
        incr index
    }
}

# East edge. The chains are cut into strips of equal flop count from south to north after the
# first placement, and the flops spread as the rows do, so the pins of chain i face the height
# at which the rows' length reaches (i + 1/2) / 16 of their total. The clock group is packed
# around its own height. The places must follow the committed order.
set rows_by_y [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns [$box dx]]
}]]
set row_total 0.0
foreach entry $rows_by_y {
    set row_total [expr {$row_total + [lindex $entry 1]}]
}
set east_y [dict create]
set length 0.0
set chain 0
foreach entry $rows_by_y {
    lassign $entry y row_length
    set length [expr {$length + $row_length}]
    while {$chain < $scan_chains && $length >= ($chain + 0.5) / $scan_chains * $row_total} {
        dict set east_y "scan_in\[$chain\]" [packed 2 0 $y $pin_pitch_east]
        dict set east_y "scan_out\[$chain\]" [packed 2 1 $y $pin_pitch_east]
        incr chain
    }
}
set index 0
foreach pin $clock_pins {
    dict set east_y $pin [packed [llength $clock_pins] $index $clock_pin_y $pin_pitch_east]
    incr index
}
set listed [dict get $edges east]
set by_height [lmap entry [lsort -real -index 1 [lmap pin [dict keys $east_y] { list $pin [dict get $east_y $pin] }]] { lindex $entry 0 }]
if {$by_height ne $listed} {
    error "east pins by height are {$by_height}, the pin order lists {$listed}"
}
set previous ""
foreach pin $by_height {
    set y [dict get $east_y $pin]
    if {$previous ne "" && $y - [dict get $east_y $previous] < $pin_pitch_east - 1e-6} {
        error [format "east pins %s and %s are %.3f um apart, closer than the pitch" $previous $pin [expr {$y - [dict get $east_y $previous]}]]
    }
    place_edge_pin $pin $pin_layer_east $die_width $y
    set previous $pin
}
puts [format "Floorplan: east pins from %.2f to %.2f um, clock group at %.2f um" \
    [dict get $east_y [lindex $by_height 0]] [dict get $east_y [lindex $by_height end]] $clock_pin_y]
check_pins_placed

save_stage 1_floorplan
