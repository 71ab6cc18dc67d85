source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -save_guide_updates -verbose 1
check_antennas -report_file $reports/8_antennas.rpt

save_stage 8_detail_route
