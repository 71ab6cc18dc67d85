# Gharial-CCE

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, built
on ASAP7 in two speed grades of one RTL, 800 MHz and 900 MHz, and in a derivative of the 800 MHz
part laid out in a tall outline for a second NIC.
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

Figures of the 800 MHz part from layout run 11, the layout of release 1.2 (RTL of commit 9aa0eb6,
hand-off views of commit 642e2e8), and of the 900 MHz grade from layout run 1 of the grade (the
same RTL, built from commit cde9353, views committed at its next commit, the functional SDC
views again at fc17df4), each with its whole
sign-off run; the power, clock-level, cell-mix and spare-cell figures come from the project's own
scripts (`make measure`, `make measure-900`) on the same layouts, which measure what the sign-off
command does not. Power figures rest on the abstract SRAM model and are estimates. The records
are in `runs/` (`runs/layout-11.rst`, `runs/signoff-run11.txt`, `runs/measure-run11.txt`,
`runs/eco-2.rst`; `runs/trial-900.rst`, `runs/layout-900-1.rst`, `runs/signoff-900-1.txt`,
`runs/measure-900-1.txt`). Where the grade's limit differs from the 800 MHz part's, both are given.
The tall derivative of release 1.5 (the 800 MHz part with the function of revision B, laid out
again in a 2:3 outline for a second NIC) has the 800 MHz part's limits; its figures are from
layout run 4 of the derivative, built from commit 3173c72, with its whole sign-off run and `make
measure-tall` (`runs/trial-tall.rst`, `runs/layout-tall.rst`, `runs/signoff-tall.txt`).

