source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# The logic strip under the SRAM row, and the gap in the middle of the row
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set strip_top $core_y1
set gap_x0 $core_x0
set gap_x1 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set strip_top [expr {min($strip_top, [microns [$box yMin]] - $sram_halo_y)}]
    if {[string match u_lane0.* [$inst getName]]} {
        set gap_x0 [expr {max($gap_x0, [microns [$box xMax]])}]
    } else {
        set gap_x1 [expr {min($gap_x1, [microns [$box xMin]])}]
    }
}

# Cell area of each unit (in database units), by the first part of the instance names
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    dict incr unit_area [lindex [split [$inst getName] .] 0] [expr {[$master getWidth] * [$master getHeight]}]
}

# Unit regions along the data flow, across the strip from west to east: the ingress
# beside the ACK pins, lane 0, a channel, lane 1 and the egress beside the update
# pins, each as wide as its share of the units' cell area. Each lane's credit counter
# and return register join its region, since the lane's issue decision reads them, so
# the wire that crosses the die is the egress's pop into the return register. The
# channel takes the cells of no unit, which synthesis built across unit borders, with
# the reset synchronizers and the clock root. The control registers, the AXI slave and
# the cube root fill the gap of the SRAM row, between the lanes and under the AXI pins.
set strip_units {u_ingress u_lane0 u_lane1 u_egress}
set strip_area 0
foreach unit $strip_units {
    incr strip_area [dict get $unit_area $unit]
}
set strip_width [expr {$core_x1 - $core_x0}]
set ingress_x1 [expr {$core_x0 + $strip_width * [dict get $unit_area u_ingress] / double($strip_area)}]
set egress_x0 [expr {$core_x1 - $strip_width * [dict get $unit_area u_egress] / double($strip_area)}]
set lane_width [expr {($egress_x0 - $ingress_x1 - $region_channel) / 2.0}]
set lane0_x1 [expr {$ingress_x1 + $lane_width}]
set lane1_x0 [expr {$lane0_x1 + $region_channel}]
set regions [list \
    ingress [list $core_x0 $core_y0 $ingress_x1 $strip_top] {u_ingress.*} \
    lane0 [list $ingress_x1 $core_y0 $lane0_x1 $strip_top] {u_lane0.* u_credit0.*} \
    lane1 [list $lane1_x0 $core_y0 $egress_x0 $strip_top] {u_lane1.* u_credit1.*} \
    egress [list $egress_x0 $core_y0 $core_x1 $strip_top] {u_egress.*} \
    gap [list $gap_x0 $strip_top $gap_x1 $core_y1] {u_csr.* u_axi.* u_cbrt.*}]
foreach {name box patterns} $regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "Region %s: %d cells in %.1f x %.1f um at %.1f %.1f" $name $members \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] \
        [lindex $box 0] [lindex $box 1]]
}

# Clock root. A buffer in the middle of the channel, halfway up the strip, takes the
# clock from the pin and drives the whole tree, and the control clock's divider gate
# stands beside it. Both are fixed on the first free sites of their row, clear of their
# neighbours by the placement padding of both.
proc place_fixed {inst x y} {
    global cell_padding
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set x [dbu $x]
    set y [dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + ($x - $origin) / $site * $site}]
        set clearance [expr {2 * $cell_padding * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach other [$block getInsts] {
                if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
                set other_box [$other getBBox]
                if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
                        [$other_box xMin] < $x + $width + $clearance && [$other_box xMax] + $clearance > $x} {
                    set x [expr {$origin + ([$other_box xMax] + $clearance - $origin + $site - 1) / $site * $site}]
                    set moved 1
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row holds [$inst getName] at [microns $x] [microns $y]"
}
set root_x [expr {$lane0_x1 + $region_channel / 2.0}]
set root_y [expr {($core_y0 + $strip_top) / 2.0}]
# The root buffer and its net get different names: a netlist that gives an
# instance and a wire one name cannot be read back.
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell $clock_root_buffer -buffer_name clock_root_buffer -net_name clock_root]]
$root rename clock_root_buffer
[[$root findITerm Y] getNet] rename clock_root
$root setDoNotTouch 1
place_fixed $root [expr {$root_x - [microns [[$root getMaster] getWidth]]}] $root_y
set divider [$block findInst $clock_divider_gate]
place_fixed $divider [microns [[$root getBBox] xMax]] $root_y
puts [format "Clock root at %.1f %.1f, divider gate at %.1f %.1f" \
    [microns [[$root getBBox] xMin]] [microns [[$root getBBox] yMin]] \
    [microns [[$divider getBBox] xMin]] [microns [[$divider getBBox] yMin]]]

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density

# The regions bound this first placement only. Timing-driven placement, repair and the
# clock tree add buffers of no region, which the placer would keep out of all of them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains, stitched by location. The flops are cut into equal vertical strips, one
# chain each from west to east; a chain runs north through the west half of its strip
# and back south through the east half, so both ends lie near its pins on the south edge.
# Within a half strip the flops of one clock net (one gate) follow each other, so that
# few links cross between gated branches of the clock tree, whose skew needs hold cells.
proc chain_order {flops direction} {
    set sum [dict create]
    set members [dict create]
    foreach entry $flops {
        lassign $entry inst x y clock
        dict incr members $clock
        dict incr sum $clock $y
    }
    set keyed {}
    foreach entry $flops {
        set clock [lindex $entry 3]
        lappend keyed [list [expr {[dict get $sum $clock] / [dict get $members $clock]}] $entry]
    }
    set by_place [lsort -integer $direction -index {1 2} $keyed]
    return [lmap item [lsort -integer $direction -index 0 $by_place] { lindex $item 1 }]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [chain_order [lrange $strip 0 [expr {$half - 1}]] -increasing] \
        [chain_order [lrange $strip $half end] -decreasing]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The port's tie-off from the RTL gives way to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
        set tie $input
    }
    puts "Scan chain $chain: [llength $order] flops"
}

source [file join $flow_dir spares.tcl]

save_stage 4_global_place
