# Gharial-CCE limits, from the statement of work (targets at SS 0.63 V 100 C with 5% OCV; hold also at FF).
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static IR drop, each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0 # each SRAM, for IR analysis

# Clocks. Core clock 800 MHz; control clock 400 MHz, divided by two inside the block.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

# Port budgets, functional mode.
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.56]         # ACK input delay
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "upd_*"
modes = ["func"]
output_ns = [0.0, 0.65]        # update output delay
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]         # AXI4-Lite, on the control clock
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_events_per_us"
min = 800

[[goal]]
figure = "bench_latency_max_cycles"
max = 30

[[goal]]
figure = "bench_repeat_gap_max_cycles"
max = 26

# Outline: a 3:2 die at 53% starting utilization. The RTL frozen for layout run 4 gave a die
# of 271.62 x 182.52 um (49,576 um2); the ceiling leaves 5% for the widened CUBIC datapath,
# after which the outline is sized again at 53% from the new synthesis.
[[goal]]
figure = "die_area_um2"
max = 52000
