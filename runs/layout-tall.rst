================================================================
Layout runs 2 to 4 of the tall derivative (``gharial_cce_tall``)
================================================================

The trial (run 1, ``runs/trial-tall.rst``) kept the first floorplan: it routed, met timing at the
flow's estimate and met the clock and power targets.
Runs 2 to 4 change only the spare grid and the clock root's place, each from a figure of the run
before; the tree builder's own settings stay those of the 800 MHz part.
Every run is ``make GRADE=tall final`` at 8 threads from the derivative's own synthesis (12,150
um2 of cells with their scan twins, revision B at 1.25 ns) and the frozen outline.
Layout run 4 is the layout of release 1.5.

.. table:: The four runs (clock and power on the routed layout, extracted; SS with derates for the clock, TT for power)

   ===  ====================================  =========  ==============  =====  =========  ===========
   run  change                                flow       ``clk``         skew   full load  spares
                                              setup /    insertion (ps)  (ps)   TT (mW)    (groups,
                                              hold (ps)                                    worst um)
   ===  ====================================  =========  ==============  =====  =========  ===========
   1    first floorplan, 11 x 15 spare grid,  +19.2 /    259.2 to 315.9  56.7   12.847     125, 13.9 at
        root at the corridor's east edge      +8.2                                         first
                                                                                           placement
   2    10 x 15 spare grid                    +19.3 /    291.5 to 351.0  59.5   12.963     110
                                              +8.1
   3    root at the registers' centroid       +19.6 /    266.6 to 323.3  56.7   12.839     110, 17.1
                                              +8.2
   4    11 x 13 spare grid                    +11.6 /    272.1 to 325.0  52.9   12.855     111, 15.3
                                              +8.2
   ===  ====================================  =========  ==============  =====  =========  ===========

Run 2: the spare grid
=====================

The trial's 11 x 15 grid put 125 groups (1.35% of the logic area) on the derivative's rows, over
the plan's 0.8% to 1.2% (``make spare-report``).
Run 2 took 10 columns (17.16 x 17.15 um), which gives the 800 MHz part's 110 groups.
Nothing else changed, yet the tree builder's tree came out 35 ps longer at its end (trunk 108.3
to 244.2 ps against 89.4 to 212.4 ps): ``clk`` missed 350 ps by 1.0 ps, and full load at TT read
12.963 mW, over 12.9 mW.
The latest register, ``u_lane1.g_slot[2].samples_register[49]``, took its clock from the pin to
the first repeater (154.6, 102.1 um) and the root buffer at the corridor's east edge (121.0, 104.8),
then 42 um west to the builder's first buffer at (78.9, 99.9), back 32 um east, north to (86.3,
167.7), south to its gate at (104.0, 139.1) and north again to its registers: the tree starts at
the registers' centroid, so a root away from it adds its distance to every path.

Run 3: the clock root at the centroid
=====================================

The root buffer moved into the channel between the lanes' corridor halves at the clock pin's
height (87.8, 104.8 um, ``clock_root_offset`` in ``flow/settings_tall.tcl``), where the tree
starts.
The run from the pin to the root is longer (81.4 ps against 71.1), the trunk shorter (86.5 to
227.3 ps), and the insertion 266.6 to 323.3 ps, 27.7 ps within 350 ps; full load read 12.839 mW.
The spare report on run 3's 10 x 15 grid found 16 cells at the strip's top under the SRAM blocks
up to 17.12 um from a group against the plan's 16 um: no row of grid points lay near the strip's
top (62.2 um, then 79.3 um over the SRAMs).

Run 4: the spare grid again
===========================

A grid of 11 columns and 13 rows (15.60 x 19.79 um) puts a row of points 9.5 um below the strip's
top and gives 111 groups, 1.18%; the worst logic cell lies 15.28 um from its group (plan 16 um)
and the worst channel cell 12.72 um (plan 22 um).
The tree read 272.1 to 325.0 ps with 52.9 ps of skew, and full load 12.855 mW at TT.
The flow's last setup figure is +11.6 ps (runs 1 to 3: +19.2 to +19.6 ps); the sign-off run
gives the sign-off figure (``runs/signoff-tall.txt``).

Port paths of run 4
===================

