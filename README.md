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

Figures from layout run 7 (the layout of release 1.0.1: the RTL, outline and pins of release
1.0, with a threshold plan by slack and new clock gates; hand-off views of commit 2ce6eec) and
the whole sign-off run on that commit; the power, clock-level and cell-mix figures come from the
project's own scripts (`make measure`) on the same layout, which measure what the sign-off
command does not. Power figures rest on the abstract SRAM model and are estimates. The record of
each run is in `runs/` (`runs/layout-7.rst`, `runs/signoff-run7.txt`, `runs/measure-run7.txt`).

| target | limit | measured (layout run 7) | |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 40 ps uncertainty | setup slack +24.4 ps | met |
| control clock (core clock / 2) | 2.5 ns, 75 ps uncertainty | included above | met |
| hold, SS, TT and FF | 10 ps uncertainty | hold slack +6.7 ps (FF) | met |
| scan shift mode | 10 ns, 16 chains | setup +7.35 ns, hold +6.7 ps; 16 chains of 1,487 or 1,488 flops shift correctly | met |
| ACK to update latency | at most 30 cycles | 29 cycles | met |
| second event on a connection | at most 26 cycles after the first | 22 cycles | met |
| throughput | 800 million events per second | 800 per us | met |
| clk insertion, skew | at most 350 ps, 80 ps | 282.8 to 336.7 ps at the flops, 276.4 to 297.6 at the SRAM pins; skew 60.3 ps with them | met |
| ctl_clk insertion, skew | at most 420 ps, 80 ps | 289.1 to 296.6 ps, 7.5 ps | met |
| SLVT share | at most 25% of cells | 1.72% | met |
| flops behind clock gates | at least 90% | 99.45% | met |
| idle power, SS 0.63 V 100 C | at most 15% of full load | 1.20 of 11.41 mW, 10.5% (release 1.0: 15.8%) | met |
| quarter-load power, SS 0.63 V 100 C | at most 40% of full load | 4.29 of 11.41 mW, 37.6% (release 1.0: 41.2%) | met |
| idle power, TT 0.7 V 25 C | at most 15% of full load | 1.07 of 13.92 mW, 7.7% | met |
| quarter-load power, TT 0.7 V 25 C | at most 40% of full load | 4.96 of 13.92 mW, 35.6% | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.66% (4.6 mV) | met |
| outline | 3:2, wide east-west, 53% start; die at most 52,000 um2 | die 276.10 x 185.49 um (51,214 um2), core at 52.9% | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used | met |
| cells | about 50,000, ceiling 100,000 | 89,359 placed, 78,207 synthesized | above the estimate |
| DRC, LVS, routing | no marker | 0, clean, 0 | met |
| published pin order | equal to the LEF | 378 pins on their edges in order; LEF read back equal to the DEF | met |

**Status.** Release 1.0.1 is commit 7b18a13 (`doc/release.rst`), and the figures above come
from layout run 7, signed off by `signoff run signoff/gharial_cce.toml -j 4 --record` on commit
2ce6eec with SIGNOFF PASS (29 checks passed; frozen, antenna, levels, faults and record not
applicable); every target in the table is met. On the same layout the project's own checks
pass: pin order against the LEF, LEF read-back, cell mix, clock levels, worst paths, power ratios
at SS and TT, the four-state reset simulation of the netlist and the scan shift of all 16
chains. On a fresh clone of 7b18a13 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the layout from synthesis (the same netlist and SPEF byte for
byte), `signoff run --release` ended in SIGNOFF PASS (30 passed, the record among them: all 21
recorded figures within 2%), and every own check passed again with the same power figures
(`runs/signoff-release-1.0.1.txt`). `.ci/run` passed on a fresh clone of 7b18a13 with an empty
HOME: 7 passed, 0 failed, 10.7 minutes. Both were repeated on a second machine on fresh clones
of 02adadf: the same netlist and SPEF, SIGNOFF PASS with 30 passed and the same own figures
(`runs/signoff-release-1.0.1-02adadf.txt`), and `.ci/run` with 7 passed, 0 failed in about 9
minutes. Later commits change only documents, run records and the diagnosis script
`scripts/hold_cells.tcl`.

**Release 1.0.1 against 1.0.** Release 1.0 (commit 54c1b46, layout run 6) measured power at TT
only, and misses two power targets at SS, the corner of the targets: idle 0.158 and quarter load
0.412 of full load (1.94, 5.07 and 12.30 mW; `runs/power-run6.txt`). At SS its leakage was 0.878
mW, 61% of it in the 6.8% of cells that were SLVT, and the clock trunk above the gates took 0.86
mW at idle. Release 1.0.1 swaps every cell with setup slack to the slowest threshold flavour that
keeps a margin (`flow/leakage.tcl`), holds every activity clock gate as a one-clock-pin ICGx5
in LVT, and aims the tree at 60 ps of slew: leakage at SS is 0.381 mW (LVT 0.117, RVT 0.165,
SLVT 0.099, against 0.200, 0.143 and 0.536), the trunk takes 0.64 mW, and both ratios are met
at both corners. It costs 10.9 ps of setup slack, 38 ps of clock insertion and 627 hold cells.
Release 1.0 stays buildable: `git checkout 54c1b46` and `make signoff` (`doc/release.rst`).

