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

Figures from layout run 11, the layout of release 1.2 (RTL of commit 9aa0eb6, hand-off views of
commit 642e2e8), and the whole sign-off run on that layout; the power, clock-level, cell-mix and
spare-cell figures come from the project's own scripts (`make measure`) on the same layout, which
measure what the sign-off command does not. Power figures rest on the abstract SRAM model and are
estimates. The record of each run is in `runs/` (`runs/layout-11.rst`, `runs/signoff-run11.txt`,
`runs/measure-run11.txt`, `runs/eco-2.rst`); release 1.1's figures are from layout run 9.

| target | limit | release 1.1 (layout run 9) | release 1.2 (layout run 11) | |
|---|---|---|---|---|
| placed standard-cell area, spares included | at most 13,400 um2 | 12,772 um2 | 13,043 um2 (152 um2 of spares) | met |
| die area | at most 47,000 um2, 3:2 at 53% | 45,821 um2 (261.09 x 175.50 um) | 45,821 um2, the same outline; 53.6% at the first placement | met |
| full-load standard-cell power, TT | at most 12.9 mW | 12.45 mW | 12.35 mW | met |
| full-load standard-cell power, SS | reported | 10.21 mW | 10.19 mW | |
| idle power, SS 0.63 V 100 C | at most 15% of full load | 1.14 mW, 11.2% | 1.14 mW, 11.2% | met |
| quarter-load power, SS 0.63 V 100 C | at most 40% of full load | 3.91 mW, 38.3% | 3.91 mW, 38.4% | met |
| idle power, TT 0.7 V 25 C | at most 15% of full load | 1.04 mW, 8.4% | 1.00 mW, 8.1% | met |
| quarter-load power, TT 0.7 V 25 C | at most 40% of full load | 4.53 mW, 36.4% | 4.47 mW, 36.2% | met |
| spare cells | about 1% of standard-cell area, a group within the plan's distance of every logic cell | none | 110 groups of 12 cells, 1.18%; at most 14.85 um from a group in the strip and gap (plan 16), 20.57 um in the pin channels (plan 22) | met |
| metal-only ECO | SIGNOFF PASS under `signoff/gharial_cce_eco.toml`, base layers kept, no clock net rerouted | none | `make eco-metal`: one register's input cone (3 gates) rebuilt on spares; SIGNOFF PASS (29 passed), frozen: 0 cells added, removed, resized or moved, 8 nets rerouted, the change's own, no clock net; setup and hold as the base | met |
| DRC windows checked by the deck | the union of a draw budget fixed beforehand, by region; every window of the ECO's wires | 98 of 486 | budget of 5 draws (default, seeds 1 to 4): 259 of 486 windows, 210 of 243 in the logic strip, 24 of 27 in the AXI gap, 25 of 216 in the SRAM row; all pass. ECO: 11 windows of its wires, all checked by the full draws of seeds 1, 2, 3 and 5, all passing (`runs/drc-eco-2.rst`, run after the release commit) | met, SRAM row mostly unchecked |
| undecided compare points against the RTL | none | 1,182 of 51,208 | none: 16,652 of 16,652 registers proved | met |
| hold at FF, sign-off | the flow's margin (8 ps) held by every repair stage | +3.8 ps, final stage repairing only below 0 | +7.0 ps beside the margin of 8 ps, to which every stage repairs, in both modes (flow: +8.15 ps) | met |
| Liberty views | both modes, SS and FF | functional mode | functional and shift mode at SS and FF; 128 of 128 scan-port arcs | met |
| cells | about 50,000, ceiling 100,000 | 75,060 placed, 67,357 synthesized (16,652 flops) | 78,024 placed (1,320 spares), 68,592 synthesized (16,652 flops) | above the estimate |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 40 ps uncertainty | setup +24.9 ps | setup +24.5 ps | met |
| control clock (core clock / 2) | 2.5 ns, 75 ps uncertainty | included above | included above | met |
| hold, SS, TT and FF | 10 ps uncertainty | +3.8 ps (FF) | +7.0 ps (FF) | met |
| scan shift mode | 10 ns, 16 chains | +7.29 ns, +3.8 ps | +7.23 ns, +7.0 ps; 16 chains of 1,040 or 1,041 flops shift correctly | met |
| ACK to update latency | at most 30 cycles | 29 cycles | 29 cycles | met |
| second event on a connection | at most 26 cycles after the first | 22 cycles | 22 cycles | met |
| throughput | 800 million events per second | 800 per us | 800 per us | met |
| clk insertion, skew | at most 350 ps, 80 ps | 247.5 to 291.1 ps at the flops, 225.1 to 250.5 at the SRAM pins; skew 66.1 ps | 240.7 to 289.6 ps at the flops, 234.0 to 248.9 at the SRAM pins; skew 55.6 ps | met |
| ctl_clk insertion, skew | at most 420 ps, 80 ps | 249.9 to 268.8 ps, 18.9 ps | 247.7 to 251.6 ps, 3.9 ps | met |
| SLVT share | at most 25% of cells | 2.32% | 2.79% | met |
| flops behind clock gates | at least 90% | 99.21% | 99.21% without the spares, 98.56% with them counted as ungated | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.67% (4.7 mV) | 0.70% (4.9 mV) | met |
| hold cells | reported | 770 | 849 | |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used | M2 to M7 used | met |
| DRC, LVS, routing | no marker | 0, clean, 0 | 0 on every window drawn, clean, 0 | met |
| published pin order | equal to the LEF | 378 pins on their edges in order | 378 pins on their edges in order; LEF read back equal to the DEF | met |

