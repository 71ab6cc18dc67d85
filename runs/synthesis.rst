=========
Synthesis
=========

Cells and flops by unit in the synthesis of layout run 4 (RTL of commit 77d7572, SS corner,
``make synth``), which sized the outline, and the lane-count decision that followed.

.. table:: Cells, flops and standard-cell area by unit

   =====================  ======  ======  ===========
   unit                   cells   flops   area (um2)
   =====================  ======  ======  ===========
   u_lane0, u_lane1       30,135  9,688   5,111.0
                          30,184  9,688   5,118.9
   of a lane: u_cubic     9,494   2,598   1,623.1
   u_bbr                  8,527   2,877   1,364.6
   u_div                  6,159   1,332   939.1
   u_commit               1,787   312     280.2
   u_issue, u_inflight    631     248     115.8
   u_egress               3,336   2,075   772.5
   u_cbrt                 2,878   202     367.3
   u_csr                  2,669   730     413.3
   u_ingress              1,409   1,084   347.1
   u_axi                  293     104     47.0
   u_clk_div, u_rst_sync  10      6       2.3
   top-level logic        1,693   0       107.9
   total                  72,607  23,577  12,287.3
   =====================  ======  ======  ===========

``NUM_LANES`` stays 2: one lane issues at most one event every second cycle, so 800 million
events per second need both, and one lane would fail the throughput target by half.
The count is above the estimate of 50,000 placed cells (84,334 placed with scan, tree and hold
cells) and within the ceiling of 100,000; the specification, section Budgets, gives the reason.
The outline, sized from this area at 53% and 3:2, is a core of 267.30 x 178.20 um in a die of
271.62 x 182.52 um.

.. table:: Early power on the synthesized netlist, TT, no parasitics, standard cells (mW)

   ========================================  =======  ========  ========
   netlist                                   idle     quarter   workload
   ========================================  =======  ========  ========
   RTL of ae9bc47, valid chains ungated      0.653    2.909     8.679
   RTL of 77d7572, valid chains gated        0.231    2.874     8.758
   ========================================  =======  ========  ========

The synthesized netlist has no clock tree, so these figures leave out most of the idle power;
the routed figures are in the record of run 3 and run 4.
