============
Layout run 4
============

Run 4 is run 3 with the clock root buffer renamed ``clock_root_buffer`` (flow of commit
82dc49d, RTL of 77d7572): placement, the tree, routing and timing are the same.
It is the layout that the repository hands off.

The first sign-off run on it (``signoff run signoff/gharial_cce.toml -j 4``, 40 minutes) passed
26 checks, DRC, LVS, IR, power, slack, gate simulation and equivalence among them, and failed
three:

.. code-block:: none

   FAIL  crossings  fail other/rst_n: rst_n, ctl_rst_n: matches no crossing that an earlier
                    entry has not taken
   FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for gharial_cce

The crossing entry for the shift mode matched nothing once that mode held the reset pins by
case analysis, and was removed.
The mutant draw fell on the gated valid chains of commit 77d7572 with the bench of that time;
the bench of commit 78753ac catches 30 of 30 and 19 of 20 in the same draw, and 30 of 30 and
20 of 20 with seed 2.
The next run, on commit 78753ac with ``--record``, passed every check (SIGNOFF PASS: 28
passed; frozen, antenna, rebuilt, levels, faults and record not applicable) and wrote
``runs/signoff.csv``; ``runs/signoff-run4.txt`` holds its verdict lines.

.. table:: Sign-off figures of run 4

   ==============================  ====================
   figure                          value
   ==============================  ====================
   setup slack, SS (func, shift)   +44.4 ps, +7.38 ns
   hold slack, FF                  +3.7 ps
   clock latency, skew (sign-off)  255 ps, 48 ps
   port skew                       32 ps
   static IR drop                  0.73% (5.1 mV)
   DRC violations                  0 (107 of 532 windows)
   router violations               0
   power of the workload           57.1 mW, 43.1 mW of it the SRAMs
   placed cells, utilization       84,334, 55.5%
   ==============================  ====================

The project's own measurements on this layout (``make measure`` with the bench of commit
78753ac) give idle 1.750 mW, quarter load 5.495 mW and full load 14.198 mW of standard-cell
power (ratios 0.123 and 0.387; the clock tree is 1.41 mW of the idle figure), clk insertion 257 to 312 ps with 74 ps of skew counting the SRAM
clock pins, ctl_clk 251 to 269 ps, SLVT 7.1% and 99.5% of flops behind a gate; the reset and
scan shift simulations of the netlist pass.

The worst paths of the layout (``make worst-paths``, with the flow's extraction, one session a
mode and corner):

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       31.2    30  u_lane1   u_lane1   u_lane1.u_div.g_stage[4].sum_register[28]$_DFF_P_/QN -> u_lane1.u_div.g_stage[5].sum_register[29]$_DFF_P_/D
   func   hold   FF        3.8     0  u_lane1   u_lane1   u_lane1.u_div.g_stage[1].carry_register[29]$_DFF_P_/QN -> u_lane1.u_div.g_stage[1].divisor_register[30]$_DFF_P_/SI
   shift  setup  SS     7585.1     4  port      u_egress  upd_ready -> u_egress.u_pointer_gate.g_cell.u_cell/ENA
   shift  hold   FF        9.4     0  u_lane1   u_lane1   u_lane1.u_cubic.u_mul_cube.partial_valid$_DFF_P_/QN -> u_lane1.u_cubic.u_mul_scale.partial_valid$_DFF_P_/SI

The setup slack is lower than the sign-off figure because the flow's extraction is not the
sign-off command's.
With the DEF and SS parasitics of the sign-off run the script gives +44.4 ps, the sign-off
figure, on a path of 28 cells in lane 0's divider.

The functional SDC now also times ``axi_phase`` against ``clk``, with the update link's 650 ps
against the mean core clock arrival.
On this layout ``signoff run signoff/gharial_cce.toml --only sdc,constrained,exceptions`` passed
(20, 19 and 3 items), and so did ``--only timing`` (slack, clocks, electrical, corners,
parasitics, sdc, constrained and exceptions, with setup +44.4 ps and hold +3.7 ps as before).
With the sign-off run's parasitics the pin has +407.1 ps of setup at SS and +54.5 ps of hold at
FF against ``clk``.
