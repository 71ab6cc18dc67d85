# Spare cells of gharial_cce on a layout: groups, area, connections, and the distance from
# every logic cell to its nearest group.
# Environment: DEF_FILE, PLATFORM_DIR; REPORT_FILE, if set, also receives the table of groups;
# ECO_CHANGE, if set, the change file of a metal-only ECO layout, whose used spares are listed
# with their connections in place of the tie rules.

set script_dir [file dirname [file normalize [info script]]]

# The plan (the specification, section Spare cells): the cells of a group, the tie net of
# each input, and the largest distance from a logic cell to the nearest group, in um: in the
# main logic (the logic strip, and the AXI gap or the corridor between the lanes' SRAMs), and
# apart in the SRAM channels, where a group stands on the one grid column or row that crosses
# the channel and a cell can lie across the channel from it
set spare_cells {
    inv0  INVx1_ASAP7_75t_R    {A lo}
    inv1  INVx2_ASAP7_75t_R    {A lo}
    nand2 NAND2x1_ASAP7_75t_R  {A hi B hi}
    nor2  NOR2x1_ASAP7_75t_R   {A lo B lo}
    aoi21 AOI21x1_ASAP7_75t_R  {A1 lo A2 lo B lo}
    oai21 OAI21x1_ASAP7_75t_R  {A1 lo A2 lo B lo}
    xor2  XOR2x2_ASAP7_75t_R   {A lo B lo}
    buf   BUFx2_ASAP7_75t_R    {A lo}
    dff   DFFHQNx1_ASAP7_75t_R {CLK lo D lo}
    icg   ICGx1_ASAP7_75t_R    {CLK lo ENA lo SE lo}
    tielo TIELOx1_ASAP7_75t_R  {L lo}
    tiehi TIEHIx1_ASAP7_75t_R  {H hi}
}
set distance_max 16.0
set distance_max_channel 22.0
set share_range {0.8 1.2}
set used_count 0

source [file join $script_dir layout_common.tcl]
source [file join $script_dir eco_change.tcl]
proc is_physical {master} {
    return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# A used spare's pins with their nets, and each pin that the change moves checked on its net
proc report_used {name inst connects} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]"
    }
    puts "used $name: [join $pins {, }]"
    foreach connect $connects {
        lassign $connect instance pin expected
        if {$instance ne $name} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$name has no pin $pin, which the change connects"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [plain [$net getName]] ne $expected} {
            fail "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], the change puts it on $expected"
        }
    }
}

