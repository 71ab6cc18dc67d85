source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose

# Repair on global-route parasitics; the cells that moved are routed again
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
recover_leakage 7_global_route [dict get $leakage_margin global_route]
repair_hold {*}[tool_args hold_repair]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_stage 7_global_route
save_stage 7_global_route
