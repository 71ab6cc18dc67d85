# The derivative of the 800 MHz part in a tall outline for a second NIC (release 1.5; the
# architecture plan, section "Release 1.5: a derivative in a tall outline for a second NIC"):
# the revision-B RTL laid out in a 2:3 outline, tall north-south, with ACK on the south edge,
# update on the north, AXI on the west and clock, reset and scan on the east. Its locked limits
# are the 800 MHz part's with the outline's die; it includes them and the common part, not the
# 800 MHz part's own configuration, which would bring that part's locked limits a second time,
# so it states its own modes, scan-port budget and area goal.
include = ["signoff/gharial_cce_tall.limits.toml", "signoff/gharial_cce.common.toml"]
design = "design_tall.json"

# The placed standard-cell area, spares included, as for the 800 MHz part
[[goal]]
figure = "cell_area_um2"
max = 13400

[[mode]]
name = "func"
sdc = ["constraints/gharial_cce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gharial_cce_shift.sdc"]

# Scan ports are timed at half the core period in the functional mode, so that the layout
# repairs their paths (the 800 MHz part's budget).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[vars]
layout = "build/flow_tall"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/gharial_cce.gds"

# Views that chip integration reads first, committed by 'make handoff-commit-tall' on the
# released layout; each run proves them equal to the ones just built from it.
[[rebuilt]]
committed = "views/gharial_cce_tall.lef"
built = "$layout/gharial_cce.lef"

[[rebuilt]]
committed = "views/gharial_cce_tall_slow.lib"
built = "$layout/gharial_cce_slow.lib"

[[rebuilt]]
committed = "views/gharial_cce_tall_fast.lib"
built = "$layout/gharial_cce_fast.lib"

[[rebuilt]]
committed = "views/gharial_cce_tall_shift_slow.lib"
built = "$layout/gharial_cce_shift_slow.lib"

[[rebuilt]]
committed = "views/gharial_cce_tall_shift_fast.lib"
built = "$layout/gharial_cce_shift_fast.lib"

[[rebuilt]]
committed = "views/gharial_cce_tall_func.sdc"
built = "$layout/gharial_cce_func.sdc"

[[rebuilt]]
committed = "views/gharial_cce_tall_shift.sdc"
built = "$layout/gharial_cce_shift.sdc"

[[rebuilt]]
committed = "views/gharial_cce_tall_pins.txt"
built = "$layout/gharial_cce_pins.txt"
