# Density of each region of the first global placement on a placed or routed DEF: the area of
# the standard cells whose centre lies in the region's boxes (taps, fill and decap left out)
# over the area of the rows inside them, against the placement density of the settings.
# Environment: DEF_FILE, PLATFORM_DIR, REGIONS_FILE (reports/regions.txt of the layout's first
# placement: name x0 y0 x1 y1 a line, in um), PLACE_DENSITY; REPORT_FILE, if set, also gets the
# table.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir layout_common.tcl]

foreach name {DEF_FILE PLATFORM_DIR REGIONS_FILE PLACE_DENSITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {![file readable $::env(REGIONS_FILE)]} {
    error "$::env(REGIONS_FILE) is missing"
}
set block [read_layout $::env(DEF_FILE)]

set boxes {}
set handle [open $::env(REGIONS_FILE) r]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5} {
        error "$::env(REGIONS_FILE): expected 'name x0 y0 x1 y1', got '$line'"
    }
    lappend boxes $line
}
close $handle
if {[llength $boxes] == 0} {
    error "$::env(REGIONS_FILE) lists no region"
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
proc physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]}]
}

set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    set box [$inst getBBox]
    lappend cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}

set lines [list [format "%-10s %-32s %10s %10s %8s %8s" region box row_um2 cell_um2 density target]]
set totals [dict create]
foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    set row_area 0.0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set row_area [expr {$row_area + [overlap $rx0 $rx1 $x0 $x1] * [overlap $ry0 $ry1 $y0 $y1]}]
    }
    set cell_area 0.0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$row_area <= 0} {
        error "region $name box $x0 $y0 $x1 $y1 holds no row"
    }
    if {![dict exists $totals $name]} {
        dict set totals $name {0.0 0.0}
    }
    lassign [dict get $totals $name] total_rows total_cells
    dict set totals $name [list [expr {$total_rows + $row_area}] [expr {$total_cells + $cell_area}]]
    lappend lines [format "%-10s %-32s %10.0f %10.0f %8.3f %8.2f" $name [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] \
        $row_area $cell_area [expr {$cell_area / $row_area}] $::env(PLACE_DENSITY)]
}
dict for {name pair} $totals {
    lassign $pair row_area cell_area
    lappend lines [format "%-10s %-32s %10.0f %10.0f %8.3f %8.2f" $name "(all boxes)" $row_area $cell_area \
        [expr {$cell_area / $row_area}] $::env(PLACE_DENSITY)]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    set out [open $::env(REPORT_FILE) w]
    puts $out $text
    close $out
}
