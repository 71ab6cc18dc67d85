source [file join [file dirname [info script]] setup.tcl]

source [file join $flow_dir global_place_common.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]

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

set unit_area [unit_areas]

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
    ingress [list [list $core_x0 $core_y0 $ingress_x1 $strip_top]] {u_ingress.*} \
    lane0 [list [list $ingress_x1 $core_y0 $lane0_x1 $strip_top]] {u_lane0.* u_credit0.*} \
    lane1 [list [list $lane1_x0 $core_y0 $egress_x0 $strip_top]] {u_lane1.* u_credit1.*} \
    egress [list [list $egress_x0 $core_y0 $core_x1 $strip_top]] {u_egress.*} \
    gap [list [list $gap_x0 $strip_top $gap_x1 $core_y1]] {u_csr.* u_axi.* u_cbrt.*}]
create_regions $regions

# Clock root, in the middle of the channel between the lane regions, halfway up the strip
place_clock_root [expr {$lane0_x1 + $region_channel / 2.0}] [expr {($core_y0 + $strip_top) / 2.0}]

place_in_regions

# Scan chains in vertical strips from west to east, each running north and back south, so
# that both ends lie near its pins on the south edge
stitch_chains x -increasing

source [file join $flow_dir spares.tcl]

save_stage 4_global_place
