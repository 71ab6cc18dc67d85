# Gharial-CCE

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, built
on ASAP7 at 800 MHz.
It takes one ACK event per core cycle from the transport engine, keeps CUBIC or BBR state for
1,024 connections in eight 256x128 SRAMs, and sends each connection's new congestion window and
pacing rate to the packet scheduler.
Two update lanes issue on alternate cycles through a 24-cycle arithmetic pipeline (cube, scale,
radix-4 SRT divide for CUBIC; delivery rate, windowed max filter and gain multiplies for BBR),
with forwarding for events on a connection that is still in flight.
A 32-bit AXI4-Lite port on a half-rate control clock sets the algorithm of each connection,
the constants and the gain table.

![Layout](runs/layout.png)

## Targets and results

Figures from layout run 9, the layout of release 1.1 (RTL of commit 447b075, hand-off views of
commit 7bd2335), and the whole sign-off run on commit 7bd2335; the power, clock-level and
cell-mix figures come from the project's own scripts (`make measure`) on the same layout, which
measure what the sign-off command does not. Power figures rest on the abstract SRAM model and are
estimates. The record of each run is in `runs/` (`runs/layout-9.rst`, `runs/signoff-run9.txt`,
`runs/measure-run9.txt`).

| target | limit | release 1.0.1 (layout run 7) | release 1.1 (layout run 9) | |
|---|---|---|---|---|
| placed standard-cell area | at most 13,400 um2 (1.1) | 15,818 um2 | 12,772 um2 | met |
| die area | at most 47,000 um2 (1.1), 3:2 at 53% | 51,214 um2 (276.10 x 185.49 um) | 45,821 um2 (261.09 x 175.50 um), core at 53.0% | met |
| full-load standard-cell power, TT | at most 12.9 mW (1.1) | 13.92 mW | 12.45 mW | met |
| full-load standard-cell power, SS | reported | 11.41 mW | 10.21 mW | |
| idle power, SS 0.63 V 100 C | at most 15% of full load | 1.20 mW, 10.5% | 1.14 mW, 11.2% | met |
| quarter-load power, SS 0.63 V 100 C | at most 40% of full load | 4.29 mW, 37.6% | 3.91 mW, 38.3% | met |
| idle power, TT 0.7 V 25 C | at most 15% of full load | 1.07 mW, 7.7% | 1.04 mW, 8.4% | met |
| quarter-load power, TT 0.7 V 25 C | at most 40% of full load | 4.96 mW, 35.6% | 4.53 mW, 36.4% | met |
| cells | about 50,000, ceiling 100,000 | 89,359 placed, 78,207 synthesized | 75,060 placed, 67,357 synthesized (16,652 flops) | above the estimate |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 40 ps uncertainty | setup +24.4 ps | setup +24.9 ps | met |
| control clock (core clock / 2) | 2.5 ns, 75 ps uncertainty | included above | included above | met |
| hold, SS, TT and FF | 10 ps uncertainty | +6.7 ps (FF) | +3.8 ps (FF) | met |
| scan shift mode | 10 ns, 16 chains | +7.35 ns, +6.7 ps | +7.29 ns, +3.8 ps; 16 chains of 1,040 or 1,041 flops shift correctly | met |
| ACK to update latency | at most 30 cycles | 29 cycles | 29 cycles | met |
| second event on a connection | at most 26 cycles after the first | 22 cycles | 22 cycles | met |
| throughput | 800 million events per second | 800 per us | 800 per us | met |
| clk insertion, skew | at most 350 ps, 80 ps | 282.8 to 336.7 ps, 60.3 ps | 247.5 to 291.1 ps at the flops, 225.1 to 250.5 at the SRAM pins; skew 66.1 ps with them | met |
| ctl_clk insertion, skew | at most 420 ps, 80 ps | 289.1 to 296.6 ps, 7.5 ps | 249.9 to 268.8 ps, 18.9 ps | met |
| SLVT share | at most 25% of cells | 1.72% | 2.32% | met |
| flops behind clock gates | at least 90% | 99.45% | 99.21% | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.66% | 0.67% (4.7 mV) | met |
| hold cells | reported | 1,983 | 770 | |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used | M2 to M7 used | met |
| DRC, LVS, routing | no marker | 0, clean, 0 | 0, clean, 0 | met |
| published pin order | equal to the LEF | equal | 378 pins on their edges in order; LEF read back equal to the DEF | met |

**Status.** Release 1.1 (`doc/release.rst`) is the current release. Its figures above come from
layout run 9, signed off by `signoff run signoff/gharial_cce.toml -j 4 --record` on commit
7bd2335 with SIGNOFF PASS (29 checks passed, the goals of release 1.1 among them; frozen,
antenna, levels, faults and record not applicable); every target in the table is met and
nothing is pending. On the same layout the project's own checks pass: pin order against the LEF,
LEF read-back, cell mix, clock levels, worst paths, power ratios at SS and TT, hold cells by
cause, the four-state reset simulation of the netlist and the scan shift of all 16 chains.
Release 1.1 is commit ae0fcef. On a fresh clone of it with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the layout from synthesis (the same netlist and SPEF byte for
byte), `signoff run --release` ended in SIGNOFF PASS (30 passed, the record among them: 21 of 21
figures within 2%), and every own check passed again (`runs/signoff-release-1.1.txt`); `.ci/run`
passed on a fresh clone of ae0fcef with an empty HOME: 8 passed, 0 failed, 16.2 minutes. Later
commits add only these records. Release 1.0.1 is commit 7b18a13 and release 1.0 is commit 54c1b46;
each stays buildable from its commit (`doc/release.rst`).

