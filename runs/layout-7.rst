============
Layout run 7
============

Run 7 is the layout of release 1.0.1: the RTL frozen at 9d8655d, run 6's floorplan and
placement, and three changes from the clock tree on, made to meet the idle and quarter-load
power targets at SS 0.63 V 100 C, which release 1.0 (layout run 6) missed there:

- the threshold plan by slack of ``flow/leakage.tcl``, after the repair of the tree stage and of
  the global routes and on the extracted wires of the ECO stage (margins 40, 30 and 20 ps);
- every activity clock gate held as ICGx5 in LVT before the tree is built;
- a clock slew aim of 60 ps at SS in place of 50.

Its hand-off views were committed at 2ce6eec, and ``signoff run signoff/gharial_cce.toml -j 4
--record`` on that commit ended in SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and
record not applicable; 37 minutes).
``runs/signoff-run7.txt`` holds the verdict lines and notes of that run, and
``runs/measure-run7.txt`` the project's own measurements on the same layout, with the power
tables at both corners.
``runs/power-run6.txt`` holds ``make power`` at both corners on release 1.0, which fails at SS.
The flow ran with 8 threads (``make PNR_THREADS=8 final``); from the floorplan to the final
database it took 7 minutes, of which the threshold plan took 5 (313 s in its three stages).
Its floorplan and placement databases are byte for byte those of run 6, and a second build in
an empty folder gave the same netlist byte for byte.

Where the power went in release 1.0
===================================

``make power`` on layout run 6 at SS (``runs/power-run6.txt``) gives idle 1.941, quarter load
5.072 and full load 12.305 mW, ratios 0.158 and 0.412.
Of the 1.941 mW at idle, 0.878 mW is leakage: 0.536 mW in the 5,987 SLVT cells (6.8% of the
cells, 89 nW each), 0.200 mW in 12,988 LVT cells and 0.143 mW in 69,682 RVT cells.
Most of the SLVT leakage sat in cells that the timing repair had added or swapped: the repair
buffers of the layout (0.26 mW in SLVT) and the CUBIC and divider datapaths.
Of the dynamic power at idle (1.119 mW), the 82 trunk buffers above the clock gates take 0.861 mW
and the 275 gates 0.140 mW; the 27 free-running flops and the 105 control flops take 0.064 mW,
and logic 0.029 mW.
The trunk's load was mostly pins: 1,376 fF of pin capacitance against 452 fF of wire, and the
gates' clock pins were about 1,010 fF of it, because the tree builder had chosen gates with two
clock pins (ICGx4DC to ICGx8DC, 5.75 fF each) for 119 of the 275, where a gate with one clock
pin has 2.13 fF.

Judged before routing
=====================

``make power-stage`` measures a saved stage with the wires that the placement or the global
routes estimate.

.. table:: Power before routing (estimated wires), ratios to full load

   ===========================  ==========================  ==========================
   stage                        SS: idle, quarter           TT: idle, quarter
   ===========================  ==========================  ==========================
   run 6, tree (6_cts)          0.163, 0.416                0.105, 0.375
   run 7, placement (5_place)   0.115, 0.377                0.053, 0.333
   run 7, tree (6_cts)          0.114, 0.382                0.081, 0.359
   ===========================  ==========================  ==========================

The placement has no tree yet, so its clock power is only the clock nets to the gates and the
ungated flops; it is the same in both runs.
After the tree, run 7 stood 0.049 below run 6 on the idle ratio and 0.034 on the quarter-load
ratio at SS, so it went on to routing.

Results
=======

.. table:: Figures of run 7 against run 6

   ===================================  ======================  ======================
   figure                               run 6                   run 7
   ===================================  ======================  ======================
   setup slack, SS (sign-off)           +35.3 ps                +24.4 ps
   setup slack, SS (flow extraction)    +23.1 ps                +18.7 ps
   hold slack, FF (sign-off)            +3.9 ps                 +6.7 ps
   hold slack, FF (flow extraction)     +5.0 ps                 +8.05 ps
   shift mode, setup and hold           +7.41 ns, +3.9 ps       +7.35 ns, +6.7 ps
   hold cells in the final netlist      1,356                   1,983
   clk insertion, registers             247.2 to 298.8 ps       282.8 to 336.7 ps
   clk insertion, SRAM clock pins       238.2 to 242.6 ps       276.4 to 297.6 ps
   clk skew with the SRAM pins          60.7 ps                 60.3 ps
   clk skew, registers only             51.6 ps                 53.9 ps
   ctl_clk insertion, skew              247.5 to 259.9, 12.4    289.1 to 296.6, 7.5
   clock slew at TT (sign-off)          33.7 ps                 41.5 ps (limit 60)
   trunk buffers above the gates        82                      63
   placed cells                         88,657                  89,359
   cells LVT, RVT, SLVT                 12,988, 69,682, 5,98    4,944, 82,875, 1,540
   SLVT share, gated flops              6.75%, 99.45%           1.72%, 99.45%
   leakage at SS, full load             0.878 mW                0.381 mW
   static IR drop (VDD)                 0.66% (4.6 mV)          0.66% (4.6 mV)
   idle, quarter, full load, SS (mW)    1.941, 5.072, 12.305    1.200, 4.290, 11.409
   idle and quarter-load ratios, SS     0.158, 0.412            0.105, 0.376
   idle, quarter, full load, TT (mW)    1.463, 5.369, 14.391    1.069, 4.960, 13.922
   idle and quarter-load ratios, TT     0.102, 0.373            0.077, 0.356
   DRC, router violations               0, 0                    0, 0
   ===================================  ======================  ======================

