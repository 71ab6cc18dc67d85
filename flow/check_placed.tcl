source [file join [file dirname [info script]] setup.tcl]

# Checks of the placed design for continuous integration
set failures {}

# A name in the constraints that matches nothing is an error here
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        set patterns [lindex $args end]
        if {[llength $args] > 0 && "-quiet" ni $args && [lindex $options end] ni {-filter -of_objects}
                && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {[llength [uplevel 1 [list ::unchecked_QUERY {*}$options $pattern]]] == 0} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        uplevel 1 [list ::unchecked_QUERY {*}$args]
    }]
}
read_db $results/4_global_place.odb
set_wire_values
if {[catch {read_constraints} message]} {
    lappend failures "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}

# Endpoints. The spare flops' clock pins are tied low (flow/spares.tcl), so they are listed
# as unclocked; their lines are passed over, with the heading of a list that holds nothing else.
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose }
set kept {}
set section {}
set spare_lines 0
foreach line [concat [split $text \n] Warning:] {
    if {[string match Warning:* $line]} {
        if {[llength $section] > 1 || ([llength $section] == 1 && $spare_lines == 0)} {
            lappend kept {*}$section
        }
        set section [list $line]
        set spare_lines 0
    } elseif {[regexp {^\s*spare_\d\d_\d\d_dff/CLK\s*$} $line]} {
        incr spare_lines
    } elseif {[string trim $line] ne ""} {
        lappend section $line
    }
}
if {[llength $kept] > 0} {
    lappend failures "timing setup:\n[join $kept \n]"
}

# SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $placed_srams {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend placed_srams [list $name $box]
}
if {[llength $placed_srams] == 0} {
    lappend failures "no SRAM found"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells are not yet on their rows, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

write_def $results/4_global_place.def

# Netlist for the equivalence check: the scan outputs leave, as they are not in the
# reference, and cells without logic leave too
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $results/4_global_place_eq.v

if {[llength $failures] > 0} {
    puts "Placed design: [llength $failures] failures"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "Placed design: constraints, endpoints, SRAMs and supplies clean"
