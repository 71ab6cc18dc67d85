source [file join [file dirname [info script]] setup.tcl]

# Netlist and estimated parasitics of one saved stage, for judging power before routing.
# Environment: STAGE (a saved stage, such as 5_place or 6_cts), VIEWS_DIR (output folder).
# Stages before the tree read the clocks as ideal; from 6_cts on they are propagated.
set stage $::env(STAGE)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
if {[scan $stage %d number] == 1 && $number >= 6} {
    set ::clock_tree_built 1
}
load_stage $stage
if {[scan $stage %d number] == 1 && $number >= 7} {
    estimate_parasitics -global_routing -spef_file $out_dir/$stage.spef
    # with two corners loaded the estimates come as ${stage}_slow.spef and ${stage}_fast.spef
} else {
    estimate_parasitics -placement -spef_file $out_dir/$stage.spef
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$stage.v
report_stage $stage