The sign-off slacks are from the sign-off run with its own extraction; the flow's figures from
the flow's extraction in the final stage.
The clock figures are arrivals at SS with the SDC's derates from ``make clock-report``.
The power figures are standard-cell power from the bench's activity on the routed netlist
(``make power``); run 6's were measured after its release with the same scripts.

The threshold plan
==================

.. table:: Swaps of the threshold plan in run 7 (leakage at SS as the flow estimates it)

   ===============  ==========  ====================================  ==================  =====
   stage            candidates  swapped                               leakage (uW)        setup
                                                                                          (ps)
   ===============  ==========  ====================================  ==================  =====
   tree             17,036      SLVT to RVT 2,690, LVT to RVT 7,102,  659.3 to 416.3      27.0
                                SLVT to LVT 769; 6,475 kept
   global route     11,315      SLVT to RVT 1,418, LVT to RVT 4,071,  458.3 to 347.3      28.1
                                SLVT to LVT 328; 5,498 kept
   ECO, extracted   5,826       LVT to RVT 857, SLVT to RVT 47,       347.3 to 332.3      18.7
                                SLVT to LVT 199; 4,723 kept
   ===============  ==========  ====================================  ==================  =====

A candidate is an LVT or SLVT cell outside the clock network with at least the stage's margin of
setup slack; it is kept where no slower flavour leaves it that margin.
Between the tree and the global routes the repair took cells back to faster flavours (leakage
416 to 458 uW), which the next stage took up again.
The swaps of the tree stage left hold at -65.2 ps before the hold repair, about where it was
before them (-64.5 ps); the repair then added 1,627 hold cells at the tree stage (1,075 in run 6).
The ECO stage found hold at -2.9 ps after detailed routing, repaired 124 ends and routed 248
nets again.
Leakage at SS fell from 0.878 to 0.381 mW: SLVT from 0.536 to 0.099 mW and LVT from 0.200 to
0.117 mW, while RVT rose from 0.143 to 0.165 mW with 13,193 more cells.

Clock tree
==========

With every activity gate an ICGx5 in LVT and held there, the builder drives each gate's
registers through buffers below it; the trunk has 63 buffers against 82, and takes 0.637 mW at
idle at SS against 0.861 mW; the activity gates take 0.101 mW against 0.192 mW, leakage included.
Below the gates there are 1,133 buffers against 1,164.
The insertion delay is about 35 ps longer (up to 336.7 ps, 13 ps inside the target of 350 ps),
because the gates with one clock pin drive their branches more slowly than the gates with two
that the builder chose before; skew stays at 60.3 ps.
Before the change was made, the tree was built four ways on run 6's placement, at the tree's own
estimate: gates left free (272 to 307 ps), the gates of synthesis held (298 to 332 ps), all ICGx5
held (290 to 322 ps) and all ICGx5 held with a 60 ps slew aim (284 to 320 ps). The last was taken.

Worst paths
===========

``make worst-paths`` on the routed layout with the flow's parasitics:

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       20.1    20  u_lane0   u_lane0   u_lane0.u_div.g_stage[5].sum_register[27]/QN -> u_lane0.u_div.g_stage[6].sum_register[8]/D
   func   hold   FF        7.5     3  port      u_lane0   scan_in[4] -> u_lane0.u_cubic.u_mul_cube.high_product[38]/SI
   shift  setup  SS     7472.8     9  port      u_credit0 upd_ready -> u_credit0.credit_return/D
   shift  hold   FF       16.7     1  u_rst_sync u_rst_sync u_rst_sync.core_sync_n[0]/QN -> u_rst_sync.core_sync_n[1]/D

The functional setup path is one digit stage of the radix-4 SRT divider, 20 cells deep; with the
threshold plan more paths lie near the stage margins, so the worst path moved from the CUBIC
increment multiply (run 6) to the divider.
The functional hold path is the scan input of chain 4 into the first flop of its chain, through
its port buffer and hold cells.
The shift-mode paths are the same kind as in run 6: a port into a register with most of the
10 ns period to spare, and the core reset synchronizer's two stages back to back.