``make endpoint-report-tall STAGE=final``: the routed layout at SS with its extracted parasitics,
5% OCV, clocks propagated; slack, and the path's delay against its budget (ps).

.. table:: Port paths of layout run 4

   ===================================  =====  ======  =====  =============================================
   group                                slack  budget  delay  worst end
   ===================================  =====  ======  =====  =============================================
   ACK inputs                           356.5  480.8   124.1  ``u_ingress.u_port_gate`` enable
   ``ack_ready``                        333.2  437.4   104.2
   update outputs                       337.2  405.1   67.9
   ``upd_ready``                        102.4  566.8   464.8  ``u_egress.count[3]``
   ``upd_ready`` to lane 0's credit     145.3  552.8   407.8  ``u_credit0.credit_return``
   return
   ``upd_ready`` to lane 1's credit     265.7  540.8   274.8  ``u_credit1.credit_return``
   return
   AXI inputs                           610.8  1098.0  487.0  ``u_axi.axi_awready``
   AXI outputs                          218.1  465.1   247.0  ``axi_phase``
   ``scan_en`` to the scan flops        25.3   442.8   417.8  ``u_lane1.u_bbr.g_carried[5]`` scan enable
   ``scan_en`` to the clock-gate test   19.9   340.8   320.8  ``u_lane0.g_slot[3].u_samples_gate`` test
   enables                                                    enable
   ``scan_in``                          334.1  516.8   182.8
   ``scan_out``                         178.0  478.1   300.1
   ``rst_n``, ``ctl_rst_n``             827.3  907.9   80.7
   ===================================  =====  ======  =====  =============================================

``scan_en`` keeps +19.9 ps within the scan ports' functional budget of half the period (625 ps),
so the derivative keeps the 800 MHz part's budget; the sign-off run's worst setup end is +20.1 ps.

Tree settings tried and not taken
=================================

Each from layout run 2 or 3's placement, judged on the tree builder's own estimate and the power
table of the tree stage:

- Clusters bounded by 60 um in place of 40 um (``clock_sink_diameter``), since the registers of
  one gate lie farther apart than in the row: on run 3's placement the tree's buffers fell from
  1,065 to 923 and full load from 12.839 to 12.782 mW, but the builder's latency rose by 8 ps
  (303.7 to 341.7 ps against 293.9 to 333.9 ps). The insertion margin is the scarcer, so the 40 um stays.
- Copies of the clock gates at their registers (``-clone_clock_gates``, with the activity gates
  no longer held): 1,130 copies and 245 buffers, latency 277.1 to 303.3 ps, but every copy's
  clock pin toggles at idle: full load 15.06 mW and an idle ratio of 0.22 at TT on the tree
  stage's estimate (13.38 mW and 0.086 without copies).
- A skew aim of 70 ps in place of 60 ps: the builder's skew (40 ps) lies under both aims, and the
  tree came out the same as run 3's.

What limits the derivative
==========================

Full load at TT is met by 0.045 mW and ``clk`` insertion by 25 ps.
Both margins come from the floorplan: each lane joins two banks whose pin channels open about
100 um apart, so a gate's registers spread along the corridor (a slot-buffer entry of 48
registers spans 28 x 130 um against 38 x 12 um in the row), which costs about 230 more leaf
buffers than the 800 MHz part's tree and longer trunk and logic wires.
The tree builder's result moves by tens of picoseconds with small changes of placement (runs 1
and 2), so a later layout change of the derivative is to be judged on its clock report and power
table before sign-off.

What was run
============

Each run: ``make GRADE=tall final`` (8 threads), then ``make clock-report-tall`` and
``make power-tall`` (4 threads) on its routed layout, and ``make spare-report-tall`` on runs 3
and 4.
The region densities are from ``scripts/region_density.tcl`` on the first placement and on
``5_place``; the picture is ``make floorplan-image-tall``, reduced to 440 pixels.

.. figure:: layout-tall.png
   :width: 60%

   Layout run 4: lane 0 yellow, lane 1 cyan, egress magenta, control registers orange, AXI slave
   dark red, cube root blue, ingress green; rulers across the pin channels (14 um), the bank
   channels (15.024 um) and the corridor.
