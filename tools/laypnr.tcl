# Options of laypnr's own, added to the flow's commands

# The tree builder spends skew on data paths unless a limit holds it, and aims at a
# clock slew well below what the clock pins allow unless told
dict set tool_args cts [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# Hold repair pads only the ends that miss the flow's hold margin. Left to itself it also
# pads ends that meet hold by up to about 18 ps, which in layout run 4 took 2,703 cells at
# global route where two ends missed, most of them on the carried banks of the BBR datapath.
dict set tool_args hold_repair [list -hold_missed_only]

# On a routed layout, repair changes only the cells of failing paths
dict set tool_args eco_repair [list -few_cells]

# Metal-only ECO: the router adds no repeater when it routes without timing, and mends
# antennas with metal alone, so that no cell is added to the base
dict set tool_args eco_route [list -no_timing -bridge_antennas]

# Opens, dead ends and loose joints in the wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring -verbose]
}
