source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place
set block [ord::get_db_block]

# Clock gates. Each activity gate's clock pin is a load of the trunk, which toggles at idle as
# at full load. Left free, the tree builder balances the tree by sizing the gates, and chose the
# kit's two-clock-pin gates (ICGx4DC to ICGx8DC, 5.75 fF at the clock pin) for 119 of 275 in
# layout run 6, and SLVT for 122. Every activity gate is therefore set to ICGx5 in LVT, the
# strongest single-clock gate (2.13 fF, like ICGx1), and held there (dont_touch), so that the
# builder drives each gate's registers through buffers below it. SLVT leaks about six times as
# much as LVT at SS, and RVT would lengthen the insertion delay. The spare clock gates keep
# their own cell.
set gates 0
set gates_changed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || [$inst getName] eq $clock_divider_gate} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    incr gates
    if {$master ne $activity_gate} {
        replace_cell [sta::db_to_sta_inst $inst] $activity_gate
        incr gates_changed
    }
    $inst setDoNotTouch 1
}
puts "Clock gates: $gates activity gates held as $activity_gate, $gates_changed of them changed"
detailed_placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked apart
# from their flops. Their clock pins leave the tree until it is built, and then join
# the tree a few buffers above the leaf of the nearest flop of the same clock, through
# a buffer of their own at the pin. The earlier edge gives the SRAM inputs (50 ps of
# hold in the macro's Liberty) hold margin, and the read data, which has a full cycle,
# starts sooner.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} continue
    $pin disconnect
    lappend sram_clocks [list $pin $sinks]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    {*}[tool_args cts]

foreach entry $sram_clocks {
    lassign $entry pin sinks
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    set net [$nearest getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![[$buffer getMaster] isCore] || [llength [$buffer getITerms]] == 0} break
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || [string match ICG* [[$buffer getMaster] getName]]} break
        set net $input
    }
    $pin connect $net
    set macro [$pin getInst]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$macro getName]/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name [$macro getName].clock_buffer -net_name [$macro getName].clock
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup > $reports/6_cts_skew.rpt
report_clock_skew -hold >> $reports/6_cts_skew.rpt
report_stage 6_cts_before_repair

repair_timing -setup -setup_margin $setup_margin

# Threshold plan on the built tree, before hold repair pads what it leaves
recover_leakage 6_cts [dict get $leakage_margin cts]

repair_hold {*}[tool_args hold_repair]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup >> $reports/6_cts_skew.rpt
report_clock_latency >> $reports/6_cts_skew.rpt
report_stage 6_cts
save_stage 6_cts
