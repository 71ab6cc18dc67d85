# Slack of the registers that a metal-only change touches, on one layout in one mode at one
# corner: setup at SS, hold at FF. The registers are those whose input cone the change file
# rewires (every timing end in the fan-out of a non-spare pin that a connect line moves, and
# the spare flops that it uses) and every register on a clock net that it declares. For each
# register the worst slack of the paths that end at it (capture) and of those that start at it
# (launch) is written as one line: register, role, capture slack, launch slack, in ps.
# Environment: DEF_FILE, SPEF_FILE, SDC_FILE, PLATFORM_DIR, CORNER (SS or FF), MODE (func or
# shift), CHANGE_FILE, REPORT_FILE, and in the shift mode SDC_VIEW_ADDITIONS (the part's shift
# view constraints).

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir kit_views.tcl]


set corner [environment CORNER]
set mode [environment MODE]
set delay [dict get {SS max FF min} $corner]
foreach name {DEF_FILE SPEF_FILE SDC_FILE CHANGE_FILE} {
    if {![file readable [environment $name]]} {
        error "[environment $name] is missing"
    }
}

read_kit_views [environment PLATFORM_DIR] $corner
read_def [environment DEF_FILE]
read_spef [environment SPEF_FILE]
set ::clock_tree_built 1
# In the shift mode the clock gates' test enables are held at 1, which leaves the registers
# behind them untimed in this timer; the shift views' additions (the shift view constraints say
# why) are read right after the line that holds the test-mode ports, as flow/views.tcl does.
set sdc_file [environment SDC_FILE]
if {$mode eq "shift"} {
    set additions [environment SDC_VIEW_ADDITIONS]
    if {![file readable $additions]} {
        error "SDC_VIEW_ADDITIONS '$additions' is missing"
    }
    set held_ports {set_case_analysis 1 [get_ports {test_mode scan_en}]}
    set inserted 0
    set sdc_in [open $sdc_file]
    set sdc_file [environment REPORT_FILE].sdc
    set sdc_out [open $sdc_file w]
    while {[gets $sdc_in line] >= 0} {
        puts $sdc_out $line
        if {[string trim $line] eq $held_ports} {
            puts $sdc_out "source [file normalize $additions]"
            incr inserted
        }
    }
    close $sdc_in
    close $sdc_out
    if {$inserted != 1} {
        error "'$held_ports' found $inserted times in [environment SDC_FILE], expected once"
    }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [environment SPEF_FILE]
set block [ord::get_db_block]

# The change file: pins that connect lines move on cells other than spares, spare flops used,
# and declared clock nets. Names there carry the DEF's backslashes.
set moved_pins {}
set flops {}
set clock_nets {}
set handle [open [environment CHANGE_FILE]]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        connect {
            set inst [string map {\\ ""} [lindex $words 1]]
            if {[regexp {^spare_\d\d_\d\d_dff$} $inst]} {
                lappend flops $inst
            } elseif {![string match spare_* $inst]} {
                lappend moved_pins "$inst/[lindex $words 2]"
            }
        }
        clock {
            lappend clock_nets [string map {\\ ""} [lindex $words 1]]
        }
    }
}
close $handle

# Registers by role
set roles [dict create]
foreach inst $flops {
    dict set roles $inst "spare flop"
}
foreach name $moved_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "no pin $name in the layout"
    }
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[get_pins -quiet $owner/CLK] ne ""} {
        dict set roles $owner "touched end"
        continue
    }
    # a gate: the registers at the ends of the paths through the pin
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 100 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $end]]
        if {![dict exists $roles $inst]} {
            dict set roles $inst "touched end"
        }
    }
}
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no clock net $name in the layout"
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set inst [[$iterm getInst] getName]
            if {![dict exists $roles $inst]} {
                dict set roles $inst "leaf sink"
            }
        }
    }
}
if {[dict size $roles] == 0} {
    error "the change file names no register"
}

proc worst {paths} {
    set slack ""
    foreach path $paths {
        # in the libraries' time unit, ps
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return "-"
    }
    return [format %.1f $slack]
}

set report [open [environment REPORT_FILE] w]
puts $report "# $mode $corner [dict get {SS setup FF hold} $corner] slack in ps, [file tail [environment DEF_FILE]] of [file tail [file dirname [environment DEF_FILE]]]"
puts $report [format "%-44s %-12s %9s %9s" register role capture launch]
foreach inst [lsort [dict keys $roles]] {
    set cell [get_cells $inst]
    set data_pins [get_pins -of_objects $cell -filter "direction == input"]
    set clock_pin [get_pins -quiet $inst/CLK]
    set ends {}
    foreach pin $data_pins {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend ends $pin
        }
    }
    set capture [worst [find_timing_paths -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
    set launch "-"
    if {$clock_pin ne ""} {
        set launch [worst [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
    }
    puts $report [format "%-44s %-12s %9s %9s" $inst [dict get $roles $inst] $capture $launch]
}
close $report
puts "ECO endpoints: [dict size $roles] registers, $mode $corner"
