source [file join [file dirname [info script]] setup.tcl]

# Views of the metal-only ECO layout, from its spliced DEF
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $results/final.def
set_wire_values
set_flow_dont_use
read_constraints

# Opens in any net, the changed ones among them
set wiring_faults [wiring_faults]
puts "ECO: $wiring_faults wiring faults"
if {$wiring_faults != 0} {
    error "the ECO layout has $wiring_faults wiring faults"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
foreach corner $corners {
    read_spef -corner $corner $results/$design.spef
}

report_stage eco_final
report_clock_skew -setup > $reports/eco_final_clocks.rpt
report_clock_skew -hold >> $reports/eco_final_clocks.rpt
report_clock_latency >> $reports/eco_final_clocks.rpt
check_placement -verbose
check_antennas -report_file $reports/eco_final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
