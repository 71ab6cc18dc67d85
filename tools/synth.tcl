# Synthesis of gharial_cce with gatesyn, at the slow corner.
# Words: output folder, SDC file, then the RTL files (package first).

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# Libraries: LVT first, since the first sets the units; the SRAM last
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells. DFFHQx4 has no scan twin, so plain flops map to DFFHQN, which has.
# Scan flops come in after the floorplan; weak cells crowd the pins.
set_dont_use {*DFFHQx4* SDF* *DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count $::env(SYNTH_THREADS)

# Registers pair by name and polarity with the RTL, for equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gharial_cce {*}$rtl_files

# Units stay apart only in name: logic is built over their borders, and each cell
# carries the path of its unit. Small wrappers, the clock divider among them, are
# flattened, so that the constraints name their pins as the layout does.
set_keep_hierarchy -all -across -min_size 50
link_design

# The RTL's clock gates stay, also one that is always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The test-mode gates on the reset pins stay as drawn, so that the functional
# mode's constant holds the pins off everything but the synchronizers
set_dont_touch [get_cells -hierarchical u_rst_sync*u_*_gate]
set_dont_touch [get_cells -hierarchical u_rst_sync*u_mode_inverter]

read_sdc -read_dir /opt/signoff $sdc_file

# Options of the grade, if any (SYNTH_OPTIONS, set by the Makefile)
set synth_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
    set synth_options $::env(SYNTH_OPTIONS)
}
synthesize {*}$synth_options -stages $out_dir/stages -removed $out_dir/synth_removed.tsv

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v

# Flops and cells by unit, from the instance paths of the flat netlist
set area_of {}
foreach lib_cell [get_lib_cells */*] {
    dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set cells {}
set flops {}
set macros {}
set area {}
set netlist [open $out_dir/synth.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?([^\s(]+)\s*\(} $line -> master name]} continue
    if {![dict exists $area_of $master]} continue
    set parts [split $name .]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
    set sub [expr {[llength $parts] > 2 ? "$unit.[lindex $parts 1]" : $unit}]
    set is_flop [string match {[DS][DF]F*} $master]
    set is_macro [string match fakeram* $master]
    set cell_area [expr {$is_macro ? 0.0 : [dict get $area_of $master]}]
    foreach key [lsort -unique [list $unit $sub]] {
        if {![dict exists $cells $key]} {
            dict set cells $key 0
            dict set flops $key 0
            dict set macros $key 0
            dict set area $key 0.0
        }
        dict incr cells $key
        dict incr flops $key $is_flop
        dict incr macros $key $is_macro
        dict set area $key [expr {[dict get $area $key] + $cell_area}]
    }
}
close $netlist

set table [open $out_dir/synth_units.tsv w]
puts $table "unit\tcells\tflops\tmacros\tstd_cell_area_um2"
foreach key [lsort [dict keys $cells]] {
    puts $table [format "%s\t%d\t%d\t%d\t%.1f" $key [dict get $cells $key] \
        [dict get $flops $key] [dict get $macros $key] [dict get $area $key]]
}
close $table