proc check {} {
    global spare_cells distance_max distance_max_channel share_range
    foreach variable {DEF_FILE PLATFORM_DIR} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            error "$variable is not set"
        }
    }
    if {![file readable $::env(DEF_FILE)]} {
        error "$::env(DEF_FILE) is missing"
    }
    set change [eco_change_from_env]
    set used [dict get $change used]
    set moved [dict create]
    foreach connect [dict get $change connects] {
        dict set moved [join $connect " "] 1
    }
    set block [read_layout $::env(DEF_FILE)]
    puts "design [file tail $::env(DEF_FILE)]"
    figure eco_change [expr {[dict get $change path] eq "" ? "none" : [dict get $change path]}]

    # Groups by name; a name that starts like a spare but breaks the pattern is a fault
    set groups [dict create]
    set spare_area 0.0
    set logic_area 0.0
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {^spare_(\d\d)_(\d\d)_([a-z0-9]+)$} $name -> column row kind]} {
            dict set groups "$column $row" $kind $inst
            set spare_area [expr {$spare_area + $area}]
            continue
        }
        if {[string match spare* $name]} {
            fail "$name is named like a spare but breaks the pattern spare_<cc>_<rr>_<kind>"
        }
        if {[is_physical $master]} continue
        set logic_area [expr {$logic_area + $area}]
        set box [$inst getBBox]
        lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Each group complete, each cell on its master and fixed. An unused cell has its inputs on
    # the group's tie nets and its output open; a used one has each pin that the change moves
    # on the change's net.
    set cells 0
    set used_found 0
    set extents {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key column row
        set prefix spare_${column}_$row
        set members [dict get $groups $key]
        set x0 {}
        foreach {kind cell pins} $spare_cells {
            if {![dict exists $members $kind]} {
                fail "$prefix has no $kind"
                continue
            }
            set inst [dict get $members $kind]
            incr cells
            set master [[$inst getMaster] getName]
            if {$master ne $cell} {
                fail "${prefix}_$kind is $master, the plan has $cell"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "${prefix}_$kind is [$inst getPlacementStatus], not fixed"
            }
            set opened {}
            foreach entry [dict get $change opened] {
                if {[lindex $entry 0] eq "${prefix}_$kind"} {
                    lappend opened [lindex $entry 1]
                }
            }
            if {"${prefix}_$kind" in $used} {
                incr used_found
                report_used ${prefix}_$kind $inst [dict get $change connects]
            } elseif {[llength $opened]} {
                # a spare whose pins the change only takes off their nets: those pins must be open
                foreach pin $opened {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
                        fail "${prefix}_$kind/$pin is not open, as the change leaves it"
                    }
                }
                puts "opened ${prefix}_$kind: [join $opened {, }] left open by the change"
            } else {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    set net [$iterm getNet]
                    if {[dict exists $pins $pin]} {
                        set expected ${prefix}_[dict get $pins $pin]
                        if {$net eq "NULL" || [plain [$net getName]] ne $expected} {
                            fail "${prefix}_$kind/$pin is not on $expected"
                        }
                    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        fail "${prefix}_$kind/$pin drives [plain [$net getName]]"
                    }
                }
            }
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        set kinds [lmap {kind cell pins} $spare_cells { set kind }]
        foreach kind [dict keys $members] {
            if {$kind ni $kinds} {
                fail "${prefix}_$kind is no kind of the plan"
            }
        }
        foreach level {lo hi} {
            set net [$block findNet ${prefix}_$level]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set name [plain [[$iterm getInst] getName]]
                if {![string match ${prefix}_* $name]
                        && ![dict exists $moved "$name [[$iterm getMTerm] getName] ${prefix}_$level"]} {
                    fail "${prefix}_$level reaches $name outside its group"
                }
            }
        }
        if {$x0 ne ""} {
            lappend extents [list $key $x0 $y0 $x1 $y1]
        }
    }
    set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
    figure spare_groups [dict size $groups]
    figure spare_cells $cells
    figure spare_cells_used $used_found
    set ::used_count $used_found
    if {$used_found != [llength $used]} {
        fail "the change uses [llength $used] spares, the layout has $used_found of them"
    }
    figure spare_area_um2 [format %.1f $spare_area]
    figure logic_area_um2 [format %.1f $logic_area]
    figure spare_share_pct [format %.2f $share]
    if {[dict size $groups] == 0} {
        fail "no spare groups"
        return
    }
    if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
        fail [format "spares are %.2f%% of the logic area, the plan %.1f%% to %.1f%%" $share {*}$share_range]
    }

    # Grid of the group centres: the distinct columns and rows, and their pitch
    set centres_x [dict create]
    set centres_y [dict create]
    foreach extent $extents {
        lassign $extent key x0 y0 x1 y1
        lassign $key column row
        dict lappend centres_x $column [microns [expr {($x0 + $x1) / 2}]]
        dict lappend centres_y $row [microns [expr {($y0 + $y1) / 2}]]
    }
    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set columns [lsort -integer [lmap column [dict keys $centres_x] { scan $column %d }]]
    set rows [lsort -integer [lmap row [dict keys $centres_y] { scan $row %d }]]
    set xs [lmap column $columns { mean [dict get $centres_x [format %02d $column]] }]
    set ys [lmap row $rows { mean [dict get $centres_y [format %02d $row]] }]
    figure spare_grid_columns [llength $columns]
    figure spare_grid_rows [llength $rows]
    if {[llength $xs] > 1} {
        figure spare_pitch_x_um [format %.2f [expr {([lindex $xs end] - [lindex $xs 0]) / ([lindex $columns end] - [lindex $columns 0])}]]
    }
    if {[llength $ys] > 1} {
        figure spare_pitch_y_um [format %.2f [expr {([lindex $ys end] - [lindex $ys 0]) / ([lindex $rows end] - [lindex $rows 0])}]]
    }

    # Distance (Manhattan, um) from each logic cell's centre to the nearest cell box of a
    # group's extent, over the main logic, and apart over the cells in the SRAM channels. The
    # regions come from the SRAMs' places. The main logic is the strip below the lowest SRAM
    # and, above it, the span between the two lanes' SRAMs: the AXI gap of the row floorplan,
    # the corridor of the tall one. The channels are the rest of each lane's SRAM area: the pin
    # channels, and in the tall floorplan the channels between the banks.
    set strip_top [[$block getCoreArea] yMax]
    set lanes [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set strip_top [expr {min($strip_top, [$box yMin])}]
        set lane [lindex [split [plain [$inst getName]] .] 0]
        set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $lanes $lane]} {
            lassign [dict get $lanes $lane] x0 y0 x1 y1
            set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set lanes $lane $extent
    }
    if {[dict size $lanes] != 2} {
        error "the SRAMs belong to [dict size $lanes] units ([join [dict keys $lanes] {, }]), not to two lanes"
    }
    lassign [lsort -integer -index 0 [dict values $lanes]] west east
    set gap_x0 [lindex $west 2]
    set gap_x1 [lindex $east 0]
    if {$gap_x0 >= $gap_x1} {
        error "the two lanes' SRAMs overlap from x [format %.2f [microns $gap_x1]] to [format %.2f [microns $gap_x0]] um, with no logic between them"
    }
    set worst 0
    set worst_name ""
    set worst_channel 0
    set channel_cells 0
    set beyond 0
    set beyond_channel 0
    set outside 0
    foreach entry $logic {
        lassign $entry name x y
        set nearest 1e12
        foreach extent $extents {
            lassign $extent key x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set nearest [expr {min($nearest, $dx + $dy)}]
        }
        set nearest [microns $nearest]
        if {$y >= $strip_top && ($x <= $gap_x0 || $x >= $gap_x1)} {
            set in_lane 0
            foreach lane_extent [list $west $east] {
                lassign $lane_extent lane_x0 lane_y0 lane_x1 lane_y1
                if {$x >= $lane_x0 && $x <= $lane_x1 && $y >= $lane_y0 && $y <= $lane_y1} {
                    set in_lane 1
                }
            }
            if {!$in_lane} {
                incr outside
                set outside_name $name
                continue
            }
            incr channel_cells
            set worst_channel [expr {max($worst_channel, $nearest)}]
            if {$nearest > $distance_max_channel} {
                incr beyond_channel
            }
            continue
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
        if {$nearest > $distance_max} {
            incr beyond
        }
    }
    figure logic_cells [llength $logic]
    figure spare_distance_max_um [format %.2f $worst]
    figure spare_distance_max_cell $worst_name
    figure channel_cells $channel_cells
    figure spare_distance_max_channel_um [format %.2f $worst_channel]
    if {$beyond > 0} {
        fail [format "%d logic cells lie farther than %.1f um from a spare group, up to %.2f um (%s)" \
            $beyond $distance_max $worst $worst_name]
    }
    if {$beyond_channel > 0} {
        fail [format "%d logic cells in the SRAM channels lie farther than %.1f um from a spare group, up to %.2f um" \
            $beyond_channel $distance_max_channel $worst_channel]
    }
    if {$channel_cells > 0 && $worst_channel == 0} {
        fail "no distance measured in the SRAM channels"
    }
    if {$outside > 0} {
        fail "$outside logic cells lie above the strip, outside the span between the lanes and outside the lanes' SRAM areas ($outside_name among them)"
    }

    if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
        set file [open $::env(REPORT_FILE) w]
        puts $file "# group  x0 y0 x1 y1 (um)"
        foreach extent $extents {
            lassign $extent key x0 y0 x1 y1
            puts $file [format "spare_%s_%s  %.3f %.3f %.3f %.3f" {*}$key [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
        close $file
    }
}

if {[catch check message]} {
    puts "error: $message"
    puts "FAIL spares: the check could not run"
    exit 1
}
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    puts "FAIL spares: [llength $failures] faults"
    exit 1
}
if {$used_count > 0} {
    puts "PASS spares: every group complete and fixed, every unused cell tied, $used_count used cells as the change connects them, every logic cell within the plan's distance"
} else {
    puts "PASS spares: every group complete, fixed and tied, every logic cell within the plan's distance"
}
exit 0
