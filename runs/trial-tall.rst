==========================================================
Trial of the tall derivative (``gharial_cce_tall``, run 1)
==========================================================

The trial lays out the revision-B RTL (``make tall-src``: rtl/ and tb/ with ``eco/rtl.patch`` and
``eco/tb.patch``) in the first floorplan of the architecture plan's section on the derivative,
with the flow of the 800 MHz part and nothing tuned: ``make GRADE=tall final``, 8 threads, from
commit 45ca844's scripts with the spare grid at 11 columns and the clock root at the corridor's
east edge.
Its figures are judged at placement and global route, then on the routed layout, which was built
at once because the global route showed no overflow to speak of and setup met.

Floorplan of the trial
======================

.. table:: Outline and SRAM blocks (um; ``flow/floorplan_tall.tcl``)

   ================================  ==========================================================
   figure                            trial
   ================================  ==========================================================
   synthesis (revision B, 1.25 ns)   12,150 um2 of cells with their scan twins, 11,236 um2 of
                                     SRAMs
   core at 53.0%                     953 rows of 3,177 sites: 171.558 x 257.310 (frozen as
                                     ``core_size``)
   die                               175.878 x 261.630, 46,015 um2 (limit 47,000)
   SRAM blocks                       47.44 wide (two SRAMs and a 14.00 pin channel), 183.1 tall
                                     (two banks and a 15.00 bank channel)
   corridor between the blocks       76.68 (74.52 between the halos)
   logic strip along the south edge  72.59 high (y 2.16 to 74.75)
   utilization at first placement    53.37% (``check-floorplan``: 12,322 um2 of cells with 125
                                     spare groups)
   ================================  ==========================================================

The first placement's regions share the 26,220 um2 of rows of the strip and the corridor in
proportion to the units' 12,029 um2 of cells (45.9%).

.. table:: Density of each region, first placement and after the repair of ``5_place`` (``scripts/region_density.tcl``; placement density 0.60)

   =========  ==============================================  ==========  ==========  =========
   region     boxes (um)                                      rows (um2)  first       repaired
   =========  ==============================================  ==========  ==========  =========
   ingress    66.2 2.2 to 109.7 23.5                          927         0.471       0.507
   control    66.2 23.5 to 109.7 74.8                         2,232       0.470       0.498
   lane 0     2.2 2.2 to 66.2 74.8; 50.7 74.8 to 84.0 232.7   9,893       0.491       0.488
   lane 1     109.7 2.2 to 173.7 74.8; 91.9 74.8 to 125.2     9,890       0.490       0.489
              232.7
   egress     50.7 232.6 to 125.2 259.4                       1,996       0.467       0.490
   =========  ==============================================  ==========  ==========  =========

Every region stays below the placement density of 0.60, by 0.09 or more after repair.

Global route
============

The global route (``7_global_route``) ends with 31 overflowed routing cells on 5.5 million of
resource (M6 19, M3 6, M5 4, M7 2), 24.2% of the routing resource used, and 0.1% of the die above
what detailed routing can fill; the tightest cell, (118.6, 117.4) um, reads 106%.
Layout run 11 of the 800 MHz part had 23 overflowed cells at the same stage and routed clean.
The wire is 941,947 um against 886,641 um in layout run 11 (+6%).
The detailed route ended with 0 violations and 0 antenna faults.

.. figure:: trial-tall.png
   :width: 60%

   The trial's routed layout (``flow/image_floorplan.tcl``): lane 0 yellow, lane 1 cyan, egress
   magenta, control registers orange, AXI slave dark red, cube root blue, ingress green. Rulers
   across each pin channel (14 um), each bank channel (15.024 um) and the corridor (76.678 um);
   each x marks a routing cell that the global route's congestion report lists.

The congested cells lie along lane 0's bank-1 filter SRAM at the corridor's west edge (x 48 to
50 um, y 120 to 136 um), where lane 0's corridor logic meets the macro, and one near the clock
root at the corridor's east edge.

Worst paths by unit and stage (SS, after the tree)
==================================================

``make endpoint-report-tall STAGE=6_cts``: SS with 5% OCV, scan flops, clock gates and
uncertainty in, wires estimated from the placement, clocks propagated.
The worst setup end is +21.4 ps (``u_lane1.u_bbr``), then ``u_lane0.u_cubic`` +22.6,
``u_lane0.u_div`` +23.4 and ``u_cbrt`` +23.9 ps; no end misses.
By pipeline stage the worst is s4 (+22.6 ps); s3, s6 and s10 lie between +30 and +37 ps.

