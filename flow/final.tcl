source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 10_eco_shift

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
foreach corner $corners {
    read_spef -corner $corner $results/$design.spef
}

report_stage final
report_clock_skew -setup > $reports/final_clocks.rpt
report_clock_skew -hold >> $reports/final_clocks.rpt
report_clock_latency >> $reports/final_clocks.rpt
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Hand-off views
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
