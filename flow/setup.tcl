# Kit views, corners and the procedures shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design gharial_cce
source $flow_dir/settings.tcl
# A speed grade's own settings over those above (flow/settings_900.tcl), named by the Makefile
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
source $flow_dir/leakage.tcl

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $lef_dir/$sram_master.lef

# Liberty by corner: slow SS 0.63 V 100 C, fast FF 0.77 V 0 C; the SRAM has one view
proc corner_libs {corner} {
    global lib_dir sram_master
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
        }
        lappend files [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
    }
    lappend files $lib_dir/$sram_master.lib
    return $files
}

set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libs [dict get {slow SS fast FF} $corner]] {
        read_liberty -corner $corner $file
    }
}
source $platform/liberty_suppressions.tcl

# Tool-specific additions, when the make include names a file of them
set tool_args [dict create]
if {[info exists ::env(PNR_TOOL_TCL)] && $::env(PNR_TOOL_TCL) ne ""} {
    source $::env(PNR_TOOL_TCL)
}
proc tool_args {step} {
    global tool_args
    if {[dict exists $tool_args $step]} {
        return [dict get $tool_args $step]
    }
    return {}
}

# Wire estimates: the kit's layer values, clock nets on M5 where the tree runs,
# and M8 and M9, which the kit leaves without resistance
proc set_wire_values {} {
    global platform clock_layer
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer $clock_layer
}

# Cells that placement and repair leave alone
proc set_flow_dont_use {} {
    set_dont_use {*DFFHQx4* *DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Hold repair, with buffers and delay cells in RVT. The delay cells (HB*xp67), which
# placement and setup repair leave out, take far fewer cells on the scan paths.
proc repair_hold {args} {
    global hold_margin
    set fast_buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}
    set_dont_use $fast_buffers
    unset_dont_use {HB*xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin $hold_margin {*}$args
    unset_dont_use $fast_buffers
    set_flow_dont_use
}

# Constraints. After the clock tree the port budgets count from the mean register
# clock arrival, which needs the propagated clocks.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc load_stage {name} {
    global results
    read_db $results/$name.odb
    set_wire_values
    set_flow_dont_use
    read_constraints
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
}

proc report_stage {name} {
    global reports
    set file $reports/$name.rpt
    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_design_area >> $file
    puts "Stage $name"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area
}

# Extraction of the final layout, its parasitics read at every corner, and the final reports
# and checks under the name given; flow/final.tcl and flow/eco_final.tcl end with it
proc report_final_layout {name} {
    global platform results reports design corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$design.spef
    foreach corner $corners {
        read_spef -corner $corner $results/$design.spef
    }

    report_stage $name
    report_clock_skew -setup > $reports/${name}_clocks.rpt
    report_clock_skew -hold >> $reports/${name}_clocks.rpt
    report_clock_latency >> $reports/${name}_clocks.rpt
    check_placement -verbose
    check_antennas -report_file $reports/${name}_antennas.rpt
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
