============
Layout run 9
============

Run 9 is the layout of release 1.1: the RTL of commit 447b075 (one slot buffer per lane, the
constants read at their stage), the outline sized again from its synthesis and frozen in
``flow/settings.tcl``, and the settings of layout run 7 except the clock tree's skew aim, 60 ps in
place of 40 (``runs/layout-8.rst`` gives the cause).
It was built from commit a5513e6 with 8 threads (``make PNR_THREADS=8 final``) in 9 minutes 17
seconds, 7 minutes 13 seconds of it in the three passes of the threshold plan; a trial build of
the same settings in another folder gave the same final DEF and netlist byte for byte.
Its hand-off views were committed at 7bd2335, and ``signoff run signoff/gharial_cce.toml -j 4
--record`` on that commit ended in SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not
applicable; 38 minutes), with both goals of release 1.1 met (cell area and die).
``runs/signoff-run9.txt`` holds the verdict lines and notes of that run, and
``runs/measure-run9.txt`` the project's own measurements on the same layout.

Floorplan
=========

The synthesis gives 12,042 um2 of cells with their scan twins and 11,236 um2 of SRAMs, which at
53% and 3:2 make a core of 256.77 x 171.18 um (634 rows of 4,755 sites) in a die of
261.09 x 175.50 um, 45,821 um2 against 51,214 um2 in release 1.0.1.
The floorplan script derives the rest from the outline as before: the SRAM row along the north
edge with channels of 24.25 um (28.01 um before) and the AXI gap of 26 um in the middle, a logic
strip 85.5 um high under it, the regions of the first global placement by each unit's share of
the cell area, and the pins from the committed order around the middles of their edges.
The pin order is unchanged.

Results
=======

.. table:: Figures of run 9 against run 7 (release 1.0.1)

   ===================================  ======================  ======================
   figure                               run 7                   run 9
   ===================================  ======================  ======================
   setup slack, SS (sign-off)           +24.4 ps                +24.9 ps
   setup slack, SS (flow extraction)    +18.7 ps                +19.6 ps
   hold slack, FF (sign-off)            +6.7 ps                 +3.8 ps
   hold slack, FF (flow extraction)     +8.05 ps                +3.4 ps
   shift mode, setup and hold           +7.35 ns, +6.7 ps       +7.29 ns, +3.8 ps
   flops, placed cells                  23,804, 89,359          16,652, 75,060
   placed standard-cell area            15,818 um2              12,772 um2
   die                                  51,214 um2              45,821 um2
   hold cells in the final netlist      1,983                   770
   clk insertion, registers             282.8 to 336.7 ps       247.5 to 291.1 ps
   clk insertion, SRAM clock pins       276.4 to 297.6 ps       225.1 to 250.5 ps
   clk skew with the SRAM pins          60.3 ps                 66.1 ps
   clk skew, registers only             53.9 ps                 43.6 ps
   ctl_clk insertion, skew              289.1 to 296.6, 7.5     249.9 to 268.8, 18.9
   trunk buffers above the gates        63                      56
   buffers below the gates              1,133                   740
   cells LVT, RVT, SLVT                 4,944, 82,875, 1,540    4,338, 68,979, 1,743
   SLVT share, gated flops              1.72%, 99.45%           2.32%, 99.21%
   leakage at SS, full load             0.381 mW                0.344 mW
   static IR drop (VDD)                 0.66% (4.6 mV)          0.67% (4.7 mV)
   idle, quarter, full load, SS (mW)    1.200, 4.290, 11.409    1.141, 3.908, 10.211
   idle and quarter-load ratios, SS     0.105, 0.376            0.112, 0.383
   idle, quarter, full load, TT (mW)    1.069, 4.960, 13.922    1.043, 4.528, 12.445
   idle and quarter-load ratios, TT     0.077, 0.356            0.084, 0.364
   DRC, router violations               0, 0                    0, 0
   ===================================  ======================  ======================

The sign-off slacks are from the sign-off run with its own extraction; the flow's figures from
the flow's extraction in the final stage.
The clock figures are arrivals at SS with the SDC's derates from ``make clock-report``, the cell
figures from ``make cell-mix``, the hold cells from ``make hold-cells`` and the power figures
standard-cell power from the bench's activity on the routed netlist (``make power``).

Power by component
==================

.. table:: Standard-cell power at SS by component, full load (mW, dynamic and leakage)

   ===========================  ==============  ==============
   component                    run 7           run 9
   ===========================  ==============  ==============
   clock trunk above the gates  0.637           0.612
   activity gates               0.233           0.251
   clock buffers below gates    1.404           0.915
   gated flops                  4.893           3.828
   logic                        3.764           4.164
   leakage                      0.381           0.344
   ===========================  ==============  ==============

