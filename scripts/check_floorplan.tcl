# Floorplan and scan targets of a part of gharial_cce, checked on the placed DEF, the part's
# settings and its pin order.
# Environment: DEF_FILE, PLATFORM_DIR; FLOW_DIR (default ../flow beside this script);
# FLOW_GRADE_SETTINGS, the part's settings over flow/settings.tcl (none for the 800 MHz part);
# PIN_ORDER_FILE, if set, the pin order that the Makefile names, which must be the settings' own;
# ECO_CHANGE, if set, a metal-only change file whose used spare flops count as ordinary flops.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}

# Targets of the specification, the same for every part. The outline's aspect ratio is the
# part's own (aspect_ratio in its settings).
set aspect_tolerance 0.01
set target_utilization 0.53
set utilization_tolerance 0.01
set top_signal_layer 7
set target_chains 16
set chain_excluded {u_rst_sync.* u_clk_div.*}
# Spare flops are plain flops with their clock and data tied low, made after the chains are
# stitched, and stay out of the chains: a metal-only change can take one as it stands. The
# name is matched in full, and the clock and data must be on the group's tie-low net, so that
# no other flop is let through. A spare flop that a metal-only change uses is an ordinary
# flop kept out of the chains, as the change cannot add it to one.
set spare_flop {^spare_(\d\d)_(\d\d)_dff$}
set clk_centre_tolerance 0.05
set clock_group {clk rst_n ctl_rst_n test_mode scan_en scan_in scan_out}
# The 800 MHz part's edges and SRAM orientations, which its settings and the grade's leave
# unnamed; a part of another floorplan names its own (pin_edges, sram_orientations)
set default_pin_edges {ack west upd east axi north clock south}
set default_orientations {R0 MY R180 MX}
set orientation_names {R0 N MY FN R180 S MX FS R90 W R270 E MXR90 FW MYR90 FE}

source [file join $script_dir layout_common.tcl]
source [file join $script_dir eco_change.tcl]
proc in_patterns {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [plain $name]]} {
            return 1
        }
    }
    return 0
}
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "layer $name is not a metal layer"
    }
    return $number
}

proc check_settings {} {
    global flow_dir target_utilization target_chains chain_excluded top_signal_layer
    global default_pin_edges default_orientations edge_of_group legal_orientations pin_order_path

    # The settings are read in an interpreter of their own and copied into ::settings, since a
    # variable set inside a namespace eval lands on any global of the same name here
    set files [list [file join $flow_dir settings.tcl]]
    if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
        if {![file readable $::env(FLOW_GRADE_SETTINGS)]} {
            error "$::env(FLOW_GRADE_SETTINGS) is missing"
        }
        lappend files $::env(FLOW_GRADE_SETTINGS)
        puts "settings [file tail $::env(FLOW_GRADE_SETTINGS)] over settings.tcl"
    }
    set reader [interp create]
    foreach file $files {
        $reader eval [list source $file]
    }
    namespace eval ::settings {}
    foreach name [$reader eval {info vars}] {
        if {[$reader eval [list array exists $name]]} continue
        set ::settings::$name [$reader eval [list set $name]]
    }
    interp delete $reader

    # The part's own targets
    set edge_of_group [expr {[info exists ::settings::pin_edges] ? $::settings::pin_edges : $default_pin_edges}]
    set legal_orientations [expr {[info exists ::settings::sram_orientations] ? $::settings::sram_orientations : $default_orientations}]
    foreach {group edge} $edge_of_group {
        if {$edge ni {north south east west}} {
            fail "settings: pin group $group on '$edge', not an edge"
        }
    }

    # Pin order: the settings' own file, which the Makefile must name too
    set pin_order_path [file normalize [file join $flow_dir \
        [expr {[info exists ::settings::pin_order_file] ? $::settings::pin_order_file : "pin_order.txt"}]]]
    if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne ""
            && [file normalize $::env(PIN_ORDER_FILE)] ne $pin_order_path} {
        fail "the Makefile names the pin order $::env(PIN_ORDER_FILE), the settings [file tail $pin_order_path]"
    }

    # Floorplan and scan settings
    if {abs($::settings::utilization - $target_utilization) > 1e-6} {
        fail "settings: utilization $::settings::utilization, target $target_utilization"
    }
    if {$::settings::scan_chains != $target_chains} {
        fail "settings: scan_chains $::settings::scan_chains, target $target_chains"
    }
    if {[lsort $::settings::scan_excluded] ne [lsort $chain_excluded]} {
        fail "settings: scan_excluded is {$::settings::scan_excluded}, only {$chain_excluded} may stay out of the chains"
    }

    # Routing layers: ranges such as M2-M7, all on M1 to the top signal layer
    set highest 0
    foreach variable {signal_layers clock_layers} {
        set range [set ::settings::$variable]
        if {![regexp {^(M\d+)-(M\d+)$} $range -> bottom top]} {
            fail "settings: $variable is '$range', not a range of metal layers"
            continue
        }
        set highest [expr {max($highest, [layer_number $top])}]
        if {[layer_number $top] > $top_signal_layer || [layer_number $bottom] < 1} {
            fail "settings: $variable $range leaves M1 to M$top_signal_layer"
        }
    }
    foreach variable [lsort [info vars ::settings::pin_layer_*]] {
        set layer [set $variable]
        set highest [expr {max($highest, [layer_number $layer])}]
        if {[layer_number $layer] > $top_signal_layer} {
            fail "settings: [namespace tail $variable] $layer is above M$top_signal_layer"
        }
    }
    figure settings_top_signal_layer M$highest
}

