# Threshold plan of gharial_cce: a cell keeps a low threshold only where its timing needs it.
#
# Each logic cell and flop in LVT or SLVT is swapped to the slowest flavour of the same cell
# (RVT, else LVT) that keeps the worst setup slack through it at or above a margin, one cell at
# a time, from the cell with the most slack down, and is put back where no slower flavour keeps
# it. The flavours of a cell differ only in their implant layers, with one footprint and pin
# layout, so a swap needs no placement and no new wires. Cells of the clock network (buffers,
# inverters and clock gates from the clock port on) stay as the tree builder sized them, since
# its insertion and skew were balanced with them; the clock gates are set to LVT before the
# tree is built (flow/cts.tcl). Cells marked dont_touch stay too. Sourced by the layout stages after
# setup.tcl; the flavour counts, the leakage at the slow corner and the slack left are logged.

set leakage_flavours {R L SL}

# The same cell in another threshold flavour, or "" where the kit has none
proc vt_twin {master flavour} {
    if {![regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

# Instances of the clock network: buffers, inverters and clock gates reached from the clock
# ports through buffers, inverters and clock gates
proc clock_network_instances {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk}} {
            lappend queue [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $name]} continue
            dict set found [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Worst setup slack of the paths through any pin of an instance (an STA object), in ps
proc instance_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Standard-cell leakage at a corner, in uW, from the power report's groups
proc standard_cell_leakage {corner} {
    set file [file join $::reports leakage_[pid].txt]
    report_power -corner $corner > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage]} {
            error "no $group row in the power report"
        }
        set total [expr {$total + $leakage * 1e6}]
    }
    return $total
}

proc flavour_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set flavour [vt_flavour [$inst getMaster]]
        if {$flavour ne "" && [llength [$inst getITerms]] > 2} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# The swap itself, at a stage of the given name; margin: the setup slack in ps that every
# swapped cell keeps. Each swap is listed in the stage's report leakage_STAGE.txt.
proc recover_leakage {stage margin} {
    global leakage_flavours reports
    set block [ord::get_db_block]
    set keep [clock_network_instances]
    set before [flavour_counts]
    set start [clock milliseconds]

    set leakage_before [standard_cell_leakage slow]

    # Candidates, with the most slack first
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set flavour [vt_flavour $master]
        if {$flavour eq "" || $flavour eq "R"} continue
        if {[$inst isDoNotTouch] || [dict exists $keep [$inst getName]]} continue
        if {[llength [$inst getITerms]] <= 2} continue
        set cell [sta::db_to_sta_inst $inst]
        set slack [instance_slack $cell]
        if {$slack < $margin || $slack >= 1e30} continue
        lappend candidates [list $slack $cell $master $inst]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]

    set swapped [dict create]
    set kept 0
    set listing [open [file join $reports leakage_$stage.txt] w]
    puts $listing "# instance  from  to  slack before (ps)  slack after (ps); margin $margin ps"
    foreach entry $candidates {
        lassign $entry slack cell master inst
        set flavour [vt_flavour $master]
        set done 0
        foreach slower [lrange $leakage_flavours 0 [expr {[lsearch $leakage_flavours $flavour] - 1}]] {
            set twin [vt_twin $master $slower]
            if {$twin eq ""} continue
            replace_cell $cell [$twin getName]
            set slack_after [instance_slack $cell]
            if {$slack_after >= $margin} {
                dict incr swapped "$flavour>$slower"
                puts $listing [format "%s %s %s %.1f %.1f" [$inst getName] [$master getName] [$twin getName] $slack $slack_after]
                set done 1
                break
            }
        }
        if {!$done} {
            replace_cell $cell [$master getName]
            incr kept
        }
    }
    close $listing
    set leakage_after [standard_cell_leakage slow]
    set after [flavour_counts]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "Leakage recovery %s: %d candidates, swapped %s, %d kept; cells R %d -> %d, L %d -> %d, SL %d -> %d; leakage at SS %.1f -> %.1f uW; worst setup %.1f ps, hold %.1f ps; %.0f s" \
        $stage [llength $candidates] $swapped $kept \
        [dict get $before R] [dict get $after R] [dict get $before L] [dict get $after L] \
        [dict get $before SL] [dict get $after SL] $leakage_before $leakage_after [sta::worst_slack -max] [sta::worst_slack -min] $seconds]
}