**Status.** Release 1.2 (`doc/release.rst`) is the current release: commit f675761. Its figures above come from
layout run 11, built from commit ac1aac5 with its hand-off views committed at 642e2e8 and signed
off by `signoff run signoff/gharial_cce.toml -j 4 --record` with SIGNOFF PASS (29 checks passed,
both area goals among them; frozen, antenna, levels, faults and record not applicable); every
target in the table is met and nothing is pending. The sign-off `rtl` check proves all 16,652
registers against the RTL. On the same layout the project's own checks pass: pin order against
the LEF, LEF read-back, cell mix, spare cells, clock levels, worst paths, power ratios at SS and
TT, hold cells by cause, the four-state reset simulation of the netlist and the scan shift of all
16 chains. The metal-only ECO of `flow/eco_change.txt` on this layout is signed off by `signoff run
signoff/gharial_cce_eco.toml -j 4 --record` with SIGNOFF PASS (29 passed; `runs/eco-2.rst`), and
the five draws of the DRC budget on the base passed on 259 of the 486 windows. On a fresh clone
of f675761 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` rebuilt layout run 11
and ECO run 2 from synthesis byte for byte (netlist, SPEF and DEF), both `signoff run --release`
ended in SIGNOFF PASS (30 passed each, the record among them, 21 of 21 figures within 2%), and
every own check passed again, in 107 minutes (`runs/signoff-release-1.2.txt`); `.ci/run` passed on
a fresh clone of f675761 with an empty HOME: 8 passed, 0 failed, 17.4 minutes. Later commits add
only records: the full DRC draws of the ECO's windows (`runs/drc-eco-2.rst`) and these lines. Release 1.1 is commit ae0fcef, release 1.0.1 commit
7b18a13 and release 1.0 commit 54c1b46; each stays buildable from its commit
(`doc/release.rst`).

**Release 1.2 against 1.1.** Same function, ports, pin order, modes, clocks and outline
(design review, Release 1.2 plan). The multipliers, the cube root's trial margins and the CUBIC
scale are written in the carry-save form that synthesis builds, so the sign-off equivalence check
proves every register against the RTL (1,182 of 51,208 points were undecided in 1.1), for 1.2% more
synthesized area. 110 spare-cell groups stand on a grid over the logic strip, the AXI gap and the
SRAM pin channels, and `make eco-metal` makes a metal-only change on them, signed off by its own
configuration. The final stage repairs hold to the flow's margin of 8 ps in both modes (in 1.1
only below 0). The shift mode has timing models at SS and FF. The DRC check is drawn again to a
fixed budget beyond its default sample.

**Power.** Standard-cell power of layout run 11 from the bench's activity on the routed netlist
with its parasitics over a window of 2,500 ns (2,000 core cycles) in the steady state (`make
power`), at SS and at TT: full load 10.19 and 12.35 mW, quarter load 3.91 and 4.47 mW, idle
1.14 and 1.00 mW. Full load is 800 events per us, one ACK every core cycle on 128 connections
in turn, a third of them BBR and the rest CUBIC, the loss flag on every 48th event (16.7 losses
per us), no ECN marks, 2% of events without an RTT sample, and the reset values of the constants
(`CUBIC_C` 410, `CUBIC_BETA` 717) and gain table. Quarter load is 200 events per us with the
loss flag on every 12th event, so the same loss rate per microsecond. Idle has the clocks
running, both resets released and no transfer. The SRAMs add about 43 mW at full load, from
their abstract model: an estimate. The integration notes give the details.

**RTL freeze.** The RTL is frozen at commit 9aa0eb6, and with it the outline: a die of 261.09 x
175.50 um around a core of 256.77 x 171.18 um (3:2), held by `core_size` in `flow/settings.tcl`
(53.6% at the first global placement of layout run 11). A change to the RTL needs a reason from a
report, a review or a failing test; the 1.2 change came from the note of the sign-off `rtl` check.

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
- `make eco-metal` makes the metal-only change of `flow/eco_change.txt` on the signed-off layout
  into `build/eco`, and `make eco-signoff` signs it off with `signoff/gharial_cce_eco.toml`
  (`make signoff` runs both).
- `make drc-draws` runs the draw budget of the DRC check (the default draw and seeds 1 to 4) and
  writes the coverage table by region; `make drc-eco-preview` and `make drc-eco` find and check
  the draws that cover the windows of an ECO's wires.

**Open.** These stand against the signed-off design and are recorded in
`doc/design_review.rst` and `doc/release.rst`:

- The cell count, 78,024 placed with 1,320 spares, is above the estimate of 50,000
  (specification, Budgets), within the ceiling of 100,000.
- DRC: the deck ran on 259 of the die's 486 windows over the five draws of the budget; 227 were
  drawn by none, 191 of them in the SRAM row, whose windows hold little signal wiring and are
  rarely drawn.
- Hold slack at FF is +7.0 ps at sign-off, 1 ps under the flow's margin of 8 ps, to which every
  repair stage holds on the flow's own extraction.
- The quarter-load ratio at SS is 0.384 against 0.40.
- A fix that clocks a spare flop has not been shown: `make eco-nets` fails on any clock net among
  the rerouted nets, so such a fix must name the clock net it joins.
- The power and IR figures rest on the abstract SRAM model and are estimates, and the activity
  leaves glitches out.
- One control mutant (the cube root's step counter) survives the sign-off mutant check, which
  proves it equivalent at the ports; the own test `make gate-check` catches it.
