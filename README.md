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

Figures from layout run 4 (RTL of commit 77d7572, flow of 82dc49d) and the sign-off run on
it at commit 78753ac; the power, clock-level and cell-mix figures come from the project's own scripts (`make
measure`), which measure what the sign-off command does not. Power figures rest on the abstract
SRAM model and are estimates. The record of each run is in `runs/`.

| target | limit | measured | |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 40 ps uncertainty | setup slack +44.4 ps | met |
| control clock (core clock / 2) | 2.5 ns, 75 ps uncertainty | included above | met |
| hold, SS, TT and FF | 10 ps uncertainty | hold slack +3.7 ps (FF) | met |
| scan shift mode | 10 ns, 16 chains | setup +7.38 ns, hold +3.7 ps; 16 chains of 1,473 to 1,474 flops shift correctly | met |
| ACK to update latency | at most 30 cycles | 29 cycles | met |
| second event on a connection | at most 26 cycles after the first | 22 cycles | met |
| throughput | 800 million events per second | 800 per us | met |
| clk insertion, skew | at most 350 ps, 80 ps | 257 to 312 ps at the flops, 238 at the SRAM pins; skew 74 ps with them | met |
| ctl_clk insertion, skew | at most 420 ps, 80 ps | 251 to 269 ps, 18 ps | met |
| SLVT share | at most 25% of cells | 7.1% | met |
| flops behind clock gates | at least 90% | 99.5% | met |
| idle power | at most 15% of full load | 1.75 of 14.20 mW, 12.3% | met |
| quarter-load power | at most 40% of full load | 5.50 of 14.20 mW, 38.7% | met |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.73% (5.1 mV) | met |
| outline | 3:2, wide east-west, 53% start | core 267.30 x 178.20 um, 53.0% | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used | met |
| cells | about 50,000, ceiling 100,000 | 84,334 placed, 72,599 synthesized | above the estimate |
| DRC, LVS, routing | no marker | 0, clean, 0 | met |

**Status.** Layout run 4 is signed off: `signoff run signoff/gharial_cce.toml -j 4 --record`
on commit 78753ac ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and every target in the table is met. The run excerpts are in
`runs/signoff-run4.txt` and `runs/measure-run4.txt`. `make ci` passed on a fresh clone of commit
56ed20a (6 passed, 0 failed, 9 minutes).

**RTL freeze.** The RTL is frozen at commit 77d7572, and with it the outline: a die of 271.62 x
182.52 um around a core of 267.30 x 178.20 um (3:2, 53.0% at the floorplan from the placed cell
area and the SRAMs), held by `core_size` in `flow/settings.tcl`. After the freeze a change to
the RTL needs a reason from a report, a review or a failing test.

**Hand-off.** `make handoff` builds the GDS, LEF abstract, netlist, SPEF, a Liberty view at
SS and at FF, the SDC of each mode and a pin list from the routed layout, and `make
handoff-commit` copies the small views into `views/`, which every sign-off run compares with
the views it has just built. `doc/integration.rst` tells chip integration how to clock, reset,
power and time the block, and `doc/release.rst` holds the release notes, whose tables are
written from the build by `make release-views` and `make release-figures`.

**Open.** These stand against the signed-off design and are recorded in `doc/design_review.rst`:

- The scaling of the cubic term (a shift of 19 without the 1024 of the UQ0.10 format) makes
  `CUBIC_C` = 410 about 410 segments per second cubed instead of the usual 0.4. The usual
  constant needs a shift of 29, and then a wider K and epoch time than the 20-bit time field
  allows (review cases R1 and R2).
- `axi_phase` is timed against `ctl_clk` only; on layout run 4 it would meet a 650 ps budget
  against `clk` with 134 ps to spare, but the SDC does not hold it there (review case R4).
- The cell count, 84,334 placed, is above the estimate of 50,000 (specification, Budgets).
- The clk skew of 74 ps counting the SRAM clock pins leaves 6 ps, and hold at FF 3.7 ps. The
  sign-off DRC ran on 107 of the die's 532 windows. The power figures rest on the abstract SRAM
  model and are estimates.