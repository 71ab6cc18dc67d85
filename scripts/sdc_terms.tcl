# Reads one SDC file and prints the constraints that it sets, one per line, with every port
# list expanded to port names; check_sdc_view.py compares these lines between a constraints
# file and a view written from a layout.
# Usage: tclsh scripts/sdc_terms.tcl SDC_FILE PORTS_FILE
# PORTS_FILE holds one 'NAME input|output' line per signal port of the block. A command that is
# not listed here, an option that a command does not take, or a port or clock name that
# matches nothing stops the script with an error, so that nothing in the file is passed over.
# Output lines (fields separated by tabs, lists by spaces):
#   design NAME
#   clock NAME PERIOD WAVEFORM PORTS
#   generated NAME SOURCE EDGES DIVIDE PINS
#   uncertainty CLOCK setup|hold VALUE
#   delay input|output MINMAX CLOCK REFERENCE ADD VALUE PORTS
#   max_delay VALUE IGNORE_LATENCY FROM TO
#   false_path SETUP_HOLD FROM TO
#   case VALUE PORTS
#   derate EARLY_LATE KIND VALUE OBJECTS
#   driving_cell LIB_CELL PIN PORTS
#   load VALUE PORTS
#   propagated CLOCKS
# MINMAX is max, min or both; REFERENCE is mean when the delay counts from the mean clock
# arrival at the registers (at_mean_arrival in a constraints file, -reference_pin in a written
# view), else edge; ADD is add or replace.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh sdc_terms.tcl SDC_FILE PORTS_FILE"
    exit 2
}
lassign $argv sdc_file ports_file

set port_names {}
set port_direction [dict create]
set handle [open $ports_file r]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || [lindex $line 1] ni {input output}} {
        error "$ports_file: not a 'NAME input|output' line: $line"
    }
    lappend port_names [lindex $line 0]
    dict set port_direction [lindex $line 0] [lindex $line 1]
}
close $handle
if {![llength $port_names]} {
    error "$ports_file: no ports"
}

set clock_names {}

proc emit {args} {
    puts [join $args "\t"]
}

# Options of a command: FLAGS take no value, VALUED take one; the rest are positional
proc options {command arguments flags valued} {
    set found [dict create]
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            if {$word in $flags} {
                dict set found $word 1
            } elseif {$word in $valued} {
                incr index
                if {$index >= [llength $arguments]} {
                    error "$command: $word needs a value"
                }
                dict set found $word [lindex $arguments $index]
            } else {
                error "$command: option $word is not read by this check"
            }
        } else {
            lappend positional $word
        }
    }
    return [list $found $positional]
}

proc option {found name {default ""}} {
    if {[dict exists $found $name]} {
        return [dict get $found $name]
    }
    return $default
}

# A pattern of get_ports matches names as the timer does: '*' and '?' are wildcards, brackets
# are part of the bus bit's name
proc literal_brackets {pattern} {
    string map {[ \\[ ] \\] \\ \\\\} $pattern
}

proc port_list {words} {
    set names {}
    foreach word $words {
        if {[string match port:* $word]} {
            lappend names [string range $word 5 end]
        } else {
            error "expected ports, found '$word'"
        }
    }
    return $names
}

proc get_ports {args} {
    lassign [options get_ports $args {-quiet} {}] found patterns
    if {[llength $patterns] != 1} {
        error "get_ports: one pattern list expected, found '$patterns'"
    }
    set matched {}
    foreach pattern [lindex $patterns 0] {
        set hits [lsearch -all -inline -glob $::port_names [literal_brackets $pattern]]
        if {![llength $hits]} {
            error "get_ports: '$pattern' matches no port"
        }
        foreach hit $hits {
            lappend matched port:$hit
        }
    }
    return $matched
}

proc get_pins {args} {
    lassign [options get_pins $args {} {}] found patterns
    return [lmap pin [lindex $patterns 0] { string cat pin: $pin }]
}

proc get_clocks {args} {
    lassign [options get_clocks $args {} {}] found patterns
    set matched {}
    foreach pattern [lindex $patterns 0] {
        set hits [lsearch -all -inline -glob $::clock_names [literal_brackets $pattern]]
        if {![llength $hits]} {
            error "get_clocks: '$pattern' matches no clock"
        }
        lappend matched {*}$hits
    }
    return $matched
}

# A library cell by its cell name; the library part of the name is left out, as the
# constraints give it as '*' and a written view as the library's name
proc get_lib_cells {args} {
    lassign [options get_lib_cells $args {} {}] found patterns
    return [lmap cell [lindex $patterns 0] { string cat libcell: [lindex [split $cell /] end] }]
}

proc all_inputs {args} {
    lassign [options all_inputs $args {-no_clocks} {}] found positional
    set ports [lmap name $::port_names { expr {[dict get $::port_direction $name] eq "input" ? "port:$name" : [continue]} }]
    if {[option $found -no_clocks 0]} {
        error "all_inputs: -no_clocks is not read by this check"
    }
    return $ports
}

proc all_outputs {args} {
    return [lmap name $::port_names { expr {[dict get $::port_direction $name] eq "output" ? "port:$name" : [continue]} }]
}

proc delete_from_list {list remove} {
    lmap item $list { expr {$item in $remove ? [continue] : $item} }
}

# The budgets that count from the mean clock arrival at the registers of a clock
proc at_mean_arrival {clock} {
    if {$clock ni $::clock_names} {
        error "at_mean_arrival: no clock $clock"
    }
    return [list -clock $clock -reference_pin mean]
}

proc current_design {name} {
    emit design $name
}

