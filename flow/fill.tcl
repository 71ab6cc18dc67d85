source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 8_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 9_fill
