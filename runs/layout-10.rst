=============
Layout run 10
=============

Run 10 is the release 1.1 RTL and outline with two changes to the flow: 90 spare-cell groups
made at the end of the first global placement (``flow/spares.tcl``, the specification's section
Spare cells), and a final ECO stage that repairs hold up to the flow's margin of 8 ps rather than
only below zero.
It was built with 4 threads (``make final PNR_THREADS=4``) from the synthesis, floorplan, power
grid and scan swap of release 1.1, which the new scripts do not change, so the run started at
global placement.

Spare cells
===========

The spare script logged ``Spares: 90 groups of 12 cells, 124.7 um2, grid pitch 16.05 x 17.12
um``.
``make spare-report`` on the final DEF found every group complete, each cell on its planned
master, fixed, its inputs on the group's tie nets and its outputs open.
In the final database all 1,080 spares are FIRM, the 990 that are not flops are dont_touch, and
the 90 flops are not.
The threshold plan, the hold repair and the tree builder left every spare on its cell and place,
and no spare flop is a sink of the tree.

.. table:: Spare figures of run 10

   ==============================================  ==================================
   figure                                          run 10
   ==============================================  ==================================
   groups, cells                                   90 (80 in the strip, 10 in the
                                                   AXI gap), 1,080
   spare area                                      124.7 um2, 0.98% of the 12,692 um2
                                                   of logic cells
   grid, as placed (centre to centre)              15.91 x 17.13 um
   largest move of a group from its grid point     2.5 um (clear of taps and end caps)
   largest distance, logic cell to nearest group   14.74 um (plan: 16 um), at
                                                   ``u_egress.g_lane[1].g_entry[0].value[37]``
   cells in the SRAM pin channels                  813, up to 57.5 um from a group
   spare leakage (``make power``, tied states)     1.6 uW at SS, 0.1 uW at TT, no
                                                   dynamic power
   ==============================================  ==================================

The floorplan check (``make check-floorplan``) passes on the placed DEF: utilization 53.24%
(12,166 um2 of cells with the spares), 16 chains of 1,040 and 1,041 flops, 90 spare flops left
out and none of them a scan flop.
The cell mix passes with 16,742 flops, 90 of them spares, 16,520 gated and none unreached: the
gated-flop share is 98.67% with the spares counted as ungated and 99.21% without them.
``make spare-checks`` renamed ``spare_00_00_dff`` to ``unchained_dff`` in copies of the layout and
saw the floorplan check (``flop unchained_dff (DFFHQNx1_ASAP7_75t_R) is not a scan flop``), the
check of the placed design (``unchained_dff/CLK`` unclocked) and the cell mix (``1 flops not
reached from clk, such as unchained_dff``) each fail on it, and each pass the layout.
The continuous-integration equivalence check of the placed netlist with the RTL, which now holds
the spares, ended ``EQUIVALENT (exit 0)``.

Hold margin in the ECO stage
============================

The ECO stage's report, ``build/flow/reports/10_eco.rpt``, now ends with the figures before and
after the repair beside their margins:

.. code-block:: none

   ECO: setup 19.0 ps before, 19.0 ps after, margin 0.0 ps; hold 3.9 ps before, 8.2 ps after, margin 8.0 ps

The worst hold end before the repair was ``u_lane1.g_slot[1].samples_register[12]`` from
``u_lane1.event_s3[108]`` (+3.9 ps on the extracted wires).
The repair found 8 ends under the margin, inserted 9 hold buffers and routed 18 nets again, with
no router violation, and the fill went back around the fixed cells.

Results
=======

.. table:: Figures of run 10 against run 9 (release 1.1)

   ===================================  ======================  ======================
   figure                               run 9                   run 10
   ===================================  ======================  ======================
   setup slack, SS (sign-off)           +24.9 ps                +12.6 ps
   setup slack, SS (flow extraction)    +19.6 ps                +19.0 ps
   hold slack, FF (sign-off)            +3.8 ps                 +7.0 ps
   hold slack, FF (flow extraction)     +3.4 ps                 +8.2 ps
   shift mode, setup and hold (sign-    +7.29 ns, +3.8 ps       +7.31 ns, +4.3 ps
   off)
   flops, placed cells                  16,652, 75,060          16,742, 75,634
   placed standard-cell area            12,772 um2              12,817 um2
   hold cells in the final netlist      770                     761
   clk insertion, skew                  247.5 to 291.1, 66.1    231.5 to 298.1, 66.6
   ctl_clk insertion, skew              249.9 to 268.8, 18.9    259.3 to 274.1, 14.9
   cells LVT, RVT, SLVT                 4,338, 68,979, 1,743    4,923, 68,777, 1,934
   SLVT share, gated flops              2.32%, 99.21%           2.56%, 98.67% (99.21%
                                                                without spares)
   global-route overflow                17 edges                22 edges
   idle, quarter, full load, SS (mW)    1.141, 3.908, 10.211    1.140, 3.919, 10.215
   idle and quarter-load ratios, SS     0.112, 0.383            0.112, 0.384
   idle, quarter, full load, TT (mW)    1.043, 4.528, 12.445    1.035, 4.524, 12.422
   idle and quarter-load ratios, TT     0.084, 0.364            0.083, 0.364
   leakage at SS, full load             0.344 mW                0.356 mW
   DRC, router violations               0, 0                    0, 0
   ===================================  ======================  ======================

The sign-off figures are from ``signoff run signoff/gharial_cce.toml --only
slack,electrical,equiv,constrained,placement -j 4`` on this layout, which passed slack (36 of
36), electrical (13 of 13), equiv (6 of 6), constrained (19 of 19) and placement (4 of 4) with no
entry for the spares, and gave ``cell_area_um2=12817``, ``setup_slack_ns=0.012626`` and
``hold_slack_ns=0.004261`` (the shift mode's hold).
The cell and clock figures are from ``make cell-mix`` and ``make clock-report``, the power
figures standard-cell power from the bench's activity on the routed netlist (``make power``,
which passed; estimates, as they rest on the abstract SRAM model).

The worst functional setup path at sign-off runs from the ``scan_en`` port, timed at half the
core period in the functional mode, to an ingress register (+12.6 ps); the flow's extraction puts
the worst setup path 6 ps higher.
The worst functional hold path at sign-off, from ``u_lane1.u_div.g_stage[8].quotient_register[18]``
to ``u_lane1.u_cubic.u_mul_cube.product[49]``, is at +7.0 ps, 1.2 ps under the flow's figure, so
the sign-off hold sits just under the flow's margin.
The worst shift-mode hold path is from the ``axi_araddr[10]`` port to ``u_axi.read_address[8]``
(+4.3 ps); the ECO stage times the functional constraints only, so the margin does not reach it.

Not run on this layout: the whole sign-off (drc, lvs, antennas, IR drop, bench on the netlist,
rtl and power among its checks), the hand-off views, ``make worst-paths``, ``make hold-cells``,
the reset and scan-shift simulations of the netlist.