| target | limit: 800 MHz / 900 MHz (the derivative: the 800 MHz part's) | 800 MHz part, release 1.2 (layout run 11) | 900 MHz grade, release 1.3 (grade run 1) | tall derivative, release 1.5 (layout run 4 of the derivative) | |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns / 1.111 ns, 40 ps setup uncertainty | setup +24.5 ps | setup +18.2 ps | setup +20.1 ps | met |
| control clock (core clock / 2) | 2.5 ns / 2.222 ns, 75 ps uncertainty | included above | included above | included above | met |
| hold, SS, TT and FF, both modes | 10 ps uncertainty; the flow's margin (8 ps) held by every repair stage | +7.0 ps (FF); flow +8.15 ps | +7.2 ps (FF); flow +8.15 ps | +7.0 ps (FF); flow +8.18 ps | met |
| throughput | 800 / 900 events per us | 800 per us | 900.1 per us | 800 per us | met |
| ACK to update latency | at most 30 cycles | 29 cycles | 29 cycles | 29 cycles | met |
| second event on a connection | at most 26 cycles after the first | 22 cycles | 22 cycles | 22 cycles | met |
| placed standard-cell area, spares included | at most 13,400 / 14,000 um2 | 13,043 um2 (152 um2 of spares) | 13,071 um2 (152 um2 of spares) | 13,128 um2 (153.7 um2 of spares) | met |
| die area, outline and pin order | at most 47,000 um2, 3:2 at 53%; the grade in the same outline and pin order | 45,821 um2 (261.09 x 175.50 um); 53.60% at the first placement | 45,821 um2, the same LEF abstract byte for byte; 53.63% at the first placement | 46,015 um2 (175.878 x 261.630 um, 2:3 tall); 53.32% at the first placement; ACK south, update north, AXI west, clock, reset and scan east | met |
| full-load standard-cell power, TT | at most 12.9 mW / 14.6 mW | 12.35 mW (15.4 pJ an event) | 14.20 mW (15.8 pJ an event) | 12.855 mW (0.045 mW within 12.9) | met |
| full-load standard-cell power, SS | reported | 10.19 mW | 11.81 mW | 10.62 mW | |
| idle power, SS | at most 15% of full load | 1.14 mW, 11.2% | 1.46 mW, 12.4% | 1.21 mW, 11.4% | met |
| quarter-load power, SS | at most 40% of full load | 3.91 mW, 38.4% | 4.62 mW, 39.1% | 4.08 mW, 38.4% | met |
| idle power, TT 0.7 V 25 C | at most 15% of full load | 1.00 mW, 8.1% | 1.31 mW, 9.2% | 1.06 mW, 8.3% | met |
| quarter-load power, TT | at most 40% of full load | 4.47 mW, 36.2% | 5.24 mW, 36.9% | 4.66 mW, 36.3% | met |
| standard-cell leakage at SS, full load | reported / within about 0.75 mW (from the quarter ratio) | 0.395 mW | 0.499 mW | 0.410 mW | met |
| SLVT share | at most 25% of cells | 2.79% | 4.22% | 2.95% | met |
| clk insertion, skew | at most 350 ps, 80 ps | 240.7 to 289.6 ps at the flops, 234.0 to 248.9 at the SRAM pins; 55.6 ps | 252.8 to 302.0 ps at the flops, 248.6 to 274.4 at the SRAM pins; 53.4 ps | 272.1 to 325.0 ps at the flops, 273.1 to 284.0 at the SRAM pins; 52.9 ps; pin to root 89.5 ps | met |
| ctl_clk insertion, skew | at most 420 ps, 80 ps | 247.7 to 251.6 ps, 3.9 ps | 252.7 to 269.9 ps, 17.2 ps | 284.8 to 292.5 ps, 7.7 ps | met |
| flops behind clock gates | at least 90% | 99.21% without the spares, 98.56% with them counted as ungated | the same | 99.21% without the spares, 98.55% with them counted as ungated | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.70% (4.9 mV) | 0.72% (5.05 mV) | 0.73% (5.12 mV) | met |
| undecided compare points against the RTL | none | none: 16,652 of 16,652 registers proved | none: 16,652 of 16,652 registers proved | none (equiv and rtl against the revision-B RTL) | met |
| spare cells | about 1%, a group within the plan's distance of every logic cell | 110 groups of 12 cells, 1.18%; at most 14.85 um in the strip and gap (plan 16), 20.57 um in the pin channels (plan 22) | the same plan: 1.18%; at most 14.66 um and 20.33 um | 111 groups of 12 cells, 1.18%; at most 15.28 um in the strip and corridor (plan 16), 12.72 um in the SRAM channels (plan 22) | met |
| metal-only ECO | SIGNOFF PASS of each revision-B configuration, base layers kept, clock nets only those declared | revision B: `ECN_OFF` on 15 spares, SIGNOFF PASS (30 passed), 30 nets rerouted, clock net declared | revision B: `ECN_OFF` on 16 spares, SIGNOFF PASS (30 passed), 33 nets rerouted, clock net declared | revision B from synthesis: `ECN_OFF` a scan flop (chain 4) | met (both parts) |
| DRC windows checked by the deck | the union of the draw budget (default draw, seeds 1 to 4), by region | 259 of 486: strip 210 of 243, AXI gap 24 of 27, SRAM row 25 of 216; all pass; the ECO's 11 windows all checked | 257 of 486: strip 211, AXI gap 24, SRAM row 22; all pass | 266 of 486: strip 109 of 144, corridor 132 of 152, SRAM blocks 16 of 144, channels 9 of 46; all pass | met, SRAM row mostly unchecked |
| Liberty views | both modes, SS and FF, without drivers | functional and shift; 128 of 128 scan-port arcs | functional and shift (`views/gharial_cce_900*`); 128 of 128 scan-port arcs | functional and shift (`views/gharial_cce_tall*`) | met |
| scan shift mode | 10 ns, 16 chains | +7.23 ns, +7.0 ps; 16 chains shift correctly | +7.46 ns, +7.2 ps; 16 chains shift correctly | +7.40 ns, +7.0 ps; 16 chains shift correctly, `ECN_OFF` loaded and unloaded | met |
| scan ports, functional mode | half the period / 40% of the period for the neighbour | at least +24.5 ps (the worst end is elsewhere) | `scan_en` +21.5 ps to the clock-gate enables | at least +20.1 ps (half the period, as the 800 MHz part) | met |
| cells | about 50,000, ceiling 100,000 | 78,024 placed (1,320 spares), 68,592 synthesized | 77,997 placed (1,320 spares), 68,955 synthesized | 78,517 placed (1,332 spares), 68,359 synthesized | above the estimate |
| hold cells | reported | 849 | 798 | 1,020 | |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used | M2 to M7 used | M2 to M7 used | met |
| DRC, LVS, routing | no marker | 0 on every window drawn, clean, 0 | 0 on every window drawn, clean, 0 | 0 on every window drawn, clean, 0 | met |
| published pin order | equal to the LEF | 378 pins on their edges in order; LEF read back equal to the DEF | the same | 378 pins on their edges in order (own notes, `doc/integration_tall.rst`); LEF read back equal to the DEF | met |

The picture at the top is layout run 11 (800 MHz); `runs/layout-900.png` is layout run 1 of the
900 MHz grade in the same outline, and `runs/layout-tall.png` layout run 4 of the tall derivative.

**Status.** Release 1.5.1 (`doc/release.rst`) is the current release: release 1.5 with the
900 MHz grade's two functional SDC views (`views/gharial_cce_900_func.sdc`,
`views/gharial_cce_900_ecn_func.sdc`) written from the grade's own constraints at commit fc17df4:
`clk` at 1,111 ps, 444.4 ps on the scan ports and a reset bound of 1,111 ps, where release 1.5's
carried the 800 MHz part's figures. Every layout and every other view is release 1.5's, rebuilt
byte for byte. `make GRADE=900 signoff-part SIGNOFF_FLAGS=--release` at fc17df4 ended in SIGNOFF
PASS for `gharial_cce_900` (30 passed; setup +18.2 ps, hold +7.2 ps) and `gharial_cce_900-ecn`
(31 passed; +20.9 ps, +7.2 ps), with every own check passing (`runs/signoff-900-1.5.1.txt`);
`make check-sdc-views` (in CI) compares every committed SDC view with its part's constraints.
`.ci/run` passed on a fresh clone of fc17df4 with an empty HOME while that sign-off shared the
machine: 17 passed, 0 failed, 20.1 minutes.

