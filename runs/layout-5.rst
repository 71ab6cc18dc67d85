============
Layout run 5
============

Run 4 carried 3,991 hold cells, 1,288 from the clock-tree step and 2,703 from global route.
2,174 of them sit on the BBR carried banks (``u_bbr.g_bank``), 1,010 on the D pins of their
``filter_register`` bits alone.
Run 5 finds the cause on the run-4 database and repeats the flow from run 4's ``5_place.odb``
with one change to hold repair (RTL of 77d7572, flow of this commit).
It was taken through the tree, global and detailed routing, fill and the flow's extraction
once, and ``signoff run signoff/gharial_cce.toml --only slack,clocks`` passed on it (36 and 13
items).
No GDS, power or full sign-off run was made on it.
The flow's stages read the functional SDC from before ``axi_phase`` was also timed against
``clk``, and the sign-off run read the new one.

Cause
=====

The SRAM clock pins were the first suspect, since the earliest of them sees the clock at 238 ps
against the registers' mean of 275 ps.
They are not the cause.
The SRAM gives its read data 218 ps after its clock (196 ps with the early derate at FF), so
before any repair the read paths into ``state_s3`` and ``filter_s3`` meet hold by 163.7 ps at FF
and setup by 685 ps at SS.
Six hold cells of run 4 stand in front of those registers, for paths from the forward select and
the commit registers that met hold by 15 ps or more before repair.
The early SRAM edge helps only the SRAM inputs, which need 50 ps of hold and still took 378
cells.

Each carried bank passes its value to the next with no logic between (one inverter, because the
scan flop has only QN), and each bank has its own clock gate.
The tree hangs the gates of one lane on different trunk branches, so launch and capture share
only the path to the first level after the root buffer.
At FF the early and late derates then work on about 80 to 100 ps of clock path on each side.
This path, timed on the tree before repair, is typical:

.. code-block:: none

   u_lane0.u_bbr.g_bank[1].filter_register[5] -> g_bank[2].filter_register[5], FF, min
     launch clock (early)     163.7    capture clock (late)      196.8
     clock to QN               41.1    uncertainty               +10.0
     inverter                   6.7    reconvergence             -12.7
     data arrival             211.6    library hold               +7.5
                                       data required             201.6   slack +10.0

The capture flop's own early arrival is 166.2 ps, so the two flops are clocked 2.5 ps apart.
The rest of the 33 ps between the two edges comes from timing the unshared clock path early for
the launch and late for the capture.
Before repair, 211 ends of the carried banks missed hold (worst -12.2 ps).
157 of them are the D pins between banks 0 and 1 of lane 0, whose gates part right after the
root buffer, and 7,436 more met hold by less than 30 ps.

At global route only two ends missed hold (worst -7.9 ps, a scan input in the cube root), yet
the repair placed 2,703 cells, on the worst hold paths of 1,961 ends.
By default laypnr's hold repair keeps slack in hand.
It padded ends that met hold by up to about 18 ps, most of them to 20 to 28 ps, and the carried
banks, at 4 to 16 ps, took most of the cells.
With the cells' delay taken off the routed paths of run 4, about 1,850 of the 2,000 ends whose
worst hold path holds a cell would still meet hold.

Fix
===

Hold repair now repairs only the ends that miss the flow's hold margin (``-hold_missed_only``,
in the tool options), and the margin is 8 ps.
From the global-route estimate to extraction, the hold slack of run 4's ends moved by
-11.2 ps at worst, with 99.9% of them within 6.9 ps and 99% within 3.3 ps.
The margin was chosen from this sweep, with the same repair at the tree step and at global
route, each point run from run 4's placement through global route:

.. table:: Hold cells against the repair's margin, at global route

   ===================================  ==========  =========  ==========
   hold repair                          hold cells  hold (ps)  setup (ps)
   ===================================  ==========  =========  ==========
   stock, slack kept in hand (run 4)    3,991       +3.8       +24.1
   missed ends only, margin 0           776         +0.1       +24.1
   missed ends only, margin 3 ps        947         +3.4       +23.9
   missed ends only, margin 5 ps        1,087       +5.0       +24.1
   missed ends only, margin 8 ps        1,457       +8.0       +24.1
   missed ends only, margin 12 ps       2,679       +12.0      +24.0
   ===================================  ==========  =========  ==========

A change to the tree was tried as well.
Gates whose registers pass 16 or more bits to each other with no logic were moved onto one
driver, so that reconvergence would take back the derates.
The links join 38 gates in each lane, not only the carried banks, and their subtrees have
different depths, so one driver unbalanced the tree.
That try needed 12,520 hold cells and left +8.2 ps of setup, and ``repair_clock_tree`` after it
made no better (13,188 cells, a leaf net with 598 ps of slew).
It was dropped.

Results
=======

.. table:: Run 4 against run 5

   ===================================  ====================  ====================
   figure                               run 4                 run 5
   ===================================  ====================  ====================
   hold cells after the tree            1,288                 1,290
   hold cells, final                    3,991                 1,457
   on the BBR carried banks             2,174                 551
   on the ``filter_register`` D pins    1,010                 183
   on SRAM inputs                       378                   313
   design area (with the SRAMs)         26,418 um2            26,271 um2
   setup, hold after the tree           +27.0, +3.6 ps        +28.4, +8.0 ps
   setup, hold at global route          +24.1, +3.8 ps        +24.1, +8.0 ps
   setup, hold extracted (flow)         +26.4, +3.8 ps        +25.4, +2.8 ps
   setup SS, hold FF (sign-off)         +44.4, +3.7 ps        +42.9, +2.9 ps
   clock latency, skew (sign-off)       255 ps, 48.4 ps       255 ps, 49.1 ps
   router violations                    0                     0
   clk insertion, skew                  237.9 to 312.1 ps,    238.0 to 312.7 ps,
                                        74.2 ps               74.7 ps
   flops alone                          257.1 to 312.1 ps,    256.5 to 312.7 ps,
                                        55.0 ps               56.2 ps
   SRAM clock pins                      237.9 to 294.7 ps     238.0 to 295.5 ps
   ===================================  ====================  ====================

The clock figures are from ``make clock-report`` (SS, late, with the SDC's derates) and the
hold cells are counted by the repair's instance names.
The tree is the same in both runs, since the change touches hold repair only.
The worst paths of run 5 (``make worst-paths``, the flow's extraction, one session a mode and
corner):

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       29.1    30  u_lane1   u_lane1   u_lane1.u_div.g_stage[4].sum_register[28]$_DFF_P_/QN -> u_lane1.u_div.g_stage[5].sum_register[29]$_DFF_P_/D
   func   hold   FF        2.8     0  u_lane1   u_lane1   u_lane1.u_bbr.g_bank[7].g_floor.min_cwnd_register[7]$_DFF_P_/QN -> u_lane1.u_bbr.u_mul_window.product[27]$_DFF_P_/SI
   shift  setup  SS     7586.5     4  port      u_egress  upd_ready -> u_egress.u_pointer_gate.g_cell.u_cell/ENA
   shift  hold   FF        9.4     0  u_lane1   u_lane1   u_lane1.u_cubic.u_mul_cube.partial_valid$_DFF_P_/QN -> u_lane1.u_cubic.u_mul_scale.partial_valid$_DFF_P_/SI

The extracted hold slack fell from 8 ps at global route to 2.8 ps, on a scan link with no cell
between the flops, within the drift measured on run 4.
The ECO step found nothing to repair, so the layout was routed once.
Lane 0's bank 1, whose gate parts from bank 0's at the root buffer, still takes 219 of the 551
cells on the carried banks.
Bringing those two gates onto one branch of the trunk, with the depth of their subtrees
matched, is the next step for the tree, and was not tried.
