# Setup slack of every endpoint of a saved stage at SS, the same endpoints with the logic cells
# in one threshold flavour, and the worst path of each port group against its budget.
# Environment: as the layout stages (flow/setup.tcl), with STAGE (a saved stage, such as 5_place
# or 6_cts, or final: the routed layout with its SPEF) and OUT_DIR. The flavour swaps stay in memory: the database is never written.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {![file readable [file join $results $stage.odb]]} {
    error "[file join $results $stage.odb] is missing"
}
if {$stage eq "final" || ([scan $stage %d number] == 1 && $number >= 6)} {
    set ::clock_tree_built 1
}
load_stage $stage
# The routed layout (STAGE=final) is read with its extracted parasitics, every other stage with
# wires estimated from the placement
if {$stage eq "final"} {
    read_spef [file join $results $design.spef]
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Endpoints and what each one is. The timer also lists output pins that drive nothing (the
# unused outputs of adder cells); they have no check and are left out.
set endpoints {}
set skipped 0
foreach pin [sta::endpoints] {
    if {[get_property $pin is_port]} {
        set kind port
    } else {
        set cell [get_cells -of_objects $pin]
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] ne "input"} {
            incr skipped
            continue
        } elseif {[get_property $cell is_macro]} {
            set kind sram
        } elseif {[string match ICG* $master]} {
            set kind [expr {$name eq "SE" ? "gate_test" : "gate_enable"}]
        } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
            incr skipped
            continue
        } elseif {$name in {SE SI}} {
            set kind "scan_[string tolower $name]"
        } else {
            set kind data
        }
    }
    lappend endpoints [list $pin $kind]
}
puts "Endpoints: [llength $endpoints], $skipped output or combinational pins left out"

proc endpoint_slacks {} {
    global endpoints
    set slacks {}
    foreach entry $endpoints {
        set slack [get_property [lindex $entry 0] slack_max]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} {
            lappend slacks ""
        } else {
            lappend slacks [format %.1f $slack]
        }
    }
    return $slacks
}

