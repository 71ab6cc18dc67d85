# Hold cells of a gharial_cce layout, traced to the ends that they delay.
# Environment: DEF_FILE, PLATFORM_DIR; LEVELS, the parts of a name that make its unit (default
# 1); REPORT_FILE, if set, also receives the table.
#
# A hold cell is an instance of one of the kit's HB delay cells, which only hold repair
# inserts. Each chain of hold cells is followed back to the pin or port that drives it and
# forward to the pins and ports that it feeds. The table counts hold cells by the kind of
# start (input port, flop, SRAM, logic) and by the unit and pin of the end (a bus pin without its index); a chain
# with ends in several units counts once in each. The script fails if the file cannot be
# read, if it holds no hold cell, or if a chain has no driver or no end.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir kit_views.tcl]

foreach name {DEF_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {![file readable $::env(DEF_FILE)]} {
    puts "FAIL $::env(DEF_FILE) is missing"
    exit 1
}

read_kit_views $::env(PLATFORM_DIR) SS
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}

# The unit of an instance is the first part of its hierarchical name
# (LEVELS=2 gives the first two parts, such as u_lane0.u_cubic)
set levels 1
if {[info exists ::env(LEVELS)] && $::env(LEVELS) ne ""} {
    set levels $::env(LEVELS)
}
proc unit_of {inst} {
    set parts {}
    foreach part [split [$inst getName] ./] {
        if {![string match u_* $part] || [llength $parts] == $::levels} break
        lappend parts $part
    }
    if {[llength $parts] == 0} {
        return top
    }
    return [join $parts .]
}

proc start_kind {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "input port"
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
        return SRAM
    }
    if {[$master isSequential]} {
        return flop
    }
    return logic
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Every hold cell belongs to the chain of the first non-hold net above it
set chains [dict create]
set hold_cells 0
set faults 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr hold_cells
    set net [input_net $inst]
    set steps 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
        set net [input_net [$driver getInst]]
        incr steps
        if {$steps > 1000} {
            set net "NULL"
        }
    }
    if {$net eq "NULL"} {
        puts "no driver above hold cell [$inst getName]"
        incr faults
        continue
    }
    dict lappend chains [$net getName] $inst
}

# Follow each chain down to its ends
set counts [dict create]
foreach source_name [dict keys $chains] {
    set source [$block findNet $source_name]
    set start [start_kind $source]
    if {$start eq ""} {
        puts "no driver on net $source_name"
        incr faults
        continue
    }
    set cells [llength [dict get $chains $source_name]]
    set ends [dict create]
    set queue [list $source]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_hold_cell $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {$net ne $source} {
                regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
                dict set ends "[unit_of $inst] $pin" 1
            }
        }
        if {$net ne $source} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set ends "output port" 1
                }
            }
        }
    }
    if {[dict size $ends] == 0} {
        puts "no end below the hold cells on net $source_name"
        incr faults
        continue
    }
    foreach end [dict keys $ends] {
        dict incr counts [list $start $end] $cells
    }
}

set lines {}
lappend lines [format "%-12s %-28s %6s" start "end unit and pin" cells]
foreach key [lsort [dict keys $counts]] {
    lassign $key start end
    lappend lines [format "%-12s %-28s %6d" $start $end [dict get $counts $key]]
}
set by_start [dict create]
dict for {key value} $counts {
    dict incr by_start [lindex $key 0] $value
}
foreach line $lines {
    puts $line
}
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    set report [open $::env(REPORT_FILE) w]
    puts $report [join $lines \n]
    close $report
}
puts "hold_cells $hold_cells"
puts "hold_chains [dict size $chains]"
dict for {start value} $by_start {
    puts "hold_cells_from [string map {" " _} $start] $value"
}
if {$hold_cells == 0} {
    puts "FAIL no hold cell in [file tail $::env(DEF_FILE)]"
    exit 1
}
if {$faults > 0} {
    puts "FAIL $faults chains could not be traced"
    exit 1
}
puts "PASS"
