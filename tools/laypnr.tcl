# Options of laypnr's own, added to the flow's commands

# The tree builder spends skew on data paths unless a limit holds it, and aims at a
# clock slew well below what the clock pins allow unless told
dict set tool_args cts [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# On a routed layout, repair changes only the cells of failing paths
dict set tool_args eco_repair [list -few_cells]