**Release 1.1 against 1.0.1.** The RTL was reopened to recover area and power (design review,
Release 1.1 plan). Each lane carried an event's fields in three register banks side by side
(its slot buffer, the CUBIC slot file and the BBR carried banks); they are now one slot buffer
of 10 entries of 200 bits whose payload the algorithm bit selects, and the constants are read
from the event's bank where a stage uses them. Issue to commit stays 24 cycles, the divider keeps
a register at every stage, and no path has a multicycle exception. A lane has 6,183 flops
instead of 9,759, and the block 16,652 instead of 23,804. The outline was sized again from the
new synthesis at 53%, and the tree's skew aim went from 40 to 60 ps, which takes the buffers
above the clock gates from 126 to 56 (`runs/layout-8.rst`). Cutting full-load power raises the
ratios, which stay met.

**Power.** Standard-cell power of layout run 9 from the bench's activity on the routed netlist
with its parasitics over a window of 2,500 ns (2,000 core cycles) in the steady state (`make
power`), at SS and at TT: full load 10.21 and 12.45 mW, quarter load 3.91 and 4.53 mW, idle
1.14 and 1.04 mW. Full load is 800 events per us, one ACK every core cycle on 128 connections
in turn, a third of them BBR and the rest CUBIC, the loss flag on every 48th event (16.7 losses
per us), no ECN marks, 2% of events without an RTT sample, and the reset values of the constants
(`CUBIC_C` 410, `CUBIC_BETA` 717) and gain table. Quarter load is 200 events per us with the
loss flag on every 12th event, so the same loss rate per microsecond. Idle has the clocks
running, both resets released and no transfer. The SRAMs add about 43 mW at full load, from
their abstract model: an estimate. The integration notes give the details.

**RTL freeze.** The RTL is frozen at commit 447b075, and with it the outline: a die of 261.09 x
175.50 um around a core of 256.77 x 171.18 um (3:2, 53.0% at the floorplan), held by `core_size`
in `flow/settings.tcl`. A change to the RTL needs a reason from a report, a review or a failing
test.

**Hand-off.** `make handoff` builds the GDS, LEF abstract, netlist, SPEF, Liberty views of
the functional and the shift mode at SS and at FF, the SDC of each mode and a pin list from the
routed layout, and `make handoff-commit` copies the small views into `views/`, which every
sign-off run compares with the views it has just built. `doc/integration.rst` tells chip
integration how to clock, reset, power and time the block, and `doc/release.rst` holds the
release notes, whose tables are written from the build by `make release-views`, `make
release-figures` and `make scan-arcs`.

## Build and test

Tools, each on `PATH` (`tools/check_installed.sh` lists them): make, python3, verilator, poppy,
gatesyn (synthesis), laypnr (place and route), eqcheck (equivalence), openroad, klayout, and the
machine's `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the
installed flow is used.

- `make ci` is the test command (continuous integration, `.ci/run`): the sign-off command's lock,
  design, bench, coverage and mutant checks; the model against the hand-checked vectors; the
  four-state reset simulation; the clock-gate check; the assertion check (each RTL assertion
  that the release relies on fires on a deliberately broken copy); the flow to global placement with its
  equivalence; the floorplan check; and the sign-off command's early checks. The last line
  counts the steps that passed and failed.
- `make final` builds the layout from synthesis; `make handoff` the hand-off views.
- `make signoff` builds everything and runs the whole sign-off and the project's own
  measurements (`SIGNOFF_FLAGS=--release` for the release bars).
- `make power` measures the power ratios at SS and TT on the routed layout, and `make
  power-stage STAGE=6_cts` on a saved stage before routing, with estimated wires.

**Open.** These stand against the signed-off design and are recorded in
`doc/design_review.rst` and `doc/release.rst`:

- The cell count, 75,060 placed, is above the estimate of 50,000 (specification, Budgets),
  within the ceiling of 100,000.
- Hold slack at FF is +3.8 ps at sign-off (+6.7 ps in release 1.0.1), on a link of lane 1's
  divider with no cell between the flops.
- The quarter-load ratio at SS is 0.383 against 0.40 (0.376 in release 1.0.1): recovering
  full-load power raised it.
- The sign-off DRC ran on 98 of the die's 486 windows. The power and IR figures rest on the
  abstract SRAM model and are estimates, and the activity leaves glitches out.
- The sign-off equivalence of the netlist with the RTL rests, for 1,182 of 51,208 compare
  points (982 registers of the lanes' multipliers, 164 of the cube root), on random runs of
  20,000 cycles rather than a proof.
- One control mutant (the cube root's step counter) survives the sign-off mutant check, which
  proves it equivalent at the ports; the own test `make gate-check` catches it.
