source [file join [file dirname [info script]] setup.tcl]

# Constraints of one mode as timed on the routed layout, for the hand-off. The
# parasitics are read before the SDC, so that the port budgets take as reference
# the register nearest to the mean clock arrival with the extracted wires.
set mode $::env(FLOW_MODE)
read_db $results/final.odb
set_wire_values
foreach corner $corners {
    read_spef -corner $corner $results/$design.spef
}
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $results/${design}_$mode.sdc