The flops draw 1.07 mW less and the tree below the gates 0.49 mW less, with 7,152 fewer flops.
Logic draws 0.40 mW more: the slot buffer's reads are AND-OR trees whose outputs change with
their pointers for the events of either algorithm, and the CUBIC target and the BBR filter
update behind them change with them.
A candidate that read those two fields only for an event of its own kind was judged at synthesis
(``make power-early``): it saved 0.08 mW of full load at SS and 0.13 mW at TT and raised the
quarter-load ratio at SS from 0.386 to 0.389, and was not taken (design review A4).
Idle power at SS is 1.141 mW: 0.612 in the trunk, 0.084 in the gates' clock pins, 0.065 in the
flops that run at idle, 0.035 in logic and 0.320 of leakage.
Full load falls by 1.20 mW at SS and 1.48 mW at TT, quarter load by 0.38 and 0.43 mW and idle by
0.06 and 0.03 mW, so both ratios rise a little and stay met.

The threshold plan
==================

.. table:: Swaps of the threshold plan in run 9 (leakage at SS as the flow estimates it)

   ===============  ==========  ====================================  ==================  =====
   stage            candidates  swapped                               leakage (uW)        setup
                                                                                          (ps)
   ===============  ==========  ====================================  ==================  =====
   tree             17,901      SLVT to RVT 3,760, LVT to RVT 7,637,  640.9 to 353.9      24.6
                                SLVT to LVT 781; 5,723 kept
   global route     13,110      LVT to RVT 4,693, SLVT to RVT 2,477,  501.9 to 311.2      25.6
                                SLVT to LVT 596; 5,344 kept
   ECO, extracted   5,911       LVT to RVT 933, SLVT to RVT 53,       311.2 to 291.0      19.6
                                SLVT to LVT 251; 4,674 kept
   ===============  ==========  ====================================  ==================  =====

The ECO stage found no setup or hold miss on the extracted wires (setup +19.6 ps, hold +3.4 ps)
and repaired nothing; its threshold pass swapped 1,237 cells.

Clock tree
==========

The trunk above the 267 held activity gates has 56 buffers on seven levels, the root buffer
included, and the gates sit at levels 3 to 6; at a skew aim of 40 ps (run 8) it had 126, with 76 buffers
at the fourth level driving two or three gates each.
The SRAM clock pins join the tree two levels above the leaf of their nearest flop, as before, and
see the edge 225.1 to 250.5 ps after the pin, before the registers (247.5 to 291.1 ps).
The insertion has 59 ps to its target of 350 ps (13 ps in run 7): the die is smaller and there
are 7,152 fewer sinks.

Hold cells
==========

``make hold-cells`` finds 770 hold cells in 635 chains in the final netlist (1,983 in run 7,
1,356 in run 6).
By start, 440 follow logic, 267 a flop and 67 an input port; by the unit at their end, 230 are in
front of the ingress registers, 137 of lane flops outside the arithmetic units, 97 of the BBR
units, 79 of the commit registers and 46 of the AXI slave (``runs/measure-run9.txt``).
The held activity gates, which added 627 cells in run 7 (review P4), sit on a tree with fewer
buffers below them here (740 against 1,133), and lane 0's BBR data inputs take 44 cells against
502.

Worst paths
===========

``make worst-paths`` on the routed layout with the flow's parasitics:

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       19.8    23  u_lane0   u_lane0   u_lane0.u_div.g_stage[3].sum_register[27]/QN -> u_lane0.u_div.g_stage[4].sum_register[10]/D
   func   hold   FF        3.4     1  u_lane1   u_lane1   u_lane1.u_div.normal_dividend_low[20]/QN -> u_lane1.u_div.g_stage[1].g_low.low_register[20]/D
   shift  setup  SS     7468.3     6  port      u_credit0 upd_ready -> u_credit0.credit_return/D
   shift  hold   FF       11.6     1  u_rst_sync u_rst_sync u_rst_sync.control_sync_n[0]/QN -> u_rst_sync.control_sync_n[1]/D

The functional setup path is one digit stage of the radix-4 SRT divider, 23 cells deep, as in
run 7; the threshold plan leaves the paths near its margins.
The functional hold path is a register-to-register link in lane 1's divider with no cell between
the flops, whose launch and capture branches are apart by about the hold requirement.
The shift-mode paths are of the same kind as in run 7.
