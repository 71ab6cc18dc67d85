# Spare cells for metal-only changes, sourced by flow/global_place.tcl once the chains are
# stitched. Made there, they are plain flops that the scan swap never saw and the stitch never
# took, and they are fixed before the timing-driven placement, so that placement, legalisation
# and fill put the logic around them.
#
# Names: instance spare_<cc>_<rr>_<kind>, tie nets spare_<cc>_<rr>_lo and spare_<cc>_<rr>_hi,
# with cc the grid column and rr the grid row, both two digits, counted from the south-west
# corner of the core. The metal-only ECO stage finds the spares by these names.

set block [ord::get_db_block]
set db [ord::get_db]

# One group: kind, cell, and the tie net of each input. Every input is tied low, which keeps
# every output at a defined level (inverters, NAND, NOR, AOI and OAI high, XOR and buffer low,
# the clock gate's output low) and the flop and the clock gate without a clock edge. The
# NAND's inputs go to the high tie instead, which holds its output low, so that both tie
# cells drive a load.
set spare_kinds {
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
    tielo TIELOx1_ASAP7_75t_R  {}
    tiehi TIEHIx1_ASAP7_75t_R  {}
}

# Rows, and what is fixed on them already: taps, end caps, the SRAMs, the clock root and
# the divider gate
set site [[lindex [$block getRows] 0] getSpacing]
set clearance [expr {2 * $cell_padding * $site}]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed_boxes [$inst getBBox]
    }
}

set group_width 0
foreach {kind cell pins} $spare_kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cell $cell is not in the libraries"
    }
    incr group_width [expr {[$master getWidth] + $clearance}]
}
incr group_width -$clearance

# Free span of the group's width in a row, from x outwards, or "" where the row has none
# within reach sites of x
proc free_span {row x reach} {
    global fixed_boxes group_width clearance site
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + ($x - $origin) / $site * $site}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach sign {1 -1} {
            set x0 [expr {$start + $sign * $step * $site}]
            set x1 [expr {$x0 + $group_width}]
            if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
            set clear 1
            foreach other $fixed_boxes {
                if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
                        [$other xMin] < $x1 + $clearance && [$other xMax] + $clearance > $x0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x0
            }
        }
    }
    return ""
}

# Whether a row of the core holds the point (x, y), in database units
proc on_row {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Grid over the core: columns and rows of equal pitch. A point is used where it falls in the
# logic strip under the SRAM row (strip_top of flow/global_place.tcl, from the SRAMs' places),
# or above it on a row: in the AXI gap between the lanes' SRAMs or in a pin channel.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set pitch_x [expr {($core_x1 - $core_x0) / $spare_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $spare_rows}]
set rows_by_y [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]

set groups 0
set spare_area 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($grid_row + 0.5) * $pitch_y}]
        # Above the strip, rows run only in the AXI gap and in the SRAM pin channels, where
        # repair puts the buffers of the SRAM pins: a point there is used if a row holds it.
        set in_strip [expr {$y < $strip_top}]
        if {!$in_strip && ![on_row [dbu $x] [dbu $y]]} continue

        # Nearest rows first, and in each the nearest free span to the grid point
        set candidates [lsort -integer -index 0 [lmap entry $rows_by_y {
            set row [lindex $entry 1]
            set box [$row getBBox]
            list [expr {abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}] $row
        }]]
        set placed 0
        foreach candidate $candidates {
            set row [lindex $candidate 1]
            set x0 [free_span $row [expr {[dbu $x] - $group_width / 2}] [expr {int($pitch_x / 2 / [microns $site])}]]
            if {$x0 eq ""} continue
            set placed 1
            break
        }
        if {!$placed} {
            error [format "no free row near the spare grid point %.1f %.1f" $x $y]
        }

        set prefix [format "spare_%02d_%02d" $column $grid_row]
        set nets [dict create]
        foreach level {lo hi} {
            dict set nets $level [odb::dbNet_create $block ${prefix}_$level]
        }
        set y0 [[$row getBBox] yMin]
        foreach {kind cell pins} $spare_kinds {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach {pin level} $pins {
                [$inst findITerm $pin] connect [dict get $nets $level]
            }
            switch $kind {
                tielo { [$inst findITerm L] connect [dict get $nets lo] }
                tiehi { [$inst findITerm H] connect [dict get $nets hi] }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 $y0
            $inst setPlacementStatus FIRM
            # Flops stay free: the tree builder stops on a dont_touch flop (ODB-0370)
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
            lappend fixed_boxes [$inst getBBox]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr x0 [expr {[$master getWidth] + $clearance}]
        }
        incr groups
    }
}
global_connect
puts [format "Spares: %d groups of %d cells, %.1f um2, grid pitch %.2f x %.2f um" \
    $groups [expr {[llength $spare_kinds] / 3}] $spare_area $pitch_x $pitch_y]
