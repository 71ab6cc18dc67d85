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

report_final_layout eco_final

write_db $results/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
