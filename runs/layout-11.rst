=============
Layout run 11
=============

Run 11 is the layout of release 1.2: the RTL of commit 9aa0eb6 (the multipliers, the cube root
and the CUBIC scale written in carry-save form), the outline of release 1.1, 110 spare-cell groups,
and a final stage that repairs hold to the flow's margin of 8 ps in the functional mode and then
in the shift mode.
It was built from commit ac1aac5 with 8 threads (``make PNR_THREADS=8 handoff``) in about 9
minutes from synthesis to the final views, and its hand-off views were committed at 642e2e8.
``signoff run signoff/gharial_cce.toml -j 4 --record`` on that layout ended in SIGNOFF PASS (29
passed; frozen, antenna, levels, faults and record not applicable; 43 minutes), with both area
goals met.
``runs/signoff-run11.txt`` holds the verdict lines and notes of that run, and
``runs/measure-run11.txt`` the project's own measurements on the same layout.
Run 10 (``runs/layout-10.rst``) tried the spares and the ECO stage's margin on the RTL of release
1.1, with 90 groups and without the shift pass.

Floorplan and spares
====================

The synthesis gives 10,959 um2 of cells (10,829 in release 1.1), and with the scan twins, the spares
and the taps the floorplan check reads 53.60% of the core at the first global placement, within a
point of the 53% at which the outline of release 1.1 was sized, so the outline is kept: a die of
261.09 x 175.50 um, the SRAM row, channels, AXI gap, regions and pins as before.
``flow/spares.tcl`` logged ``Spares: 110 groups of 12 cells, 152.4 um2, grid pitch 16.05 x 17.12
um``: 80 groups in the logic strip, 10 in the AXI gap and 20 in the four SRAM pin channels.
``make spare-report`` on the final DEF found every group complete, on its planned cells, fixed
and tied, with its outputs open, and every logic cell within the plan's distance of a group: at
most 14.85 um in the strip and the gap (``u_egress._4067_``; plan 16 um) and 20.57 um in the pin
channels (731 cells; plan 22 um).
The spares are 1.18% of the 12,891 um2 of the other standard cells.
The floorplan check leaves the 110 spare flops out of its chain check and finds 16 chains of 1,040
and 1,041 flops; the cell mix counts 16,762 flops, 16,520 of them gated, and the 110 spares,
which no clock reaches, are reported apart: 99.21% of the functional flops are gated, 98.56% if
the spares are counted as ungated.

Results
=======

.. table:: Figures of run 11 against run 9 (release 1.1)

   ===================================  ======================  ======================
   figure                               run 9                   run 11
   ===================================  ======================  ======================
   setup slack, SS (sign-off)           +24.9 ps                +24.5 ps
   setup slack, SS (flow extraction)    +19.6 ps                +18.9 ps
   hold slack, FF (sign-off)            +3.8 ps                 +7.0 ps
   hold slack, FF (flow extraction)     +3.4 ps                 +8.15 ps
   shift mode, setup and hold           +7.29 ns, +3.8 ps       +7.23 ns, +7.0 ps
   flops, placed cells                  16,652, 75,060          16,652 and 110 spares,
                                                                78,024
   placed standard-cell area            12,772 um2              13,043 um2
   die                                  45,821 um2              45,821 um2
   hold cells in the final netlist      770                     849
   clk insertion, registers             247.5 to 291.1 ps       240.7 to 289.6 ps
   clk insertion, SRAM clock pins       225.1 to 250.5 ps       234.0 to 248.9 ps
   clk skew with the SRAM pins          66.1 ps                 55.6 ps
   ctl_clk insertion, skew              249.9 to 268.8, 18.9    247.7 to 251.6, 3.9
   trunk buffers above the gates        56                      52
   cells LVT, RVT, SLVT                 4,338, 68,979, 1,743    4,992, 70,857, 2,175
   SLVT share                           2.32%                   2.79%
   leakage at SS, full load             0.344 mW                0.395 mW
   static IR drop (VDD)                 0.67% (4.7 mV)          0.70% (4.9 mV)
   idle, quarter, full load, SS (mW)    1.141, 3.908, 10.211    1.142, 3.906, 10.185
   idle and quarter-load ratios, SS     0.112, 0.383            0.112, 0.384
   idle, quarter, full load, TT (mW)    1.043, 4.528, 12.445    0.996, 4.471, 12.345
   idle and quarter-load ratios, TT     0.084, 0.364            0.081, 0.362
   DRC, router violations               0, 0                    0, 0
   ===================================  ======================  ======================