proc check_outline {} {
    global aspect_tolerance
    set target_aspect $::settings::aspect_ratio
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    figure die_um [format "%.3fx%.3f" $die_width $die_height]
    figure core_um [format "%.3fx%.3f" [microns [$core dx]] [microns [$core dy]]]
    figure outline_aspect [format %.4f $aspect]
    figure core_aspect [format %.4f [expr {double([$core dx]) / [$core dy]}]]
    if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
        fail [format "outline %.3f x %.3f um is %.4f:1, target %.4f:1 within %.0f%%" \
            $die_width $die_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
    }

    # Row and site grid: the core a whole number of sites by a whole number of rows, and every
    # row, cut or not, on that grid
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        fail "no placement row found"
        return
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    if {[$core dx] % $site_width != 0 || [$core dy] % $row_height != 0} {
        fail [format "core %.3f x %.3f um is not a whole number of %.3f um sites by %.3f um rows" \
            [microns [$core dx]] [microns [$core dy]] [microns $site_width] [microns $row_height]]
    }
    set off_grid 0
    foreach row $rows {
        set box [$row getBBox]
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            if {$off_grid < 5} {
                fail "row [$row getName] starts off the site grid of the core"
            }
            incr off_grid
        }
    }
    figure core_sites_by_rows [format "%dx%d" [expr {[$core dx] / $site_width}] [expr {[$core dy] / $row_height}]]
    figure rows_off_grid $off_grid
    if {$off_grid > 5} {
        fail "[expr {$off_grid - 5}] more rows start off the site grid"
    }
}

# Standard cells and macros over the core; tap cells, fill and decap are counted apart,
# since the floorplan is sized for the cells that carry the function.
proc check_utilization {} {
    global target_utilization utilization_tolerance
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set physical_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
                || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] \
                || [string match FILLER* [$master getName]]} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    figure cell_area_um2 [format %.1f $cell_area]
    figure macro_area_um2 [format %.1f $macro_area]
    figure tap_fill_area_um2 [format %.1f $physical_area]
    figure utilization_pct [format %.2f [expr {100 * $utilization}]]
    figure utilization_with_taps_pct [format %.2f [expr {100 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization %.2f%%, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    }
}

proc track_set {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    set tracks [dict create]
    foreach coordinate [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $coordinate 1
    }
    return $tracks
}

# The allowed orientations by their DEF names, as in "N, FN, S or FS are"
proc allowed_orientations {} {
    global legal_orientations orientation_names
    set names [lmap orientation $legal_orientations { dict get $orientation_names $orientation }]
    if {[llength $names] == 1} {
        return "[lindex $names 0] is"
    }
    return "[join [lrange $names 0 end-1] {, }] or [lindex $names end] are"
}

proc check_macros {} {
    global legal_orientations
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set halo_x [expr {round($::settings::sram_halo_x * [$block getDbUnitsPerMicron])}]
    set halo_y [expr {round($::settings::sram_halo_y * [$block getDbUnitsPerMicron])}]
    set macros {}
    set tracks [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain [$inst getName]]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

        if {[$inst getOrient] ni $legal_orientations} {
            fail "macro $name is placed [$inst getOrient], only [allowed_orientations] allowed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            fail "macro $name origin ($x, $y) is off the manufacturing grid"
        }

        # Clock pin at the south end, and every signal pin on a track of its layer
        set clock_pin [$inst findITerm clk]
        if {$clock_pin eq "NULL"} {
            fail "macro $name has no clk pin"
        } else {
            set pin_box [$clock_pin getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
                fail "macro $name has its clock pin at the north end"
            }
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
                    set key "[$layer getName] $axis"
                    if {![dict exists $tracks $key]} {
                        dict set tracks $key [track_set $layer $axis]
                    }
                    set pin_box [$iterm getBBox]
                    set centre [expr {$axis eq "y" ? ([$pin_box yMin] + [$pin_box yMax]) / 2 : ([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    if {![dict exists [dict get $tracks $key] $centre]} {
                        incr off_track
                    }
                    break
                }
                break
            }
        }
        if {$off_track > 0} {
            fail "macro $name has $off_track signal pins off their layer's tracks"
        }
    }
    figure macros [llength $macros]
    if {[llength $macros] == 0} {
        fail "no macro found"
        return
    }

    # Keep-outs: no placement row reaches into the halo around a macro
    set intruders 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach macro $macros {
            lassign $macro name x0 y0 x1 y1
            if {[$box xMin] < $x1 + $halo_x && [$box xMax] > $x0 - $halo_x && [$box yMin] < $y1 + $halo_y && [$box yMax] > $y0 - $halo_y} {
                if {$intruders < 5} {
                    fail "row [$row getName] reaches into the keep-out of $name"
                }
                incr intruders
            }
        }
    }
    figure rows_in_keepouts $intruders
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more rows reach into macro keep-outs"
    }
}

