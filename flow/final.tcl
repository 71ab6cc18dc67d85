source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 10_eco_shift

report_final_layout final

# Hand-off views
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
