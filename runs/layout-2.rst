============
Layout run 2
============

Run 1 met timing but left the units where the placer put them: lane 1's divider sat in the
south-west corner and the cube root in the south-east, and the clock root stood at the clk pin
on the south edge with the divider gate 70 um away, so the control clock's trunk took 204 ps.
Run 2 (flow of commit b0ff861, RTL of ae9bc47) bounds the first global placement by regions
found by instance name and sized by each unit's area, and fixes a BUFx16f root buffer with the
divider gate beside it at the centre of the logic strip.

The placer closes a region to every other cell, so tiling the whole strip stopped placement
(GPL-0301: 155 um2 of cells of no unit had 132 um2 of room); an 8 um channel between the lanes
takes those cells, the synchronizers and the root.
The regions are dropped before timing-driven placement, which was judged at the place stage on
one netlist:

.. table:: Place-stage figures by region use

   ===========================================  =============  ===================
   version                                      setup (ps)     wire length (um)
   ===========================================  =============  ===================
   no regions (run 1 scripts)                   +31.5          693,000
   regions for the first placement only (kept)  +53.7          625,000
   regions also in timing-driven placement      +42.7          784,000
   ===========================================  =============  ===================

.. table:: Run 1 against run 2 (the flow's own extraction)

   ==============================  ================  ==============
   figure                          run 1             run 2
   ==============================  ================  ==============
   setup, hold (final)             +21.2, +4.7 ps    +23.8, +5.1 ps
   clk insertion, skew             257-302, 45 ps    225-270, 46 ps
   ctl_clk insertion, trunk        283-299, 204 ps   240-248, 65 ps
   global-route overflow (tracks)  2                 14
   router violations               0                 0
   hold cells                      3,298             3,856
   ==============================  ================  ==============

The worst path at global placement became the credit path from the ingress read pointer to the
egress credit counters, whose flops now stand about 230 um apart; timing-driven placement
closes it, but it is a one-cycle path across the die that the RTL could register.
1,644 of the hold cells sit on the BBR filter registers of the two lanes; that was not pursued.
No sign-off run was made on run 2.