# Share of a rectangle that the union of some others covers
proc covered_fraction {box boxes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        set a0 [expr {max($a0, $x0)}]
        set b0 [expr {max($b0, $y0)}]
        set a1 [expr {min($a1, $x1)}]
        set b1 [expr {min($b1, $y1)}]
        if {$a0 >= $a1 || $b0 >= $b1} continue
        lappend clipped [list $a0 $b0 $a1 $b1]
        lappend xs $a0 $a1
        lappend ys $b0 $b1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach other $clipped {
                lassign $other a0 b0 a1 b1
                if {$a0 <= $xa && $a1 >= $xb && $b0 <= $ya && $b1 >= $yb} {
                    set covered [expr {$covered + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

# Channels between the SRAMs: the pin channel between the state and filter SRAMs of each bank,
# which face each other with their pins, and where the settings name one, the horizontal
# channel between a lane's bank 0 and the bank 1 below it. Each channel, less the halos, lies
# under soft placement blockages.
proc check_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::settings::sram_halo_x * $dbu)}]
    set halo_y [expr {round($::settings::sram_halo_y * $dbu)}]
    set channel_min [expr {round($::settings::channel_min * $dbu)}]

    # SRAMs by lane, kind and bank, with the side of their signal pins
    set srams [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain [$inst getName]]
        if {![regexp {u_lane(\d)\.u_(state|filter)_ram(\d)\.} $name -> lane kind bank]} {
            fail "macro $name has no lane, kind and bank in its name"
            continue
        }
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            fail "macro $name has no signal pins"
            continue
        }
        set side [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
        dict set srams [list $lane $kind $bank] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
    }

    # Pin channels
    set channels {}
    set widths {}
    set banks [lsort -unique [lmap key [dict keys $srams] { list [lindex $key 0] [lindex $key 2] }]]
    foreach pair $banks {
        lassign $pair lane bank
        if {![dict exists $srams [list $lane state $bank]] || ![dict exists $srams [list $lane filter $bank]]} {
            fail "bank $bank of lane $lane lacks its state or filter SRAM"
            continue
        }
        set state [dict get $srams [list $lane state $bank]]
        set filter [dict get $srams [list $lane filter $bank]]
        if {[lindex $state 3] <= [lindex $filter 1]} {
            lassign [list $state $filter] west east
        } elseif {[lindex $filter 3] <= [lindex $state 1]} {
            lassign [list $filter $state] west east
        } else {
            fail "the state and filter SRAMs of lane $lane bank $bank overlap east-west"
            continue
        }
        lassign $west west_name west_x0 west_y0 west_x1 west_y1 west_side
        lassign $east east_name east_x0 east_y0 east_x1 east_y1 east_side
        set y0 [expr {max($west_y0, $east_y0)}]
        set y1 [expr {min($west_y1, $east_y1)}]
        if {$y1 <= $y0} {
            fail "the state and filter SRAMs of lane $lane bank $bank do not face each other"
            continue
        }
        if {$west_side ne "east"} {
            fail "macro $west_name has its pins on the west side, away from $east_name across its pin channel"
        }
        if {$east_side ne "west"} {
            fail "macro $east_name has its pins on the east side, away from $west_name across its pin channel"
        }
        set width [expr {$east_x0 - $west_x1}]
        lappend widths $width
        if {$width < $channel_min} {
            fail [format "pin channel of lane %d bank %d is %.3f um wide, at least %.3f um" \
                $lane $bank [microns $width] $::settings::channel_min]
        }
        lappend channels [list "pin channel of lane $lane bank $bank" [expr {$west_x1 + $halo_x}] $y0 [expr {$east_x0 - $halo_x}] $y1]
    }
    figure pin_channels [llength $widths]
    if {[llength $widths] > 0} {
        figure pin_channel_min_um [format %.3f [microns [tcl::mathfunc::min {*}$widths]]]
    }

    # Horizontal channels between the banks
    if {[info exists ::settings::bank_channel]} {
        set bank_min [expr {round($::settings::bank_channel * $dbu)}]
        set gaps {}
        foreach lane [lsort -unique [lmap pair $banks { lindex $pair 0 }]] {
            set outline [dict create]
            dict for {key sram} $srams {
                lassign $key sram_lane kind bank
                if {$sram_lane != $lane} continue
                lassign $sram name x0 y0 x1 y1
                if {[dict exists $outline $bank]} {
                    lassign [dict get $outline $bank] a0 b0 a1 b1
                    set x0 [expr {min($x0, $a0)}]
                    set y0 [expr {min($y0, $b0)}]
                    set x1 [expr {max($x1, $a1)}]
                    set y1 [expr {max($y1, $b1)}]
                }
                dict set outline $bank [list $x0 $y0 $x1 $y1]
            }
            if {![dict exists $outline 0] || ![dict exists $outline 1]} {
                fail "lane $lane lacks bank 0 or bank 1"
                continue
            }
            lassign [dict get $outline 0] upper_x0 upper_y0 upper_x1 upper_y1
            lassign [dict get $outline 1] lower_x0 lower_y0 lower_x1 lower_y1
            if {$upper_x1 <= $lower_x0 || $lower_x1 <= $upper_x0 || $upper_y0 < $lower_y1} {
                fail "bank 0 of lane $lane does not stand above bank 1 across a horizontal channel"
                continue
            }
            set gap [expr {$upper_y0 - $lower_y1}]
            lappend gaps $gap
            if {$gap < $bank_min} {
                fail [format "horizontal channel of lane %d is %.3f um high, at least %.3f um" \
                    $lane [microns $gap] $::settings::bank_channel]
            }
            lappend channels [list "horizontal channel of lane $lane" [expr {min($upper_x0, $lower_x0)}] \
                [expr {$lower_y1 + $halo_y}] [expr {max($upper_x1, $lower_x1)}] [expr {$upper_y0 - $halo_y}]]
        }
        figure bank_channels [llength $gaps]
        if {[llength $gaps] > 0} {
            figure bank_channel_min_um [format %.3f [microns [tcl::mathfunc::min {*}$gaps]]]
        }
    }

    # Soft blockages over the channels
    set soft {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    figure soft_blockages [llength $soft]
    set uncovered 0
    foreach channel $channels {
        lassign $channel label x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set fraction [covered_fraction [list $x0 $y0 $x1 $y1] $soft]
        if {$fraction < 1.0} {
            fail [format "%s is %.1f%% under soft placement blockages, all of it expected" $label [expr {100 * $fraction}]]
            incr uncovered
        }
    }
    figure channels_without_blockage $uncovered
}

proc pin_order {} {
    global pin_order_path
    set order [dict create]
    set file [open $pin_order_path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line edge pin
        dict lappend order $edge $pin
    }
    close $file
    return $order
}

proc stated_edge {pin} {
    global edge_of_group clock_group
    regexp {^([a-z]+)_} $pin -> group
    if {[info exists group] && $group ne "clock" && [dict exists $edge_of_group $group]} {
        return [dict get $edge_of_group $group]
    }
    set base [regsub {\[\d+\]$} $pin {}]
    if {$base in $clock_group && [dict exists $edge_of_group clock]} {
        return [dict get $edge_of_group clock]
    }
    return ""
}

# Layer of the pins on an edge: the edge's own where the settings name one (pin_layer_east),
# else that of the north and south or of the west and east edges
proc edge_layer {edge} {
    if {[info exists ::settings::pin_layer_$edge]} {
        return [set ::settings::pin_layer_$edge]
    }
    return [expr {$edge in {north south} ? $::settings::pin_layer_ns : $::settings::pin_layer_we}]
}

proc check_pins {} {
    global clk_centre_tolerance
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set order [pin_order]
    set listed [dict create]
    dict for {edge pins} $order {
        foreach pin $pins {
            dict set listed $pin $edge
            set rule [stated_edge $pin]
            if {$rule ne $edge} {
                fail "pin order puts $pin on the $edge edge, the specification on the [expr {$rule eq {} ? {(no rule)} : $rule}] edge"
            }
        }
    }

    set wrong 0
    set wrong_layer 0
    set placed [dict create]
    set clock_offsets {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [plain [$bterm getName]]
        set box [$bterm getBBox]
        set edges {}
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        if {[llength $edges] != 1} {
            fail "pin $name touches [llength $edges] edges"
            incr wrong
            continue
        }
        set edge [lindex $edges 0]

        # Layer of the edge
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        if {$layers ne [list [edge_layer $edge]]} {
            if {$wrong_layer < 5} {
                fail "pin $name on the $edge edge is on [join $layers { and }], the settings name [edge_layer $edge]"
            }
            incr wrong_layer
        }

        if {![dict exists $listed $name]} {
            fail "pin $name is not in the pin order"
            incr wrong
            continue
        }
        if {$edge ne [dict get $listed $name]} {
            fail "pin $name is on the $edge edge, the pin order says [dict get $listed $name]"
            incr wrong
        }
        set coordinate [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        dict lappend placed $edge [list $coordinate $name]

        # Clock pins: where the settings give them a height (clock_pin_y), each pin of
        # clock_pins on the west or east edge near it, else clk near the middle of its edge,
        # both within the same share of the edge's length
        if {[info exists ::settings::clock_pin_y]} {
            if {$name in $::settings::clock_pins} {
                set position [expr {[microns $coordinate] / 2.0}]
                set offset [expr {abs($position - $::settings::clock_pin_y)}]
                lappend clock_offsets $offset
                if {$edge ni {west east} || $offset > $clk_centre_tolerance * [microns [$die dy]]} {
                    fail [format "%s lies at %.2f um along the %s edge, the settings place it at y %.2f um within %.0f%% of the edge" \
                        $name $position $edge $::settings::clock_pin_y [expr {100 * $clk_centre_tolerance}]]
                }
            }
        } elseif {$name eq "clk"} {
            set offset [expr {abs(($coordinate / 2.0) - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
            figure clk_offset_from_centre_pct [format %.2f [expr {100 * $offset}]]
            if {$offset > $clk_centre_tolerance} {
                fail [format "clk lies %.1f%% of the width from the middle of the south edge" [expr {100 * $offset}]]
            }
        }
    }
    if {[info exists ::settings::clock_pin_y]} {
        figure clock_pins_from_clock_pin_y_um [format %.2f [expr {[llength $clock_offsets] > 0 ? [tcl::mathfunc::max {*}$clock_offsets] : 0.0}]]
        if {[llength $clock_offsets] != [llength $::settings::clock_pins]} {
            fail "only [llength $clock_offsets] of the [llength $::settings::clock_pins] pins of clock_pins are on one edge and in the pin order"
        }
    }
    set out_of_order 0
    dict for {edge pins} $placed {
        set found [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
        set stated {}
        foreach pin [dict get $order $edge] {
            if {$pin in $found} {
                lappend stated $pin
            }
        }
        foreach pin $found expected $stated {
            if {$pin ne $expected} {
                incr out_of_order
            }
        }
        figure pins_$edge [llength $pins]
    }
    dict for {pin edge} $listed {
        if {[$block findBTerm $pin] eq "NULL"} {
            fail "pin order names $pin, which the design lacks"
            incr wrong
        }
    }
    figure pins_on_wrong_edge $wrong
    figure pins_on_wrong_layer $wrong_layer
    if {$wrong_layer > 5} {
        fail "[expr {$wrong_layer - 5}] more pins are off their edge's layer"
    }
    figure pins_out_of_order $out_of_order
    if {$out_of_order > 0} {
        fail "$out_of_order pins are out of the stated order along their edge"
    }
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}
proc is_scan_flop {master} {
    return [string match SDF* [$master getName]]
}
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The next stop of a chain from a net: the scan input it feeds, or the chain's output
# port, through any buffers or inverters that repair inserted.
proc chain_targets {net port} {
    set targets {}
    set nets [list $net]
    set visited [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[plain [$bterm getName]] eq $port} {
                lappend targets $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend targets $iterm
            } elseif {[is_buffer $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

proc check_chains {} {
    global target_chains chain_excluded spare_flop
    set block [ord::get_db_block]
    set used [lsearch -all -inline -regexp [dict get [eco_change_from_env] used] $spare_flop]
    set flops 0
    set excluded_flops 0
    set spare_flops 0
    set used_flops 0
    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} continue
        incr flops
        set name [plain [$inst getName]]
        if {$name in $used} {
            incr used_flops
            incr excluded_flops
            puts "flop $name is used by the metal-only change and stays out of the chains"
        } elseif {[regexp $spare_flop $name -> column row]} {
            incr spare_flops
            if {[is_scan_flop $master]} {
                fail "spare flop $name is a scan flop"
            }
            foreach pin {CLK D} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || [plain [$net getName]] ne "spare_${column}_${row}_lo"} {
                    fail "spare flop $name has $pin on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not on its tie net, and no change file lists it as used"
                }
            }
        } elseif {[in_patterns [$inst getName] $chain_excluded]} {
            incr excluded_flops
        } elseif {![is_scan_flop $master]} {
            fail "flop [plain [$inst getName]] ([$master getName]) is not a scan flop"
        }
        if {[is_scan_flop $master]} {
            dict set scan_flops [$inst getId] 0
        }
    }
    figure flops $flops
    figure flops_kept_out $excluded_flops
    figure spare_flops $spare_flops
    figure spare_flops_used $used_flops
    if {$used_flops != [llength $used]} {
        fail "the change uses [llength $used] spare flops, the layout has $used_flops of them"
    }
    figure scan_flops [dict size $scan_flops]

    set lengths {}
    set chains 0
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output "scan_out\[$chain\]"
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "chain $chain: no net on scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set length 0
        set closed 0
        while {1} {
            set targets [chain_targets $net $output]
            if {[llength $targets] != 1} {
                fail "chain $chain: [llength $targets] stops after $length flops, one expected"
                break
            }
            set target [lindex $targets 0]
            if {[string match *dbBTerm* $target]} {
                set closed 1
                break
            }
            set inst [$target getInst]
            if {[in_patterns [$inst getName] $chain_excluded]} {
                fail "chain $chain: holds [plain [$inst getName]], which must stay out of the chains"
            }
            if {[dict get $scan_flops [$inst getId]] != 0} {
                fail "chain $chain: reaches [plain [$inst getName]] a second time"
                break
            }
            dict set scan_flops [$inst getId] [expr {$chain + 1}]
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain: [plain [$inst getName]] drives nothing"
                break
            }
        }
        if {$closed} {
            incr chains
            lappend lengths $length
        }
    }
    set unchained 0
    dict for {id chain} $scan_flops {
        if {$chain == 0} {
            incr unchained
        }
    }
    figure scan_chains $chains
    if {$chains != $target_chains} {
        fail "$chains complete scan chains, target $target_chains"
    }
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        figure chain_length_min $shortest
        figure chain_length_max $longest
        if {$longest - $shortest > 1} {
            fail "chains of $shortest to $longest flops, balanced to one flop expected"
        }
    }
    figure scan_flops_unchained $unchained
    if {$unchained > 0} {
        fail "$unchained scan flops are in no chain"
    }
}

proc check {} {
    global script_dir
    foreach variable {DEF_FILE PLATFORM_DIR} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            error "$variable is not set"
        }
    }
    foreach file [list $::env(DEF_FILE) [file join $::flow_dir settings.tcl]] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }
    check_settings
    if {![file readable $::pin_order_path]} {
        error "$::pin_order_path is missing"
    }
    read_layout $::env(DEF_FILE) $::settings::sram_master
    puts "design [file tail $::env(DEF_FILE)]"

    check_outline
    check_utilization
    check_macros
    check_channels
    check_pins
    check_chains
}

if {[catch check message]} {
    puts "error: $message"
    puts "FAIL floorplan: the check could not run"
    exit 1
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "  $failure"
    }
    puts "FAIL floorplan: [llength $failures] faults"
    exit 1
}
puts "PASS floorplan: outline, utilization, macros, channels, pins, routing layers and scan chains on target"
exit 0
