source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global_place

# Timing-driven placement from the stitched first placement
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density

# Port buffers. test_mode is under case analysis, which buffer_ports passes over.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# Electrical repair, which also builds the scan enable's buffer tree
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