.. table:: Port paths at ``6_cts`` (ps): slack, and the path's delay against its budget

   ===================================  =====  ======  ======  ==================================
   group                                slack  budget  delay   worst end
   ===================================  =====  ======  ======  ==================================
   ACK inputs                           346.0  479.2   133.2   ``u_ingress.u_port_gate`` enable
   ``ack_ready``                        308.0  428.3   120.3
   update outputs                       330.1  456.4   126.4
   ``upd_ready``                        42.1   567.1   525.1   ``u_egress.count[3]``
   ``upd_ready`` to lane 0's credit     63.0   543.1   480.1   ``u_credit0.credit_return``
   return
   AXI inputs                           588.4  1098.0  509.0   ``u_axi.axi_awready``
   AXI outputs                          187.9  451.1   263.2   ``axi_phase``
   ``scan_en`` to the scan flops        35.0   455.0   420.0   ``u_lane0.u_bbr`` scan enable
   ``scan_en`` to the clock-gate test   35.4   364.0   328.0   ``u_lane0.u_div`` stage gate
   enables
   ``scan_in``                          291.8  454.8   162.8
   ``scan_out``                         164.1  506.5   342.5
   ``rst_n``, ``ctl_rst_n``             770.4  867.4   97.4
   ===================================  =====  ======  ======  ==================================

The report of the trial had no row for lane 1's credit return; ``scripts/endpoint_report.tcl``
gives both lanes' rows from layout run 3 on.
``scan_en`` reaches its farthest scan enable with 35.0 ps to spare within the scan ports' budget
of half the period, from the east edge's mid-height pin.

Clock tree
==========

.. table:: Clock arrival by level on the trial's routed layout (``make clock-report``, SS with derates, extracted; ps)

   ============================  =====================  =====================  ========
   level                         ``clk`` min, mean,     ``ctl_clk``            target
                                 max
   ============================  =====================  =====================  ========
   pin to root buffer output     73.8                   73.8
   pin to first repeater output  43.9                   43.9
   trunk                         89.4, 149.9, 212.4     90.1
   gate                          26.3, 36.3, 50.6       38.0
   leaf                          0.1, 60.0, 124.1       107.3 to 118.0
   insertion, registers          259.2, 289.9, 315.9    279.3 to 290.1         350, 420
   skew                          56.7                   10.8                   80
   ============================  =====================  =====================  ========

The pin-to-root run was budgeted at 75 ps before the trial (layout run 11's 66.4 ps from the
south pin over about 51 um, plus the longer run across lane 1's SRAMs); it came to 73.8 ps.
On the global route's placement estimate the insertion read 333.8 to 426.0 ps; layout run 11's
global route read 297.2 to 386.3 ps on the same estimate against 240.7 to 289.6 ps extracted.

Power
=====

.. table:: Standard-cell power (``make power``; the SRAMs apart; estimates on the abstract SRAM model)

   ==========================  ===============  ===============  ==============
   figure                      global route     routed           800 MHz part,
                                                                 run 11
   ==========================  ===============  ===============  ==============
   full load, TT (mW)          13.06            12.85            12.35
   full load, SS (mW)          10.86            10.64            10.19
   idle / quarter ratio, SS    0.122 / 0.388    0.118 / 0.386    0.112 / 0.384
   idle / quarter ratio, TT    0.088 / 0.365    0.086 / 0.364    0.081 / 0.362
   ==========================  ===============  ===============  ==============

Full load at TT meets 12.9 mW by 0.05 mW, against 0.55 mW on the 800 MHz part.
The 0.50 mW more lie in the clock tree (+0.28 mW: 949 buffers below the gates against 676, and 65
trunk buffers against 52), the logic (+0.15 mW) and the flops (+0.07 mW).
The gates' registers are spread along the corridor: a lane's slot-buffer entry (48 registers
behind one gate) spans 28 x 130 um against 38 x 12 um in the row, a BBR carried register 16 x
118 um against 5 x 8 um, and the commit gate's 280 registers 35 x 133 um against 86 x 34 um,
because each lane's logic joins two banks whose pin channels open about 100 um apart (bank 1's
onto the strip, bank 0's through the bank channel onto the corridor).
The tree builder drives such a spread group with more buffers below its gate (16,653 sinks on 902
leaf buffers against 693).

Judgment
========

The candidate routes, meets timing at the flow's estimate, meets the clock targets with 34 ps
to spare and meets full load by 0.05 mW, so it is kept; the staggered rows of the plan's
alternative would bring each lane's two banks side by side but split the logic into three
regions and send the egress's inputs over a macro row.
The following runs change the spare grid to the 800 MHz part's count (layout run 2) and the
clock root's place (layout run 3); ``runs/layout-tall-3.rst`` gives them.
