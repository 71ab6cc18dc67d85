# Layout settings of gharial_cce_tall, the 800 MHz part laid out again in a tall outline for a
# second NIC (the architecture plan, section "Release 1.5: a derivative in a tall outline for a
# second NIC"), read after flow/settings.tcl; everything not set here is as there (lengths in
# um, times in ps). The derivative's floorplan script and first placement are its own
# (flow/floorplan_tall.tcl, flow/global_place_tall.tcl).

# Outline: a 2:3 rectangle, tall north-south, at the starting utilization. Sized from the
# derivative's own first synthesis (12,150 um2 of cells with their scan twins and 11,236 um2 of
# SRAMs at 53.0%: 953 rows of 3,177 sites) and frozen; an empty core_size sizes it again.
set aspect_ratio [expr {2.0 / 3.0}]
set core_size {171.558 257.31}

# SRAM blocks: each lane's four SRAMs in its north corner, bank 0 above bank 1. The state and
# filter SRAMs of a bank face each other across a pin channel of the specification's narrowest
# width, which leaves the corridor between the blocks widest; the horizontal channel between
# the banks carries bank 0's 524 nets to the corridor (about 720 tracks on M2, M4 and M6 with
# a quarter held back).
set pin_channel 14.0
set bank_channel 15.0
# S and FS only, since the pins are on M4 along a long edge and both keep the clock pin at the
# south end
set sram_orientations {R180 MX}

# Pins. ACK on the south edge and update on the north edge (M5), AXI on the west edge (M4), and
# clock, reset and scan on the east edge on M6, which crosses lane 1's SRAMs. The clock group
# sits near mid-height, across lane 1's bank 1, where the farthest register is nearest.
set pin_order_file pin_order_tall.txt
# Edge of each pin group by port prefix. The clock group holds clk, the resets, test_mode and the
# scan ports.
set pin_edges {ack south upd north axi west clock east}
set pin_layer_east M6
set pin_pitch_east 0.384
set clock_pins {rst_n ctl_rst_n clk test_mode scan_en}
set clock_pin_y 105.0

# Spare groups on a grid of 11 columns and 13 rows over the core (15.60 x 19.79 um, against
# 16.05 x 17.12 um on the 800 MHz part), used where a point falls on a row: 44 groups in the
# strip, 55 in the corridor and 12 in the pin and bank channels, 111 groups, 1.19% of the
# logic area (the plan: 0.8% to 1.2%). A row of points falls 9.5 um below the strip's top, so
# that the strip's top edge under the SRAM blocks keeps its groups near. Grids tried in layout
# runs 1 to 3: 11 x 15 gave 125 groups (1.35%, over the plan's share); 10 x 15 gave 110 groups,
# but no grid row lay near the strip's top, and 16 cells there lay up to 17.12 um from a group
# against the plan's 16 um.
set spare_columns 11
set spare_rows 13

# Clock root: its right edge this far east of the corridor's middle, so that the root buffer and
# the divider gate beside it stand in the channel between the lanes' halves of the corridor
set clock_root_offset 1.0
