# Clock insertion and skew of gharial_cce at the slow corner, by domain and by tree level.
# Environment: DEF_FILE, SPEF_FILE, PLATFORM_DIR, SDC_FILE (the functional SDC), PERIOD_NS
# (the clock period of the design file); PARASITICS=placement estimates wires from placement
# where no SPEF exists yet; REPORT_FILE, if set, also receives the table.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir kit_views.tcl]

# Targets of the specification, in ps
set insertion_max {clk 350 ctl_clk 420}
set skew_max 80
set levels {pin_root root trunk gate leaf}
# The buffer that the flow fixes where the tree starts (flow/global_place_common.tcl). The run
# from the clk pin to its output is a row of its own, since the tree builder may put repeaters
# in that run, and the root row stops at the first of them.
set root_buffer clock_root_buffer


proc load_design {} {
    set platform [environment PLATFORM_DIR]
    set def_file [environment DEF_FILE]
    set sdc_file [environment SDC_FILE]
    set period [environment PERIOD_NS]
    set parasitics [environment PARASITICS spef]
    set files [list $def_file $sdc_file]
    if {$parasitics eq "spef"} {
        set spef_file [environment SPEF_FILE]
        lappend files $spef_file
    } elseif {$parasitics ne "placement"} {
        error "PARASITICS is '$parasitics', spef or placement expected"
    }
    foreach file $files {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }

    # Slow corner: SS 0.63 V 100 C
    read_kit_views $platform SS

    read_def $def_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # The SDC must time clk at the period of the design file
    set sdc_period [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e9}]
    puts [format "clock period %.3f ns in the design file, clk %.3f ns in %s" $period $sdc_period \
        [file tail $sdc_file]]
    if {abs($sdc_period - $period) > 0.0005} {
        error [format "clk is %.3f ns in %s, the design file gives %.3f ns" $sdc_period $sdc_file $period]
    }
    if {$parasitics eq "spef"} {
        read_spef $spef_file
        puts "parasitics [file tail $spef_file]"
    } else {
        source [file join $platform setRC.tcl]
        estimate_parasitics -placement
        puts "parasitics placement estimate"
    }
    puts "design [file tail $def_file]"
}

proc arrival {pin inverted} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || ![string is double $value]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

proc output_pins {cell} {
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    return $outputs
}

# Walk the tree from the clock port. Each step records the cell passed, its input and
# output pin, and whether it is a buffer or a gate; a sink gets the whole chain.
proc walk_tree {port_name} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set sinks {}
    set others {}
    # The port and its net share the name in a flat netlist
    set queue [list [list [get_nets $port_name] {}]]
    set visited [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net chain
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            if {[dict exists $registers $name]} {
                lappend sinks [list $pin $chain]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set kind buffer
            } else {
                set kind gate
            }
            set outputs [output_pins $cell]
            if {[llength $outputs] != 1 || ($kind eq "gate" && [get_property [lindex $outputs 0] clocks] eq "")} {
                lappend others $name
                continue
            }
            set inverter [get_property $lib_cell is_inverter]
            lappend queue [list [get_nets -of_objects [lindex $outputs 0]] [concat $chain [list [list $kind $pin [lindex $outputs 0] $inverter]]]]
        }
    }
    return [list $sinks $others]
}

# Delay of each level on the way to one sink: pin_root (port to the root buffer's output),
# root (port to the first buffer's output), trunk (to the gate's clock pin, or to the input of
# the last buffer where there is no gate), gate (through it), leaf (from there to the sink).
# root_output is the full name of the root buffer's output pin.
proc level_delays {sink chain root_output} {
    set inverted 0
    set times {}
    set pin_root ""
    foreach step $chain {
        lassign $step kind input output inverter
        set time_in [arrival $input $inverted]
        if {$inverter} {
            set inverted [expr {!$inverted}]
        }
        set time_out [arrival $output $inverted]
        lappend times [list $kind $time_in $time_out]
        if {[get_full_name $output] eq $root_output} {
            set pin_root $time_out
        }
    }
    set sink_time [arrival $sink $inverted]
    if {[llength $times] == 0} {
        return [list $sink_time [dict create root $sink_time] 0 0]
    }
    set root_out [lindex $times 0 2]
    set gate_index -1
    for {set index 1} {$index < [llength $times]} {incr index} {
        if {[lindex $times $index 0] eq "gate"} {
            set gate_index $index
        }
    }
    if {$gate_index >= 0} {
        set gate_in [lindex $times $gate_index 1]
        set gate_out [lindex $times $gate_index 2]
        set delays [dict create root $root_out trunk [expr {$gate_in - $root_out}] \
            gate [expr {$gate_out - $gate_in}] leaf [expr {$sink_time - $gate_out}]]
        set trunk_buffers [expr {$gate_index - 1}]
        set leaf_buffers [expr {[llength $times] - $gate_index - 1}]
    } elseif {[llength $times] > 1} {
        set last_in [lindex $times end 1]
        set delays [dict create root $root_out trunk [expr {$last_in - $root_out}] leaf [expr {$sink_time - $last_in}]]
        set trunk_buffers [expr {[llength $times] - 2}]
        set leaf_buffers 1
    } else {
        set delays [dict create root $root_out leaf [expr {$sink_time - $root_out}]]
        set trunk_buffers 0
        set leaf_buffers 0
    }
    if {$pin_root ne ""} {
        dict set delays pin_root $pin_root
    }
    return [list $sink_time $delays $trunk_buffers $leaf_buffers]
}