proc create_clock {args} {
    lassign [options create_clock $args {-add} {-name -period -waveform}] found positional
    set name [option $found -name]
    set period [option $found -period]
    if {$name eq "" || $period eq ""} {
        error "create_clock: -name and -period are read by this check, found '$args'"
    }
    lappend ::clock_names $name
    emit clock $name $period [option $found -waveform -] [lsort [port_list [concat {*}$positional]]]
}

proc create_generated_clock {args} {
    lassign [options create_generated_clock $args {-add -invert} {-name -source -edges -divide_by -multiply_by -master_clock}] found positional
    set name [option $found -name]
    lappend ::clock_names $name
    if {[option $found -multiply_by] ne "" || [option $found -invert 0] || [option $found -master_clock] ne ""} {
        error "create_generated_clock: -multiply_by, -invert and -master_clock are not read by this check"
    }
    set pins [lmap pin [concat {*}$positional] { string range $pin 4 end }]
    emit generated $name [lsort [port_list [option $found -source]]] [option $found -edges -] [option $found -divide_by -] [lsort $pins]
}

proc set_clock_uncertainty {args} {
    lassign [options set_clock_uncertainty $args {-setup -hold} {}] found positional
    lassign $positional value clocks
    if {[llength $positional] != 2} {
        error "set_clock_uncertainty: a value and clocks expected, found '$positional'"
    }
    set kinds {}
    if {[option $found -setup 0]} { lappend kinds setup }
    if {[option $found -hold 0]} { lappend kinds hold }
    if {![llength $kinds]} { set kinds {setup hold} }
    foreach clock $clocks {
        if {$clock ni $::clock_names} {
            error "set_clock_uncertainty: no clock $clock"
        }
        foreach kind $kinds {
            emit uncertainty $clock $kind $value
        }
    }
}

proc set_propagated_clock {clocks} {
    emit propagated [lsort $clocks]
}

proc port_delay {direction arguments} {
    lassign [options set_${direction}_delay $arguments {-max -min -add_delay} {-clock -reference_pin}] found positional
    if {[llength $positional] != 2} {
        error "set_${direction}_delay: a value and ports expected, found '$positional'"
    }
    lassign $positional value ports
    set minmax both
    if {[option $found -max 0] && ![option $found -min 0]} { set minmax max }
    if {[option $found -min 0] && ![option $found -max 0]} { set minmax min }
    set clock [option $found -clock]
    if {$clock eq ""} {
        error "set_${direction}_delay: a delay without a clock is not read by this check"
    }
    set reference [expr {[option $found -reference_pin] eq "" ? "edge" : "mean"}]
    set add [expr {[option $found -add_delay 0] ? "add" : "replace"}]
    emit delay $direction $minmax $clock $reference $add $value [port_list $ports]
}

proc set_input_delay {args} {
    port_delay input $args
}

proc set_output_delay {args} {
    port_delay output $args
}

proc set_max_delay {args} {
    lassign [options set_max_delay $args {-ignore_clock_latency} {-from -to}] found positional
    if {[llength $positional] != 1} {
        error "set_max_delay: one value expected, found '$positional'"
    }
    emit max_delay [lindex $positional 0] [option $found -ignore_clock_latency 0] \
        [lsort [port_list [concat {*}[option $found -from]]]] [lsort [port_list [concat {*}[option $found -to]]]]
}

proc set_false_path {args} {
    lassign [options set_false_path $args {-setup -hold} {-from -to}] found positional
    if {[llength $positional]} {
        error "set_false_path: unexpected '$positional'"
    }
    set kind both
    if {[option $found -setup 0] && ![option $found -hold 0]} { set kind setup }
    if {[option $found -hold 0] && ![option $found -setup 0]} { set kind hold }
    emit false_path $kind [lsort [port_list [concat {*}[option $found -from]]]] [lsort [port_list [concat {*}[option $found -to]]]]
}

proc set_case_analysis {value ports} {
    emit case $value [port_list $ports]
}

proc set_timing_derate {args} {
    lassign [options set_timing_derate $args {-early -late -cell_delay -net_delay} {}] found positional
    set value [lindex $positional 0]
    set objects [lrange $positional 1 end]
    set sides {}
    if {[option $found -early 0]} { lappend sides early }
    if {[option $found -late 0]} { lappend sides late }
    if {![llength $sides]} { set sides {early late} }
    set kind all
    if {[option $found -cell_delay 0]} { set kind cell }
    if {[option $found -net_delay 0]} { set kind net }
    foreach side $sides {
        emit derate $side $kind $value [lsort [concat {*}$objects]]
    }
}

# The driving cell and its output pin; a written view adds the library's name and zero input
# transitions, which are the command's defaults
proc set_driving_cell {args} {
    lassign [options set_driving_cell $args {} {-lib_cell -pin -library -input_transition_rise -input_transition_fall}] found positional
    foreach transition {-input_transition_rise -input_transition_fall} {
        if {[option $found $transition 0] != 0} {
            error "set_driving_cell: $transition [option $found $transition] is not read by this check"
        }
    }
    emit driving_cell [option $found -lib_cell] [option $found -pin] [port_list [concat {*}$positional]]
}

proc set_load {args} {
    lassign [options set_load $args {-pin_load} {}] found positional
    lassign $positional value ports
    emit load $value [port_list $ports]
}

# The constraints load the sign-off command's two procedures for the mean clock arrival, which
# this script defines itself; any other file is not read.
rename source tcl_source
proc source {path} {
    if {$path eq "/opt/signoff/sdc.tcl"} {
        return
    }
    error "source $path: not read by this check"
}
rename unknown ""

if {[catch {uplevel #0 [list tcl_source $sdc_file]} message]} {
    puts stderr $message
    exit 1
}
