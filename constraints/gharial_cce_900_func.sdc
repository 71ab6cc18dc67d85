# Gharial-CCE, 900 MHz grade, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Control clock, clk divided by two at the divider's clock gate
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clk_div.u_icg.g_cell.u_cell/GCLK]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# Test mode is static in operation; the shift mode has its own constraints.
set_case_analysis 0 [get_ports test_mode]

# Derates: 5% on cells and nets, 10% on the SRAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ACK link, from the transport engine
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 560 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core -max 650 [get_ports ack_ready]
set_output_delay {*}$core -min 0 [get_ports ack_ready]

# Update link, to the packet scheduler
set_output_delay {*}$core -max 650 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -max 560 [get_ports upd_ready]
set_input_delay {*}$core -min 0 [get_ports upd_ready]

# AXI4-Lite control port, on the control clock
set control [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_phase}]
set_input_delay {*}$control -max 1250 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 1250 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# The master runs on clk and samples axi_phase at the first core edge after the control
# edge that toggles it, so the pin also keeps the update link's budget against clk.
set_output_delay {*}$core -max 650 -add_delay [get_ports axi_phase]
set_output_delay {*}$core -min 0 -add_delay [get_ports axi_phase]

# Scan ports, left free here so that the layout times and repairs the shift paths. The
# neighbour takes 40% of the period (444.4 ps), which leaves the block 60% for the scan
# enable's buffer tree to every scan flop and clock gate across the die (about 570 ps in
# the 800 MHz layouts); the 800 MHz part gives each side half of its period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 444.4 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 444.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Both resets are asynchronous at the pins and enter two-register synchronizers.
# The bound keeps the wire to the first stage short; hold has no meaning there.
set resets [get_ports {rst_n ctl_rst_n}]
set_input_delay 0 {*}$core $resets
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