**Power.** Standard-cell power of layout run 7 from the bench's activity on the routed netlist
with its parasitics over a window of 2,500 ns (2,000 core cycles) in the steady state (`make
power`), at SS and at TT: full load 11.41 and 13.92 mW, quarter load 4.29 and 4.96 mW, idle
1.20 and 1.07 mW; the clock tree takes 2.13, 1.22 and 0.73 mW of these at SS. Full load is 800
events per us, one ACK every core cycle on 128 connections in turn, a third of them BBR and the
rest CUBIC, the loss flag on every 48th event (16.7 losses per us), no ECN marks, 2% of events
without an RTT sample, and the reset values of the constants (`CUBIC_C` 410, `CUBIC_BETA` 717)
and gain table. Quarter load is 200 events per us with the loss flag on every 12th event, so the
same loss rate per microsecond. Idle has the clocks running, both resets released and no
transfer. The SRAMs add about 43 mW at full load, from their abstract model: an estimate. The
integration notes give the details.

**Since layout run 4.** The RTL changed for the reasons recorded in `doc/design_review.rst`
(second review R1, R2, R5 and closure finding C2): CUBIC runs the usual constants (C = 0.4
segments of 1,460 bytes per second cubed, beta = 0.7) with a 32-bit saturating elapsed time and
a 22-bit K; the ports refuse transfers before the logic behind them takes a reset; and the credit
return is registered beside each lane. `axi_phase` is now timed against `clk` as well (R4), and
hold repair fixes only the ends that miss an 8 ps margin (C1: 1,354 hold cells against 3,991).

**RTL freeze.** The RTL is frozen at commit 9d8655d, and with it the outline: a die of 276.102 x
185.49 um around a core of 271.782 x 181.17 um (3:2, 52.9% at the floorplan), held by
`core_size` in `flow/settings.tcl`. After the freeze a change to the RTL needs a reason from a
report, a review or a failing test.

**Hand-off.** `make handoff` builds the GDS, LEF abstract, netlist, SPEF, a Liberty view at
SS and at FF, the SDC of each mode and a pin list from the routed layout, and `make
handoff-commit` copies the small views into `views/`, which every sign-off run compares with
the views it has just built. `doc/integration.rst` tells chip integration how to clock, reset,
power and time the block, and `doc/release.rst` holds the release notes, whose tables are
written from the build by `make release-views` and `make release-figures`.

## Build and test

Tools, each on `PATH` (`tools/check_installed.sh` lists them): make, python3, verilator, poppy,
gatesyn (synthesis), laypnr (place and route), eqcheck (equivalence), openroad, klayout, and the
machine's `signoff` command, which is the project's sign-off. Only the ASAP7 kit of the
installed flow is used.

- `make ci` is the test command (continuous integration, `.ci/run`): the sign-off command's lock,
  design, bench, coverage and mutant checks; the model against the hand-checked vectors; the
  four-state reset simulation; the clock-gate check; the flow to global placement with its
  equivalence; the floorplan check; and the sign-off command's early checks. The last line
  counts the steps that passed and failed.
- `make final` builds the layout from synthesis; `make handoff` the hand-off views.
- `make signoff` builds everything and runs the whole sign-off and the project's own
  measurements (`SIGNOFF_FLAGS=--release` for the release bars).
- `make power` measures the power ratios at SS and TT on the routed layout, and `make
  power-stage STAGE=6_cts` on a saved stage before routing, with estimated wires.

**Open.** These stand against the signed-off design and are recorded in
`doc/design_review.rst` and `doc/release.rst`:

- The cell count, 89,359 placed, is above the estimate of 50,000 (specification, Budgets),
  within the ceiling of 100,000.
- Layout run 7 carries 1,983 hold cells against 1,356 in release 1.0. Runs that leave out one
  change each trace them to the activity gates held at one clock pin, not to the threshold plan
  (`runs/hold-cause.rst`, review P4); they are kept for the idle power. Hold slack at FF is
  +6.7 ps at sign-off.
- The `clk` insertion reaches 336.7 ps at SS, 13 ps inside the target of 350 ps.
- The sign-off DRC ran on 107 of the die's 532 windows. The power and IR figures rest on the
  abstract SRAM model and are estimates, and the activity leaves glitches out.
- The sign-off equivalence of the netlist with the RTL rests, for 1,173 of 72,664 compare
  points (in release 1.0, 1,171: 974 product registers of the lanes' multipliers, 159 in the
  cube root), on random runs of 20,000 cycles rather than a proof.
- Two control mutants (clock-gate enables) survive the sign-off mutant check, which proves them
  equivalent at the ports; the own test `make gate-check` catches both.
