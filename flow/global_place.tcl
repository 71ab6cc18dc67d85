source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan_swap

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density

# Scan chains, stitched by location. The flops are cut into equal vertical strips, one
# chain each from west to east; a chain runs north through the west half of its strip
# and back south through the east half, so both ends lie near its pins on the south edge.
# Within a half strip the flops of one clock net (one gate) follow each other, so that
# few links cross between gated branches of the clock tree, whose skew needs hold cells.
proc chain_order {flops direction} {
    set sum [dict create]
    set members [dict create]
    foreach entry $flops {
        lassign $entry inst x y clock
        dict incr members $clock
        dict incr sum $clock $y
    }
    set keyed {}
    foreach entry $flops {
        set clock [lindex $entry 3]
        lappend keyed [list [expr {[dict get $sum $clock] / [dict get $members $clock]}] $entry]
    }
    set by_place [lsort -integer $direction -index {1 2} $keyed]
    return [lmap item [lsort -integer $direction -index 0 $by_place] { lindex $item 1 }]
}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [chain_order [lrange $strip 0 [expr {$half - 1}]] -increasing] \
        [chain_order [lrange $strip $half end] -decreasing]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The port's tie-off from the RTL gives way to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
        set tie $input
    }
    puts "Scan chain $chain: [llength $order] flops"
}

save_stage 4_global_place
