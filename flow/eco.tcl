source [file join [file dirname [info script]] setup.tcl]

# Timing ECO on the routed layout, once for each mode. The functional pass (FLOW_MODE func,
# the default, with the functional SDC) starts from the filled layout and repairs setup and
# hold; the shift pass (FLOW_MODE shift, with the shift SDC) starts from the functional pass
# and repairs hold only, to the same margin. Every earlier stage times the functional
# constraints alone, and in the shift mode the inputs count from the mean arrival of clk
# while the control flops take clk through the divider's gate, about 30 ps later, so the
# AXI inputs' hold is thinner there (layout run 10: -0.2 ps in the flow's shift timing
# against +8.2 ps in the functional).
set mode func
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
    set mode $::env(FLOW_MODE)
}
set stage_of {func {9_fill 10_eco} shift {10_eco 10_eco_shift}}
if {![dict exists $stage_of $mode]} {
    error "ECO: no pass for mode $mode"
}
lassign [dict get $stage_of $mode] start_stage eco_stage

set ::clock_tree_built 1
load_stage $start_stage
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${eco_stage}_before.spef
foreach corner $corners {
    read_spef -corner $corner $results/${eco_stage}_before.spef
}
report_stage ${eco_stage}_before

# Threshold plan on the extracted wires: a swap keeps the footprint and pins, so no wire
# changes. Only in the functional mode, whose setup slack it spends: the shift mode's
# period is eight times longer.
if {$mode eq "func"} {
    recover_leakage $eco_stage [dict get $leakage_margin eco]
}

# Hold is repaired up to the margin of the earlier stages, not only up to zero: the routed
# layout's worst hold ends sit a few ps above zero, and the sign-off extraction and a later
# metal-only change can each move them by about that much.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_below_margin [expr {$mode eq "func" && $setup_slack < $setup_margin}]
set hold_below_margin [expr {$hold_slack < $hold_margin}]
puts [format "ECO (%s): setup %.1f ps, hold %.1f ps before repair; margins %.1f ps and %.1f ps" \
    $mode $setup_slack $hold_slack $setup_margin $hold_margin]

# Repair from the extracted parasitics, then route again only the nets whose cells
# changed or moved. Spares are fixed and dont_touch (the flops fixed only), so repair and
# placement leave them, and fill goes back around them.
if {$setup_below_margin || $hold_below_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    if {$setup_below_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}[tool_args eco_repair]
    }
    if {$hold_below_margin} {
        repair_hold {*}[tool_args hold_repair] {*}[tool_args eco_repair]
    }
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt
    puts "ECO: [dict size $touched] nets routed again"
    detailed_route -output_drc $reports/${eco_stage}_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Slack on the new wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/${eco_stage}_after.spef
    foreach corner $corners {
        read_spef -corner $corner $results/${eco_stage}_after.spef
    }
}

set summary [format "ECO (%s): setup %.1f ps before, %.1f ps after, margin %.1f ps; hold %.1f ps before, %.1f ps after, margin %.1f ps" \
    $mode $setup_slack [sta::worst_slack -max] $setup_margin $hold_slack [sta::worst_slack -min] $hold_margin]
puts $summary
report_stage $eco_stage
set file [open $reports/$eco_stage.rpt a]
puts $file $summary
close $file

save_stage $eco_stage
