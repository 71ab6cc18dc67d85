source [file join [file dirname [info script]] setup.tcl]

# Timing ECO on the routed layout
set ::clock_tree_built 1
load_stage 9_fill
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $results/10_eco_before.spef
}
report_stage 10_eco_before

# Threshold plan on the extracted wires: a swap keeps the footprint and pins, so no wire changes
recover_leakage 10_eco [dict get $leakage_margin eco]

# Hold is repaired up to the margin of the earlier stages, not only up to zero: the routed
# layout's worst hold ends sit a few ps above zero, and the sign-off extraction and a later
# metal-only change can each move them by about that much.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_below_margin [expr {$setup_slack < $setup_margin}]
set hold_below_margin [expr {$hold_slack < $hold_margin}]
puts [format "ECO: setup %.1f ps, hold %.1f ps before repair; margins %.1f ps and %.1f ps" \
    $setup_slack $hold_slack $setup_margin $hold_margin]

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
    global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt
    puts "ECO: [dict size $touched] nets routed again"
    detailed_route -output_drc $reports/10_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Slack on the new wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/10_eco_after.spef
    foreach corner $corners {
        read_spef -corner $corner $results/10_eco_after.spef
    }
}

set summary [format "ECO: setup %.1f ps before, %.1f ps after, margin %.1f ps; hold %.1f ps before, %.1f ps after, margin %.1f ps" \
    $setup_slack [sta::worst_slack -max] $setup_margin $hold_slack [sta::worst_slack -min] $hold_margin]
puts $summary
report_stage 10_eco
set file [open $reports/10_eco.rpt a]
puts $file $summary
close $file

save_stage 10_eco