The sign-off slacks are from the sign-off run with its own extraction, the flow's from its
extraction in the final stage; the clock figures are arrivals at SS with the SDC's derates from
``make clock-report``, the cell figures from ``make cell-mix``, the hold cells from ``make
hold-cells`` and the power figures standard-cell power from the bench's activity on the routed
netlist (``make power``).

Final stage
===========

The threshold plan swapped cells at the tree (19,782 candidates, leakage at SS 690.5 to 382.5 uW
as the flow estimates it), at global route (463.5 to 365.5 uW) and in the final stage on the
extracted wires (7,072 candidates: 921 LVT and 65 SLVT cells to RVT, 350 SLVT to LVT; 365.5 to
338.5 uW).
The final stage's report then reads:

.. code-block:: none

   ECO (func): setup 18.9 ps, hold 2.6 ps before repair; margins 0.0 ps and 8.0 ps
   ECO (func): setup 18.9 ps before, 18.9 ps after, margin 0.0 ps; hold 2.6 ps before, 8.2 ps after, margin 8.0 ps
   ECO (shift): setup 7220.8 ps, hold 8.2 ps before repair; margins 0.0 ps and 8.0 ps
   ECO (shift): setup 7220.8 ps before, 7220.8 ps after, margin 0.0 ps; hold 8.2 ps before, 8.2 ps after, margin 8.0 ps

The functional pass inserted 28 hold buffers and routed 56 nets again; the shift pass found
every end at or above the margin and changed nothing.
In layout run 10 the shift timing of the AXI inputs read -0.2 ps in the flow before such a pass
(+4.3 ps at sign-off), because the shift inputs count from the mean arrival of ``clk`` while the
control flops take ``clk`` through the divider's gate; the functional pass of run 11 left them above
the margin as well.
The sign-off run reads the worst hold end at +7.0 ps, from ``u_lane0.u_commit.write_state[107]``
to the SRAM input ``u_lane0.u_state_ram0.u_macro/wd_in[107]`` at FF, in both modes.

Hold cells
==========

``make hold-cells`` finds 849 hold cells in 714 chains (770 in run 9).
By start, 576 follow logic, 211 a flop and 64 an input port, 52 of those on the AXI inputs
(``runs/measure-run11.txt``).

Worst paths
===========

``make worst-paths`` on the routed layout with the flow's parasitics:

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       19.0    28  u_lane1   u_lane1   u_lane1.u_cubic.difference_s10[4]$_DFF_P_/QN -> u_lane1.u_cubic.u_mul_increment.high_product[42]$_DFF_P_/D
   func   hold   FF        8.1     1  u_lane1   u_lane1   u_lane1.u_cubic.bytes_s4[2]$_DFF_P_/QN -> u_lane1.u_cubic.bytes_s6[2]$_DFF_P_/D
   shift  setup  SS     7422.6     9  port      u_credit0 upd_ready -> u_credit0.credit_return$_DFF_P_/D
   shift  hold   FF       16.9     1  u_rst_sync u_rst_sync u_rst_sync.control_sync_n[0]$_DFF_P_/QN -> u_rst_sync.control_sync_n[1]$_DFF_P_/D

The functional setup path is now a multiplier's first stage: the digit rows, carry-save tree and
final add of ``u_mul_increment``, 28 cells deep, where run 9's was a divider stage.
The functional hold path is a register-to-register link of the CUBIC pipeline, at the margin.
