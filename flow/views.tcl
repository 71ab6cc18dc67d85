source [file join [file dirname [info script]] setup.tcl]

# Liberty view of the block in one mode at one corner, in a session of its own. The
# driving cell of the slow library would enter every arc, so its lines are left out.
# The functional views keep the names they had before the shift views were added.
set corner [lindex $corners 0]
set mode func
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
    set mode $::env(FLOW_MODE)
}
set name $corner
if {$mode ne "func"} {
    set name ${mode}_$corner
}
read_db $results/final.odb
set_wire_values

# The shift view takes its additions (SDC_VIEW_ADDITIONS, the part's shift view constraints,
# which say why) right after the line that holds the test-mode ports.
if {$mode eq "shift"} {
    if {![info exists ::env(SDC_VIEW_ADDITIONS)] || ![file readable $::env(SDC_VIEW_ADDITIONS)]} {
        error "views: the shift view needs SDC_VIEW_ADDITIONS, a readable constraints file"
    }
    set additions [file normalize $::env(SDC_VIEW_ADDITIONS)]
}
set held_ports {set_case_analysis 1 [get_ports {test_mode scan_en}]}
set inserted 0
set sdc_in [open $::env(SDC_FILE) r]
set sdc_out [open $results/views_$name.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        continue
    }
    puts $sdc_out $line
    if {$mode eq "shift" && [string trim $line] eq $held_ports} {
        puts $sdc_out "source $additions"
        incr inserted
    }
}
close $sdc_in
close $sdc_out
if {$mode eq "shift" && $inserted != 1} {
    error "views: '$held_ports' found $inserted times in $::env(SDC_FILE), expected once"
}

set ::clock_tree_built 1
read_sdc $results/views_$name.sdc
set_propagated_clock [all_clocks]
read_spef $results/$design.spef
# The library is named after the part (VIEW_LIBRARY: gharial_cce, gharial_cce_900), the cell
# after the block
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY)_$name $results/${design}_$name.lib
