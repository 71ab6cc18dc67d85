# The 900 MHz speed grade of gharial_cce (release 1.3): the same RTL, ports, pin order, outline,
# modes and spare plan as the 800 MHz part, with the core clock at 1.111 ns and the control
# clock at 2.222 ns. Its locked limits, design file, goals and functional constraints are its
# own; the rest is the common part.
include = ["signoff/gharial_cce_900.limits.toml", "signoff/gharial_cce.common.toml"]
design = "design_900.json"

# The grade's placed standard-cell area, spares included (the architecture plan, section
# "Release 1.3: a 900 MHz speed grade", targets)
[[goal]]
figure = "cell_area_um2"
max = 14000

[[mode]]
name = "func"
sdc = ["constraints/gharial_cce_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gharial_cce_shift.sdc"]

# Scan ports in the functional mode: the neighbour takes 40% of the core period and the block
# 60%, which the scan enable's buffer tree to every scan flop and clock gate needs (about
# 570 ps in the 800 MHz layouts); the integration notes state this budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[vars]
layout = "build/flow_900"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/gharial_cce.gds"

# Views that chip integration reads first, committed by 'make handoff-commit-900' on the
# released layout; each run proves them equal to the ones just built from it.
[[rebuilt]]
committed = "views/gharial_cce_900.lef"
built = "$layout/gharial_cce.lef"

[[rebuilt]]
committed = "views/gharial_cce_900_slow.lib"
built = "$layout/gharial_cce_slow.lib"

[[rebuilt]]
committed = "views/gharial_cce_900_fast.lib"
built = "$layout/gharial_cce_fast.lib"

[[rebuilt]]
committed = "views/gharial_cce_900_shift_slow.lib"
built = "$layout/gharial_cce_shift_slow.lib"

[[rebuilt]]
committed = "views/gharial_cce_900_shift_fast.lib"
built = "$layout/gharial_cce_shift_fast.lib"

[[rebuilt]]
committed = "views/gharial_cce_900_func.sdc"
built = "$layout/gharial_cce_func.sdc"

[[rebuilt]]
committed = "views/gharial_cce_900_shift.sdc"
built = "$layout/gharial_cce_shift.sdc"

[[rebuilt]]
committed = "views/gharial_cce_900_pins.txt"
built = "$layout/gharial_cce_pins.txt"
