source [file join [file dirname [info script]] setup.tcl]

# Liberty view of the block at one corner, in a session of its own. The driving
# cell of the slow library would enter every arc, so its lines are left out.
set corner [lindex $corners 0]
read_db $results/final.odb
set_wire_values
set sdc_in [open $::env(SDC_FILE) r]
set sdc_out [open $results/views_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $results/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $results/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