# Cells whose flavour the what-if sets: logic cells and flops outside the clock network, as
# the threshold plan swaps them; spares and dont_touch cells keep theirs.
set keep [clock_network_instances]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[vt_flavour $master] eq "" || [llength [$inst getITerms]] <= 2} continue
    if {[$inst isDoNotTouch] || [dict exists $keep [$inst getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    set twins [dict create]
    foreach flavour {R L SL} {
        set twin [vt_twin $master $flavour]
        dict set twins $flavour [expr {$twin eq "" ? [$master getName] : [$twin getName]}]
    }
    dict set candidates [$inst getName] [list [sta::db_to_sta_inst $inst] [$master getName] $twins]
}

# Each cell in the flavour that the assignment names (a dict of instance to flavour), the
# others in the default; "" keeps the stage's own cell
proc set_flavours {default {assignment {}}} {
    global candidates
    dict for {name entry} $candidates {
        lassign $entry cell built twins
        set flavour $default
        if {[dict exists $assignment $name]} {
            set flavour [dict get $assignment $name]
        }
        set target [expr {$flavour eq "" ? $built : [dict get $twins $flavour]}]
        if {[get_property [get_lib_cells -of_objects $cell] name] ne $target} {
            replace_cell $cell $target
        }
    }
}

# The stage as built
set built_counts [flavour_counts]
set built_leakage [standard_cell_leakage slow]
set built_slacks [endpoint_slacks]
set built_worst [sta::worst_slack -max]

# The whole logic in one flavour. The slack of an endpoint depends only on the cells of its
# fan-in cone (with the capture and launch registers), so each of these readings is its slack
# with that flavour on its cone; the spot check below confirms it on single cones.
set_flavours R
set rvt_leakage [standard_cell_leakage slow]
set rvt_slacks [endpoint_slacks]
set rvt_worst [sta::worst_slack -max]
set_flavours L
set lvt_slacks [endpoint_slacks]
set_flavours SL
set slvt_slacks [endpoint_slacks]

# Failing ends with RVT everywhere, sorted by the flavour that closes them
set groups [dict create lvt {} slvt {} short {}]
foreach entry $endpoints rvt $rvt_slacks lvt $lvt_slacks slvt $slvt_slacks {
    if {$rvt eq "" || $rvt >= 0} continue
    set pin [lindex $entry 0]
    if {$lvt >= 0} {
        dict lappend groups lvt $pin
    } elseif {$slvt >= 0} {
        dict lappend groups slvt $pin
    } else {
        dict lappend groups short $pin
    }
}

# Fan-in cone of a set of endpoint pins: the capture cells, the logic back to the launching
# registers, macros and ports, and the launching registers; the clock network is not entered.
proc fanin_cone {pins} {
    global keep
    set cone [dict create]
    set queue {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        } else {
            set iterm [sta::sta_to_db_pin $pin]
            dict set cone [[$iterm getInst] getName] 1
            set net [$iterm getNet]
        }
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $keep [$inst getName]]} continue
            dict set cone [$inst getName] 1
            if {[$master isSequential]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $cone
}

proc cone_assignment {cone flavour} {
    global candidates
    set assignment [dict create]
    foreach name [dict keys $cone] {
        if {[dict exists $candidates $name]} {
            dict set assignment $name $flavour
        }
    }
    return $assignment
}

# Leakage that each group's cones cost: LVT on the cones of the ends that LVT closes, SLVT on
# the others, the rest of the logic RVT; then all three groups together
set flavour_of_group {lvt L slvt SL short SL}
set costs {}
set all_groups [dict create]
foreach group {lvt slvt short} {
    set pins [dict get $groups $group]
    set assignment [cone_assignment [fanin_cone $pins] [dict get $flavour_of_group $group]]
    set_flavours R $assignment
    set leakage [expr {[llength $pins] == 0 ? $rvt_leakage : [standard_cell_leakage slow]}]
    lappend costs [list $group [llength $pins] [dict size $assignment] $leakage]
    dict for {name flavour} $assignment {
        if {![dict exists $all_groups $name] || $flavour eq "SL"} {
            dict set all_groups $name $flavour
        }
    }
}
set_flavours R $all_groups
set together_leakage [standard_cell_leakage slow]
set together_worst [sta::worst_slack -max]
set together_counts [flavour_counts]

# Spot check: the four worst ends of each group with only their own cone swapped from RVT,
# against the readings with the whole logic swapped
set spot {}
foreach group {lvt slvt short} {
    set flavour [dict get $flavour_of_group $group]
    set ranked {}
    foreach pin [dict get $groups $group] {
        set index [lsearch -exact -index 0 $endpoints $pin]
        set whole [lindex [expr {$flavour eq "L" ? $lvt_slacks : $slvt_slacks}] $index]
        lappend ranked [list $pin [lindex $rvt_slacks $index] $whole]
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 3] {
        lassign $entry pin rvt whole
        set_flavours R [cone_assignment [fanin_cone [list $pin]] $flavour]
        lappend spot [list [get_full_name $pin] $flavour $rvt $whole [format %.1f [get_property $pin slack_max]]]
    }
}

# Endpoint table
set handle [open [file join $out_dir $stage.endpoints.tsv] w]
puts $handle "# endpoint\tkind\tbuilt_ps\trvt_ps\tlvt_ps\tslvt_ps"
foreach entry $endpoints built $built_slacks rvt $rvt_slacks lvt $lvt_slacks slvt $slvt_slacks {
    lassign $entry pin kind
    puts $handle [join [list [get_full_name $pin] $kind $built $rvt $lvt $slvt] \t]
}
close $handle

# Flavours and leakage
set handle [open [file join $out_dir $stage.flavours.tsv] w]
puts $handle "# name\tvalue"
puts $handle "stage\t$stage"
puts $handle "corner\tSS (slow), 5% OCV, [expr {$stage eq "final" ? "extracted parasitics (SPEF)" : "placement parasitic estimates"}]"
puts $handle "leakage_margin_ps\t[dict get $leakage_margin cts]"
puts $handle "swapped_cells\t[dict size $candidates]"
puts $handle "clock_network_cells\t[dict size $keep]"
foreach flavour {R L SL} {
    puts $handle "built_cells_$flavour\t[dict get $built_counts $flavour]"
    puts $handle "together_cells_$flavour\t[dict get $together_counts $flavour]"
}
puts $handle "built_leakage_uw\t[format %.1f $built_leakage]"
puts $handle "built_worst_ps\t[format %.1f $built_worst]"
puts $handle "rvt_leakage_uw\t[format %.1f $rvt_leakage]"
puts $handle "rvt_worst_ps\t[format %.1f $rvt_worst]"
foreach entry $costs {
    lassign $entry group ends cells leakage
    puts $handle "group_${group}_ends\t$ends"
    puts $handle "group_${group}_cells\t$cells"
    puts $handle "group_${group}_leakage_uw\t[format %.1f $leakage]"
}
puts $handle "together_leakage_uw\t[format %.1f $together_leakage]"
puts $handle "together_worst_ps\t[format %.1f $together_worst]"
foreach entry $spot {
    puts $handle "spot\t[join $entry " "]"
}
close $handle

# Port paths, with the flavours of the stage as built
set_flavours ""

# Worst setup path of each port group, as the timer's path report in JSON, one file a group;
# the summary reads the budget and the delay from it.
set port_dir [file join $out_dir $stage.ports]
file delete -force $port_dir
file mkdir $port_dir

proc port_path {label args} {
    global port_dir
    report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format json {*}$args \
        > [file join $port_dir $label.json]
}

set ack_inputs [get_ports {ack_valid ack_data[*]}]
set upd_outputs [get_ports {upd_valid upd_data[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_phase}]
set scan_enable_pins {}
set gate_test_pins {}
foreach entry $endpoints {
    lassign $entry pin kind
    if {$kind eq "scan_se"} {
        lappend scan_enable_pins $pin
    } elseif {$kind eq "gate_test"} {
        lappend gate_test_pins $pin
    }
}
set credit_return0 [get_pins -of_objects [get_cells u_credit0.credit_return*] -filter "direction == input"]
set credit_return1 [get_pins -of_objects [get_cells u_credit1.credit_return*] -filter "direction == input"]

port_path ack_inputs -from $ack_inputs
port_path ack_ready -to [get_ports ack_ready]
port_path upd_outputs -to $upd_outputs
port_path upd_ready -from [get_ports upd_ready]
port_path upd_ready_credit0 -from [get_ports upd_ready] -to $credit_return0
port_path upd_ready_credit1 -from [get_ports upd_ready] -to $credit_return1
port_path axi_inputs -from $axi_inputs
port_path axi_outputs -to $axi_outputs
port_path scan_en -from [get_ports scan_en]
port_path scan_en_flops -from [get_ports scan_en] -to $scan_enable_pins
port_path scan_en_gates -from [get_ports scan_en] -to $gate_test_pins
port_path scan_in -from [get_ports {scan_in[*]}]
port_path scan_out -to [get_ports {scan_out[*]}]
port_path resets -from [get_ports {rst_n ctl_rst_n}]

puts "Endpoint report of $stage written to $out_dir"
