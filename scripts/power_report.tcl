# Power of a gharial_cce netlist at the typical corner from a SAIF of the bench's window.
# Environment: NETLIST, SDC_FILE, PLATFORM_DIR, SAIF_FILE, SAIF_SCOPE, INSTANCE_FILE (JSON out);
# SPEF_FILE where the netlist has a layout.

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc run {} {
    set platform [environment PLATFORM_DIR]
    foreach name {NETLIST SDC_FILE SAIF_FILE} {
        if {![file readable [environment $name]]} {
            error "[environment $name] is missing"
        }
    }

    set lef_dir [file join $platform lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir fakeram_256x128.lef]

    # Typical corner: TT 0.7 V 25 C; the SRAM has its one view
    set lib_dir [file join $platform lib NLDM]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
            if {[llength $files] == 0} {
                error "no $group $vt TT Liberty in $lib_dir"
            }
            read_liberty [lindex [lsort $files] 0]
        }
    }
    read_liberty [file join $lib_dir fakeram_256x128.lib]

    read_verilog [environment NETLIST]
    link_design gharial_cce
    read_sdc [environment SDC_FILE]
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        if {![file readable $::env(SPEF_FILE)]} {
            error "$::env(SPEF_FILE) is missing"
        }
        read_spef $::env(SPEF_FILE)
        puts "parasitics [file tail $::env(SPEF_FILE)]"
    } else {
        puts "parasitics none"
    }

    read_saif -scope [environment SAIF_SCOPE] [environment SAIF_FILE]
    report_activity_annotation
    report_power
    report_power -instances [get_cells *] -format json > [environment INSTANCE_FILE]
}

if {[catch run message]} {
    puts "error: $message"
    puts "FAIL power report"
    exit 1
}
puts "PASS power report"
exit 0
