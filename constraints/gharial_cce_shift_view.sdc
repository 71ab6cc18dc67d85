# Gharial-CCE, scan shift mode, additions for the timing model only

# flow/views.tcl reads this file in the shift view's session, right after the line of
# gharial_cce_shift.sdc that holds test_mode and scan_en at 1, so that the port budgets
# after that line already count from clocks as set here.
#
# With both ports held at 1, the test enable (SE) of every clock gate is a constant 1.
# The gate's condition ENA + !ENA * SE is then true, so OpenSTA disables the gate's
# unconditional CLK to GCLK arc, and the conditional arc that is left passes falling
# edges only. No rising edge would reach a gated flop, and a chain that starts or ends
# on one would have no arc in the model. We move the two constants from the ports to the
# pins that their buffer trees reach, with the value that each pin sees, and leave the
# gates' SE pins unknown. A gate with an unknown enable passes both edges of clk through
# the unconditional arc, the arc that an open gate uses. The scan flops, the reset
# bypass and the other logic on test_mode keep the values of the shift mode.

# Leaf pins of both trees, with the value each sees
set view_held {0 {} 1 {}}
set view_free {}
foreach port {scan_en test_mode} {
    set view_nets [list [list [get_nets $port] 1]]
    while {[llength $view_nets]} {
        lassign [lindex $view_nets 0] view_net view_value
        set view_nets [lrange $view_nets 1 end]
        foreach view_pin [get_pins -of_objects $view_net -filter "direction == input"] {
            set view_cell [get_cells -of_objects $view_pin]
            set view_master [get_lib_cells -of_objects $view_cell]
            if {[get_property $view_master is_buffer] || [get_property $view_master is_inverter]} {
                set view_out [get_nets -of_objects [get_pins -of_objects $view_cell -filter "direction == output"]]
                lappend view_nets [list $view_out [expr {[get_property $view_master is_inverter] ? !$view_value : $view_value}]]
            } elseif {[string match ICG* [get_property $view_cell ref_name]]} {
                lappend view_free $view_pin
            } else {
                dict lappend view_held $view_value $view_pin
            }
        }
    }
}

# A tree that reaches no clock gate means the netlist is not the one this file was
# written for, so stop rather than write a model from it.
if {![llength $view_free] || ![llength [dict get $view_held 1]]} {
    error "shift view: [llength $view_free] clock gates and [llength [dict get $view_held 1]] held pins on scan_en and test_mode"
}
puts "Shift view: [llength [dict get $view_held 1]] pins held at 1, [llength [dict get $view_held 0]] at 0,\
    [llength $view_free] clock-gate test enables left free"

# Constants at the leaves instead of the ports
unset_case_analysis [get_ports {test_mode scan_en}]
foreach view_value {0 1} {
    if {[llength [dict get $view_held $view_value]]} {
        set_case_analysis $view_value [dict get $view_held $view_value]
    }
}

# The free SE pins would give scan_en and test_mode setup and hold arcs, which the shift
# mode does not have, since both ports are static in it.
set_disable_timing -from CLK -to SE [get_cells -of_objects $view_free]
