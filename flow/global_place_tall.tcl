# First global placement of gharial_cce_tall, bounded by unit regions along the data flow,
# with the clock root fixed where the clock enters, the scan chains stitched by location, and
# the spare groups (the specification, section "Floorplan of the tall derivative").
source [file join [file dirname [info script]] setup.tcl]

source [file join $flow_dir global_place_common.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]

# The logic strip along the south edge under the SRAM blocks, and the corridor between the
# blocks, from the SRAMs' places
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set strip_top $core_y1
set corridor_x0 $core_x0
set corridor_x1 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set strip_top [expr {min($strip_top, [microns [$box yMin]] - $sram_halo_y)}]
    if {[string match u_lane0.* [$inst getName]]} {
        set corridor_x0 [expr {max($corridor_x0, [microns [$box xMax]] + $sram_halo_x)}]
    } else {
        set corridor_x1 [expr {min($corridor_x1, [microns [$box xMin]] - $sram_halo_x)}]
    }
}
set strip_height [expr {$strip_top - $core_y0}]
set corridor_width [expr {$corridor_x1 - $corridor_x0}]
set corridor_middle [expr {($corridor_x0 + $corridor_x1) / 2.0}]

# Unit regions along the data flow, south to north. The logic area of the strip and the
# corridor is shared in proportion to the units' cell area. The ingress sits above the ACK
# pins in the middle of the strip, with the control registers, the AXI slave and the cube
# root above it, where both lanes reach them; each lane takes its half of the strip and of the
# corridor, with its credit counter and return register, which its issue decision reads; the
# egress fills the top of the corridor under the update pins. A channel between the lanes'
# halves of the corridor takes the cells of no unit.
set unit_area [unit_areas]
set dbu_per_um [$block getDbUnitsPerMicron]
set area_of [dict create]
foreach {name units} {ingress {u_ingress} lane0 {u_lane0 u_credit0} lane1 {u_lane1 u_credit1} egress {u_egress} control {u_csr u_axi u_cbrt}} {
    dict set area_of $name 0.0
    foreach unit $units {
        dict set area_of $name [expr {[dict get $area_of $name] + [dict get $unit_area $unit] / double($dbu_per_um * $dbu_per_um)}]
    }
}
set cell_total [tcl::mathop::+ {*}[dict values $area_of]]
set logic_area [expr {($core_x1 - $core_x0) * $strip_height + $corridor_width * ($core_y1 - $strip_top)}]
set spread [expr {$logic_area / $cell_total}]
set egress_y0 [expr {$core_y1 - [dict get $area_of egress] * $spread / $corridor_width}]
set middle_area [expr {([dict get $area_of ingress] + [dict get $area_of control]) * $spread}]
set middle_x0 [expr {$corridor_middle - $middle_area / $strip_height / 2.0}]
set middle_x1 [expr {$corridor_middle + $middle_area / $strip_height / 2.0}]
set ingress_y1 [expr {$core_y0 + $strip_height * [dict get $area_of ingress] / ([dict get $area_of ingress] + [dict get $area_of control])}]
set lane0_x1 [expr {$corridor_middle - $region_channel / 2.0}]
set lane1_x0 [expr {$corridor_middle + $region_channel / 2.0}]
puts [format "Region plan: logic area %.0f um2 for %.0f um2 of cells (%.1f%%)" $logic_area $cell_total [expr {100.0 / $spread}]]
set regions [list \
    ingress [list [list $middle_x0 $core_y0 $middle_x1 $ingress_y1]] {u_ingress.*} \
    control [list [list $middle_x0 $ingress_y1 $middle_x1 $strip_top]] {u_csr.* u_axi.* u_cbrt.*} \
    lane0 [list [list $core_x0 $core_y0 $middle_x0 $strip_top] [list $corridor_x0 $strip_top $lane0_x1 $egress_y0]] {u_lane0.* u_credit0.*} \
    lane1 [list [list $middle_x1 $core_y0 $core_x1 $strip_top] [list $lane1_x0 $strip_top $corridor_x1 $egress_y0]] {u_lane1.* u_credit1.*} \
    egress [list [list $corridor_x0 $egress_y0 $corridor_x1 $core_y1]] {u_egress.*}]
create_regions $regions

# Clock root in the channel between the lanes' halves of the corridor, at the height of the clock
# pin, whose wire crosses lane 1's bank-1 SRAMs on M6 and reaches the root along the pin's row;
# the divider gate stands east of it. The registers' centroid lies there (the tree builder's
# first buffer stood at 78.9, 99.9 um in the trial), so no path runs from the root back across
# the corridor: with the root at the corridor's east edge every path took that 42 um leg first.
place_clock_root [expr {$corridor_middle + $clock_root_offset}] $clock_pin_y

place_in_regions

# Scan chains in horizontal strips from south to north, each running west and back east, so
# that both ends lie at the east end of the strip, facing its pins on the east edge
stitch_chains y -decreasing

source [file join $flow_dir spares.tcl]

save_stage 4_global_place
