# Procedures of the first global placement that every floorplan shares (flow/global_place.tcl,
# flow/global_place_tall.tcl): unit regions, the fixed clock root and divider gate, the
# placement bounded by the regions, and the scan chains stitched by location.

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Cell area of each unit (in database units), by the first part of the instance names
proc unit_areas {} {
    set unit_area [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        dict incr unit_area [lindex [split [$inst getName] .] 0] [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $unit_area
}

# Regions of the first placement: a list of name, boxes (each x0 y0 x1 y1 in um) and instance
# name patterns. A region of several boxes is their union. The boxes are also written to
# reports/regions.txt (name x0 y0 x1 y1 a line), which scripts/region_density.tcl reads.
proc create_regions {regions} {
    global reports
    set block [ord::get_db_block]
    set listing [open [file join $reports regions.txt] w]
    foreach {name boxes patterns} $regions {
        set region [odb::dbRegion_create $block $name]
        foreach box $boxes {
            odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
        }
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
        foreach box $boxes {
            puts [format "Region %s: %d cells in %.1f x %.1f um at %.1f %.1f" $name $members \
                [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] \
                [lindex $box 0] [lindex $box 1]]
            puts $listing [format "%s %.3f %.3f %.3f %.3f" $name {*}$box]
        }
    }
    close $listing
}

# An instance fixed on the first free sites of the row that holds (x, y), clear of its
# neighbours by the placement padding of both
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

# Clock root. A buffer whose right edge is at (root_x, root_y) takes the clock from the pin and
# drives the whole tree, and the control clock's divider gate stands beside it to the east.
# The root buffer and its net get different names: a netlist that gives an instance and a wire
# one name cannot be read back.
proc place_clock_root {root_x root_y} {
    global clock_root_buffer clock_divider_gate
    set block [ord::get_db_block]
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
}

# The placement bounded by the regions. They bound this first placement only: timing-driven
# placement, repair and the clock tree add buffers of no region, which the placer would keep
# out of all of them.
proc place_in_regions {} {
    global cell_padding place_density
    set block [ord::get_db_block]
    set_placement_padding -global -left $cell_padding -right $cell_padding
    global_placement -density $place_density
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Scan chains, stitched by location. The flops are cut into equal strips across the axis
# 'across' (x: strips side by side from west to east; y: strips one above the other from south
# to north), one chain each. A chain runs along the strip through its first half, in the
# direction 'out' (increasing or decreasing), and back through its second half, so that both
# of its ends lie at the same end of the strip, next to its pins. Within a half strip the flops
# of one clock net (one gate) follow each other, so that few links cross between gated branches
# of the clock tree, whose skew needs hold cells.
proc chain_order {flops direction along} {
    set sum [dict create]
    set members [dict create]
    foreach entry $flops {
        set clock [lindex $entry 3]
        dict incr members $clock
        dict incr sum $clock [lindex $entry $along]
    }
    set keyed {}
    foreach entry $flops {
        set clock [lindex $entry 3]
        lappend keyed [list [expr {[dict get $sum $clock] / [dict get $members $clock]}] $entry]
    }
    set by_place [lsort -integer $direction -index [list 1 $along] $keyed]
    return [lmap item [lsort -integer $direction -index 0 $by_place] { lindex $item 1 }]
}

proc stitch_chains {across out} {
    global scan_chains
    set block [ord::get_db_block]
    set index [dict get {x 1 y 2} $across]
    set along [dict get {x 2 y 1} $across]
    set back [dict get {-increasing -decreasing -decreasing -increasing} $out]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set clock [[[$inst findITerm CLK] getNet] getName]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
        }
    }
    set flops [lsort -integer -index $index $flops]
    set count [llength $flops]
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $scan_chains}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [chain_order [lrange $strip 0 [expr {$half - 1}]] $out $along] \
            [chain_order [lrange $strip $half end] $back $along]]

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
}
