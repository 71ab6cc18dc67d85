# Gharial-CCE, derivative in a tall outline: the statement of work's targets at 800 MHz, with the
# outline and edges of the second NIC's slot (targets at SS 0.63 V 100 C with 5% OCV; hold also at FF).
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

# Outline: a 2:3 die, tall north-south, at 53% starting utilization; the same area as the
# 800 MHz part (45,821 um2), with the same ceiling as that part's goal.
[[goal]]
figure = "die_area_um2"
max = 47000