proc statistics {values} {
    if {[llength $values] == 0} {
        return {- - -}
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc number {value} {
    if {$value eq "-"} {
        return $value
    }
    return [format %.1f $value]
}

proc report {} {
    global insertion_max skew_max levels root_buffer
    load_design
    set root_cell [get_cells -quiet $root_buffer]
    if {[llength $root_cell] != 1 || [llength [output_pins $root_cell]] != 1} {
        error "no root buffer $root_buffer with one output in the design"
    }
    set root_output [get_full_name [lindex [output_pins $root_cell] 0]]
    lassign [walk_tree clk] sinks others

    # Per domain: insertion at each sink, each level's delay, and the macro clock pins apart
    set data [dict create]
    foreach entry $sinks {
        lassign $entry sink chain
        set clocks [get_property $sink clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $sink] has [llength $clocks] clocks"
        }
        set domain [get_property $clocks full_name]
        lassign [level_delays $sink $chain $root_output] insertion delays trunk_buffers leaf_buffers
        dict lappend data $domain,insertion $insertion
        dict lappend data $domain,trunk_buffers $trunk_buffers
        dict lappend data $domain,leaf_buffers $leaf_buffers
        dict for {level delay} $delays {
            dict lappend data $domain,$level $delay
        }
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
        if {[[$db_inst getMaster] isBlock]} {
            dict lappend data $domain,macro $insertion
        } else {
            dict lappend data $domain,register $insertion
        }
        if {[llength [lsearch -all -index 0 $chain gate]] > 1} {
            dict lappend data $domain,gate_levels [get_full_name $sink]
        }
    }

    set failures {}
    set lines {}
    lappend lines [format "clk period %s ns" $::env(PERIOD_NS)]
    lappend lines [format "%-8s %-10s %7s %8s %8s %8s" domain level sinks min mean max]
    foreach domain {clk ctl_clk} {
        if {![dict exists $data $domain,insertion]} {
            lappend failures "no register clock pin in domain $domain"
            continue
        }
        foreach row [concat $levels {insertion register macro}] {
            set values [expr {[dict exists $data $domain,$row] ? [dict get $data $domain,$row] : {}}]
            lassign [statistics $values] low mean high
            lappend lines [format "%-8s %-10s %7d %8s %8s %8s" $domain $row [llength $values] [number $low] [number $mean] [number $high]]
        }
        lassign [statistics [dict get $data $domain,insertion]] low mean high
        set skew [expr {$high - $low}]
        set trunk_mean [lindex [statistics [dict get $data $domain,trunk_buffers]] 1]
        set leaf_mean [lindex [statistics [dict get $data $domain,leaf_buffers]] 1]
        puts "${domain}_sinks [llength [dict get $data $domain,insertion]]"
        set behind_root [expr {[dict exists $data $domain,pin_root] ? [llength [dict get $data $domain,pin_root]] : 0}]
        if {$behind_root < [llength [dict get $data $domain,insertion]]} {
            lappend failures [format "%d %s sinks are not behind the root buffer %s" \
                [expr {[llength [dict get $data $domain,insertion]] - $behind_root}] $domain $root_buffer]
        } else {
            puts "${domain}_pin_to_root_max_ps [number [lindex [statistics [dict get $data $domain,pin_root]] 2]]"
        }
        puts "${domain}_insertion_min_ps [number $low]"
        puts "${domain}_insertion_mean_ps [number $mean]"
        puts "${domain}_insertion_max_ps [number $high]"
        puts "${domain}_skew_ps [number $skew]"
        puts "${domain}_trunk_buffers_mean [format %.2f $trunk_mean]"
        puts "${domain}_leaf_buffers_mean [format %.2f $leaf_mean]"
        if {$high > [dict get $insertion_max $domain]} {
            lappend failures [format "%s insertion %.1f ps, at most %d ps" $domain $high [dict get $insertion_max $domain]]
        }
        if {$skew > $skew_max} {
            lappend failures [format "%s skew %.1f ps, at most %d ps" $domain $skew $skew_max]
        }
        set stacked [expr {[dict exists $data $domain,gate_levels] ? [llength [dict get $data $domain,gate_levels]] : 0}]
        puts "${domain}_sinks_behind_two_gates $stacked"
    }
    puts "clock_other_loads [llength $others]"
    foreach other [lrange $others 0 4] {
        lappend failures "the clock reaches $other, which is neither a register, buffer nor gate"
    }
    puts ""
    puts "Clock arrival at SS with the SDC's derates, late, rising edge at the sink (ps)"
    foreach line $lines {
        puts $line
    }
    if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
        set file [open $::env(REPORT_FILE) w]
        foreach line $lines {
            puts $file $line
        }
        close $file
    }
    return $failures
}

if {[catch report result]} {
    puts "error: $result"
    puts "FAIL clock: the report could not run"
    exit 1
}
if {[llength $result] > 0} {
    foreach failure $result {
        puts "  $failure"
    }
    puts "FAIL clock: [llength $result] targets missed"
    exit 1
}
puts "PASS clock: insertion and skew within the targets in both domains"
exit 0