**Release 1.5.** Release 1.5 is commit 3173c72, whose
figures come from layout run 4 of the derivative and its sign-off run, built from the same scripts.
It keeps the four layouts of release 1.4 unchanged and adds the tall derivative
`gharial_cce_tall`: the 800 MHz part with the function of revision B in a 2:3 outline (175.878 x
261.630 um) with ACK pins on the south edge, update pins on the north, AXI on the west and clock,
reset and scan on the east, for a second NIC's slot. Its sign-off run ends in SIGNOFF PASS (29
passed; setup +20.1 ps, hold +7.0 ps) and every target of the derivative is met, full load at TT
by the thinnest margin (12.855 mW against 12.9 mW) and `clk` insertion by 25 ps (325.0 ps). On a
fresh clone of 3173c72 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` (the
three parts side by side) rebuilt both released layouts byte for byte, built the derivative's
layout equal to layout run 4 (netlist af79797e…, SPEF 5d1aa1d8…, DEF 5922314f…) and both
revision-B layouts as in 1.4, and all five `signoff run --release` ended in SIGNOFF PASS (30, 30,
30, 31 and 31 passed, the record among them), with every own check passing, in 146 minutes
(`runs/signoff-release-1.5.txt`). `.ci/run` passed on a fresh clone of ba9a06b with an empty
HOME, alone on the machine: 15 passed, 0 failed, 20.0 minutes (23.0 minutes on 9470f7e while the
release run shared the machine). The three parts side by side: the 800 MHz part and the grade in the 3:2 outline with
their revision-B layouts (below), and the derivative in the tall outline.

**Release 1.4.** Release 1.4 is commit be85dc3, whose
figures come from the runs named below; later commits add the mutant test `make ecn-mutants`,
documents and records. It holds the two parts of release 1.3, revision A, unchanged (the RTL of
commit 9aa0eb6; layout run 11 of the 800 MHz part and grade run 1, rebuilt byte for byte:
netlists 109c29ec… and aafa7f9d…, SPEF ecce5a3e… and f90441a4…, DEF 1a94f1e4… and 259f984c…),
and revision B of each: the `ECN_OFF` bit (`CONTROL` bit 1), which turns the block's response to
ECN marks off, added to each released layout by a metal-only change on spare cells (table
below). On a fresh clone of be85dc3 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both released layouts byte for byte, built both revision-B
layouts, and all four `signoff run --release` ended in SIGNOFF PASS (`gharial_cce` and
`gharial_cce_900` 30 passed each, `gharial_cce-ecn` and `gharial_cce_900-ecn` 31 passed each, the
record among them), with every own check passing, in 150 minutes with the two parts side by side
(`runs/signoff-release-1.4.txt`); `.ci/run` passed on a fresh clone of 7fb9652 with an empty
HOME, alone on the machine: 10 passed, 0 failed, 20.1 minutes (25.1 minutes on dfee5da while the
release run shared the machine). Every target
of revision B is met on both parts; the limits are listed under Open below. The figures of
revision B come from the 800 MHz part's `--record` sign-off run on the layout built from commit
d3e5726 (`runs/ecn-800.rst`) and from the release run for the grade (`runs/ecn-900.rst`), with the
measurements of `make ecn-measure` on the same layouts.

**Release 1.3.** Release 1.3 is commit fb73ec3 (revision A of both parts). It holds
two parts of the RTL of commit 9aa0eb6. The 800 MHz part is release 1.2's layout run 11 and its
metal-only ECO run 2, unchanged: the release 1.3 scripts rebuild it byte for byte (netlist
109c29ec…, SPEF ecce5a3e…), and `signoff/gharial_cce.toml` and `signoff/gharial_cce_eco.toml`
judge it as in 1.2. The 900 MHz grade is layout run 1 of the grade, built from commit cde9353 with
its views committed at the next commit, and signed off by `signoff run signoff/gharial_cce_900.toml
-j 4 --record` with SIGNOFF PASS (29 passed, every goal met; frozen, antenna, levels, faults and
record not applicable). Every target of both parts in the table is met and nothing is pending. On
the grade's layout the project's own checks pass: pin order against the LEF, LEF read-back, cell
mix, spare cells, clock levels, worst paths, power ratios at SS and TT, hold cells by cause, the
four-state reset simulation of the netlist and the scan shift of all 16 chains, and the five
draws of the DRC budget passed on 257 of the 486 windows. On a fresh clone of fb73ec3 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` rebuilt both parts and the ECO byte for byte (netlists, SPEF and DEF of layout run 11, ECO run 2 and the grade's run 1), all three `signoff run --release` ended in SIGNOFF PASS (30 passed each, the record among them: 21 of 21 figures within 2%), and every own check passed again with the same power figures, in 121 minutes with the two parts side by side (`runs/signoff-release-1.3.txt`); `.ci/run` passed on a fresh clone of fb73ec3 with an empty HOME: 10 passed, 0 failed, 19.6 minutes. Later commits add only
documents and records. Release 1.2 is commit f675761, release 1.1 commit ae0fcef, release 1.0.1
commit 7b18a13 and release 1.0 commit 54c1b46; each stays buildable from its commit
(`doc/release.rst`, Making a release).

**Release 1.3 against 1.2.** The same RTL, function, ports, pin order, outline, modes, clocks and
spare plan, in a second speed grade (architecture plan, Release 1.3; design review, Release 1.3
plan). The trial at 1.111 ns (`runs/trial-900.rst`) showed that every failing end closes with
faster flavours on its own cone, so no pipeline stage needed the RTL; the grade's synthesis runs
at high effort so that its cells keep the 800 MHz part's area and the fixed outline's floorplan
check; the flow's threshold plan and repairs did the rest at their 1.2 settings. Each part has
its own design file (the one place of its period, which the bench, power, reset and gate scripts
read), functional constraints, sign-off configuration and views; the common sign-off part holds
no design file, goal, period or limit.

**Power.** Standard-cell power from the bench's activity on the routed netlist with its
parasitics over a window of 2,000 core cycles in the steady state (`make power`, `make
power-900`), at SS and at TT: 800 MHz part (layout run 11, 2,500 ns) full load 10.19 and
12.35 mW, quarter load 3.91 and 4.47 mW, idle 1.14 and 1.00 mW; 900 MHz grade (grade run 1,
2,222 ns) full load 11.81 and 14.20 mW, quarter load 4.62 and 5.24 mW, idle 1.46 and 1.31 mW.
Full load is one ACK every core cycle (800 or 900 events per us) on 128 connections in turn, a
third of them BBR and the rest CUBIC, the loss flag on every 48th event, no ECN marks, 2% of
events without an RTT sample, and the reset values of the constants (`CUBIC_C` 410, `CUBIC_BETA`
717) and gain table. Quarter load offers an event every fourth cycle with the loss flag on every
12th event. Idle has the clocks running, both resets released and no transfer. The SRAMs add
about 43 mW at full load at 800 MHz, from their abstract model: an estimate. The integration
notes give the details.

**RTL freeze.** The RTL is frozen at commit 9aa0eb6, and with it the outline: a die of 261.09 x
175.50 um around a core of 256.77 x 171.18 um (3:2), held by `core_size` in `flow/settings.tcl`
(53.60% at the first global placement of layout run 11, 53.63% in the grade's). One RTL serves
both grades. A change to the RTL needs a reason from a
report, a review or a failing test; the 1.2 change came from the note of the sign-off `rtl` check.

**Hand-off.** `make handoff` builds the GDS, LEF abstract, netlist, SPEF, Liberty views of
the functional and the shift mode at SS and at FF, the SDC of each mode and a pin list from the
routed layout, and `make handoff-commit` copies the small views into `views/`, which every
sign-off run compares with the views it has just built. `doc/integration.rst` tells chip
integration how to clock, reset, power and time the block, and `doc/release.rst` holds the
release notes, whose tables are written from the build by `make release-views`, `make
release-figures` and `make scan-arcs`. The grade's views come from `make handoff-900` and are
committed as `views/gharial_cce_900*` by `make handoff-commit-900`.

## Revision B (release 1.4)

Each part's revision-B layout is its release 1.3 layout with the change of `eco/ecn_800.change`
or `eco/ecn_900.change` routed in metal and vias alone (`make ecn-eco`, `make ecn-eco-900`),
signed off by `signoff/gharial_cce_ecn.toml` and `signoff/gharial_cce_900_ecn.toml` against the
part's locked limits, with `[frozen]` on the released DEF. The picture `runs/ecn-800.png` (and
`runs/ecn-900.png` for the grade) shows the rerouted nets and used spares in yellow: the register and read-back in the AXI gap between the
SRAM columns, and the wire of !`ECN_OFF` down the gap and along the logic strip to the ACK port
register at the west edge. Records: `runs/ecn-800.rst`, `runs/ecn-900.rst`.

| figure | target | 800 MHz, release 1.3 | 800 MHz, revision B | 900 MHz, release 1.3 | 900 MHz, revision B | |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (layout run 11) | PASS, 30 passed | PASS (grade run 1) | PASS, 30 passed | met |
| setup at SS / hold at FF, both modes | at least 0 | +24.5 / +7.0 ps | +24.5 / +7.0 ps | +18.2 / +7.2 ps | +20.9 / +7.2 ps | met |
| touched registers and leaf sinks, worst setup / hold | at least 0 | +93.7 / +20.6 ps | +95.0 / +23.2 ps | +153.7 / +18.3 ps | +151.7 / +19.1 ps | met |
| `[frozen]`: base layers, pins, pin order, outline | kept, 0 cells changed | | kept; every cell in place (the command counts 5 open tie cells as removed) | | kept; every cell in place (the command counts 6 open tie cells as removed) | met, see Open |
| rerouted nets | the change file's; clock nets only the declared | | 30 (15 new), 6 removed; `u_csr._0042_` declared | | 33 (16 new), 7 removed; `u_csr._0042_` declared | met |
| spares used | from the change file | 0 of 1,320 | 15 in 6 groups | 0 of 1,320 | 16 in 7 groups | |
| `clk` insertion, skew | at most 350 ps, 80 ps | 234.0–289.6 ps, 55.6 ps | 234.0–289.6 ps, 55.6 ps (16,556 sinks) | 248.6–302.0 ps, 53.4 ps | 248.6–302.0 ps, 53.4 ps (16,556 sinks) | met |
| undecided compare points | none | none | none | none | none | met |
| full load at TT | at most 12.9 / 14.6 mW | 12.344 mW | 12.345 mW | 14.203 mW | 14.204 mW | met |
| idle, quarter ratios at SS | at most 0.15, 0.40 | 0.112, 0.384 | 0.112, 0.384 | 0.124, 0.391 | 0.124, 0.391 | met |
| idle, quarter ratios at TT | at most 0.15, 0.40 | 0.081, 0.362 | 0.081, 0.362 | 0.092, 0.369 | 0.092, 0.369 | met |
| LEF abstract | equal to the part's 1.3 LEF | | equal byte for byte | | equal byte for byte | met |
| DRC of the changed wires | every window holding one checked, 0 markers | | all 30 windows checked by 8 draws, 0 markers (293 of 486 windows drawn) | | all 33 windows checked by 9 draws, 0 markers (296 of 486 windows drawn) | met |
| tests | every locked run and `+test=ecn_off` on the patched RTL and netlist | | bench and gate simulation pass; 4 of 4 named mutants caught | | bench and gate simulation pass | met |

## Build and test

Tools, each on `PATH` (`tools/check_installed.sh` lists them): make, python3, tclsh, verilator, poppy,
gatesyn (synthesis), laypnr (place and route), eqcheck (equivalence), openroad, klayout, and the
machine's `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the
installed flow is used.

- `make ci` is the test command (continuous integration, `.ci/run`): the sign-off command's lock,
  design, bench, coverage and mutant checks; the model against the hand-checked vectors; the
  four-state reset simulation; the clock-gate check; the assertion check (each RTL assertion
  that the release relies on fires on a deliberately broken copy); the flow to global placement with its
  equivalence; the floorplan check; the sign-off command's early checks; the power window
  check; the 900 MHz grade's lock, design and bench checks and its floorplan check; the lock,
  design and bench checks of both revision-B configurations on the patched copies; and, beside
  these on at most 4 cores, the tall derivative's synthesis, first placement with its equivalence,
  floorplan check with its failing cases, early checks and the independence of the two revision-B
  source copies; and every part's committed SDC views against the constraints of their modes
  (`make check-sdc-views`), with that check's own failing cases (`make sdc-view-checks`). The
  derivative and the 800 MHz part's revision B run the same bench on copies of the same sources,
  so once `scripts/same_bench.py` shows them equal the bench runs once. The last line counts the
  steps that passed and failed.
- `make final` builds the 800 MHz part's layout from synthesis; `make handoff` the hand-off
  views. Every target has a grade form: `make final-900`, `make handoff-900`, `make
  measure-900` (or `make GRADE=900 TARGET`), in `build/flow_900`, and a form of the tall
  derivative: `make final-tall`, `make handoff-tall`, `make measure-tall` (or `make GRADE=tall
  TARGET`), in `build/flow_tall`, from the revision-B copy that `make tall-src` makes.
- `make signoff` builds the three parts and runs their whole sign-off side by side, the two
  released parts each with its revision-B layout, all with the project's own measurements
  (`SIGNOFF_FLAGS=--release` for the release bars); `make signoff-900` the grade alone, `make
  signoff-tall` the derivative alone.
- `make endpoint-report-900 STAGE=6_cts` gives the slack of every endpoint of a saved stage by
  unit and pipeline stage, a threshold-flavour what-if with its leakage, and every port path
  against its budget.
- `make power` measures the power ratios at SS and TT on the routed layout, and `make
  power-stage STAGE=6_cts` on a saved stage before routing, with estimated wires.
- `make ecn-src` applies the revision-B patches of `eco/` to copies of `rtl/` and `tb/` in
  `build/ecn`; `make ecn-eco` routes the change file `eco/ecn_800.change` on the released layout
  into `build/eco_ecn`, and `make ecn-signoff` builds its views and signs it off with
  `signoff/gharial_cce_ecn.toml`, with the ECO net check, the LEF comparison, the own
  measurements and the endpoint table (`make ecn-endpoints`); the grade's are `make ecn-eco-900`
  and `make ecn-signoff-900`, and `make signoff` runs both. `make ecn-mutants` plants the four
  mutants of the revision-B logic, and `make ecn-image` draws the change.
- `make drc-draws` runs the draw budget of the DRC check (the default draw and seeds 1 to 4) and
  writes the coverage table by region; `make drc-eco-preview` and `make drc-eco` find and check
  the draws that cover the windows of an ECO's wires.

**Open.** Nothing is in the pending list; these limits stand against the signed-off parts and are
recorded in `doc/design_review.rst` and `doc/release.rst`:

- `ECN_OFF` is held in a spare flop that is in no scan chain, so scan can neither load nor unload
  it; its faults, and those of the gates that only it observes, are not covered by scan.
- The sign-off command's `frozen` check passes on both revision-B layouts, but its figure
  `cells_removed` reads 5 on the 800 MHz part and 6 on the grade: the tie-high cells whose only loads the change
  took keep their places with their outputs open, and the command counts a cell with no
  connected pin as removed. Every cell of the base is in the revision-B DEF, GDS and netlist at
  its place.
- The random mutant draw of the sign-off command took no mutant in the revision-B logic; `make
  ecn-mutants` plants four there, outside the command, and the new run catches each.
- Tall derivative: full load at TT is 12.855 mW against 12.9 mW (0.045 mW of margin, against 0.55
  mW on the 800 MHz part), because each lane's two banks open about 100 um apart and the
  registers behind a gate spread along the corridor; `clk` insertion is 325.0 ps against 350 ps,
  and the tree builder's result moved by 35 ps with the spare grid alone (`runs/layout-tall.rst`).
  A later layout change of the derivative is to be judged on its clock report and power table
  before sign-off.
- Tall derivative: hold at FF is +7.0 ps at sign-off, as on the 800 MHz part; the five DRC draws
  took 266 of its 486 windows, and its SRAM blocks are mostly unchecked (128 of 144 windows drawn
  by none; `doc/release_tall_drc_coverage.rst`).

- The cell count, 78,024 (800 MHz) and 77,997 (900 MHz) placed with 1,320 spares, is above the
  estimate of 50,000 (specification, Budgets), within the ceiling of 100,000.
- DRC: the deck ran on 259 (800 MHz) and 257 (900 MHz) of the die's 486 windows over the five
  draws of the budget; the SRAM row, whose windows hold little signal wiring, is mostly unchecked
  (191 and 194 of its 216 windows drawn by none).
- Hold slack at FF is +7.0 ps (800 MHz) and +7.2 ps (900 MHz) at sign-off, under the flow's
  margin of 8 ps, to which every repair stage holds on the flow's own extraction.
- The quarter-load ratio at SS is 0.384 (800 MHz) and 0.391 (900 MHz) against 0.40.
- The locked bench runs at a time precision of 1 ps, so at 900 MHz its clock is 1.112 ns; the
  sign-off run's bench and whole-block power use that clock, and `make power-900` runs at 100 fs.
- 15 and 16 of each part's 1,320 spares are used by revision B, most of them in the groups
  beside the control registers and the ACK port register.
- The power and IR figures rest on the abstract SRAM model and are estimates, and the activity
  leaves glitches out.
- One control mutant (the cube root's step counter) survives the sign-off mutant check, which
  proves it equivalent at the ports; the own test `make gate-check` catches it.
