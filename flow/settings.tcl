# Layout settings of gharial_cce, by stage (lengths in um, times in ps)

# Floorplan. The outline is sized from the netlist at the starting utilization and is frozen
# with the RTL of the release (release 1.1, synthesis of commit 447b075: 12,042 um2 of cells with
# their scan twins and 11,236 um2 of SRAMs at 53.0%); an empty core_size sizes it again.
set utilization 0.53
set aspect_ratio 1.5
set core_size {256.77 171.18}
set core_margin 2.16
set sram_master fakeram_256x128
# Channel between the face-to-face SRAMs of a bank, and the gap in the middle
# of the row that carries the AXI wires; the channels take the rest of the width.
set channel_min 14.0
set axi_gap 26.0
set sram_halo_x 1.08
set sram_halo_y 1.62
set tap_distance 25
set pin_layer_ns M5
set pin_layer_we M4
set pin_pitch_ns 0.192
set pin_pitch_we 0.384

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m8_strap_width 0.576
set m8_strap_pitch 10.0
set m9_strap_width 1.6
set m9_strap_pitch 20.0
set sram_strap_width 0.504
set sram_strap_pitch 2.7

# Scan
set scan_chains 16
set scan_excluded {u_rst_sync.* u_clk_div.*}

# Placement
set place_density 0.60
set cell_padding 1
# From the global-route estimate to extraction, 99.9% of the hold ends of layout run 4
# moved by less than 7 ps, so hold repair aims at 8 ps.
set hold_margin 8
set setup_margin 0
# Setup slack in ps that the threshold plan leaves to every cell it swaps to a slower flavour
# (flow/leakage.tcl). Placement estimates and global routes read setup 5 to 15 ps below the
# extracted wires, and the flow's extraction read 12 ps below sign-off in layout run 6.
set leakage_margin {cts 40 global_route 30 eco 20}
# Channel between the lane regions of the first placement
set region_channel 8.0
# Spare groups on a grid of 16 columns and 10 rows over the core, used where a point falls
# in the logic strip or the AXI gap: 80 groups in the strip and 10 in the gap, 1.39 um2 each,
# about 1% of the standard-cell area (the specification, section Spare cells)
set spare_columns 16
set spare_rows 10
set spare_pattern spare_*

# Clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_divider_gate u_clk_div.u_icg.g_cell.u_cell
# The cell of every activity clock gate (flow/cts.tcl)
set activity_gate ICGx5_ASAP7_75t_L
set clock_sink_cluster 32
set clock_sink_diameter 40
# Skew aim. The builder balances the branches behind the gates against the trunk with buffers
# above the gates, which toggle at idle. On the release 1.1 netlist an aim of 40 ps gave 126
# trunk buffers (0.830 mW at idle at SS) and 42 ps of skew; 60 ps gives 56 (0.612 mW) and 66 ps,
# within the limit of 80.
set clock_max_skew 60
# Clock slew at SS: the sign-off limit is 60 ps at TT, where slews are about two thirds of
# those at SS (layout run 6: 33.7 ps at TT under a 50 ps aim). 60 ps lets the builder drive
# the trunk, which toggles at idle, with fewer buffers.
set clock_max_slew 60
set clock_layer M5
set sram_clock_levels 2
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# Fill, in each threshold flavour, since a row's implant must match its neighbours
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
