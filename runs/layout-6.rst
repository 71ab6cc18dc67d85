============
Layout run 6
============

Run 6 is the layout of the closure RTL, taken from synthesis: the CUBIC datapath for the usual
constants (commit 40a5259), the ports that refuse transfers before the logic behind them takes
a reset and the registered credit return (f58e92a), the hold repair of missed ends with an 8 ps
margin and ``axi_phase`` timed against ``clk`` (afc1f3a, 37e0fc7), and the outline sized again
at 53% (3c14112, 947ad83).
Its hand-off views were committed at a9420f4, and ``signoff run signoff/gharial_cce.toml -j 4
--record`` on that commit ended in SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and
record not applicable; 52 minutes).
``runs/signoff-run6.txt`` holds the verdict lines and notes of that run, and
``runs/measure-run6.txt`` the project's own measurements on the same layout.
The flow ran with 8 threads (``make PNR_THREADS=8 final``), synthesis with 4; the layout took
about 15 minutes from synthesis to the final database.

Outline
=======

Synthesis gave 78,207 cells, 23,804 flops and 13,061 um2 of standard cells (12,287 um2 in run 4).
With the chained flops counted at the size of their scan twins and the eight SRAMs, the core at
53% is 271.782 x 181.17 um (671 rows of 5,033 sites, 52.9%) and the die 276.102 x 185.49 um,
51,214 um2 against the limit of 52,000.
The floorplan check (``make check-floorplan``) holds the aspect ratio and the utilization.

Results
=======

.. table:: Figures of run 6 against run 4

   ===================================  ====================  ====================
   figure                               run 4                 run 6
   ===================================  ====================  ====================
   setup slack, SS (sign-off)           +44.4 ps              +35.3 ps
   setup slack, SS (flow extraction)    +26.4 ps              +23.1 ps
   hold slack, FF (sign-off)            +3.7 ps               +3.9 ps
   hold slack, FF (flow extraction)     +3.8 ps               +5.0 ps
   shift mode, setup and hold           +7.38 ns, +3.7 ps     +7.41 ns, +3.9 ps
   hold cells                           3,991                 1,354
   clk insertion, registers             257.1 to 312.1 ps     247.2 to 298.8 ps
   clk insertion, SRAM clock pins       237.9 to 294.7 ps     238.2 to 242.6 ps
   clk skew with the SRAM pins          74.2 ps               60.7 ps
   clk skew, registers only             55.0 ps               51.6 ps
   ctl_clk insertion, skew              251 to 269 ps, 18.1   247.5 to 259.9, 12.4
   placed cells                         84,334                88,657
   SLVT share, gated flops              7.1%, 99.5%           6.75%, 99.45%
   static IR drop (VDD)                 0.73%                 0.66% (4.6 mV)
   idle, quarter, full load (mW)        1.750, 5.495, 14.198  1.462, 5.368, 14.390
   idle and quarter-load ratios         0.123, 0.387          0.102, 0.373
   DRC, router violations               0, 0                  0, 0
   ===================================  ====================  ====================

The sign-off slacks are from the sign-off run with its own extraction; the flow's figures from
the flow's extraction in the final stage.
The clock figures are arrivals at SS with the SDC's derates from ``make clock-report``.
The power figures are standard-cell power at TT from the bench's activity on the routed netlist
(``make power``), and the SRAM figures under them rest on the abstract model.

Hold cells, skew and hold slack
===============================

The record of layout run 5 gives the cause of run 4's hold cells: the repair padded ends that
already met hold, most of them on the BBR carried banks, and the SRAM clock arrival was not the
cause (the read paths meet hold at FF by about 160 ps before repair).
With repair of missed ends only and an 8 ps margin, run 6 took 1,122 hold cells at the tree step
and 232 at global route, 1,354 in all against 3,991 in run 4.
The clk skew counting the SRAM clock pins fell from 74.2 to 60.7 ps, and the FF hold slack at
sign-off is +3.9 ps against +3.7 ps.
The ECO stage found nothing to repair (setup +23.1 ps, hold +5.1 ps before repair).

Worst paths
===========

``make worst-paths`` on the routed layout with the flow's parasitics, one session a mode and
corner (the number of cells counts the cells on the data path):

.. code-block:: none

   mode   check  corner  slack ps cells  from unit to unit   startpoint -> endpoint
   func   setup  SS       23.3    26  u_lane1   u_lane1   u_lane1.u_cubic.bytes_s10[18]/QN -> u_lane1.u_cubic.u_mul_increment.high_product[37]/D
   func   hold   FF        5.0     0  u_axi     u_csr     u_axi.axi_rdata[15]/QN -> u_csr.g_access_word[1].filter_value[5]/SI
   shift  setup  SS     7578.7     6  port      u_egress  upd_ready -> u_egress.u_port_gate.g_cell.u_cell/ENA
   shift  hold   FF       11.5     1  u_rst_sync u_rst_sync u_rst_sync.core_sync_n[0]/QN -> u_rst_sync.core_sync_n[1]/D

The functional setup path is the first stage of the CUBIC increment multiply (window difference
times bytes acked, 32 x 16 bits of the 32 x 32 product), 26 cells deep: the partial-product tree
and its final add fill the cycle, and only a third stage would lift it.
The functional hold path is a scan link from the AXI read data register into a control register
of the next chain position, with no logic between; it is limited by the clock skew between the
two gated branches.
The shift-mode setup path is the update port's ready input to the egress clock gate, which has
the shift mode's 2 ns input budget and most of the 10 ns period to spare.
The shift-mode hold path is the core reset synchronizer's two stages, back to back by design.

Power by component
==================

.. table:: Standard-cell power by component at TT (mW), run 6

   ===============  =======  =======  ========
   component        idle     quarter  workload
   ===============  =======  =======  ========
   clock tree       1.129    1.713    2.837
   clock gates      0.126    0.231    0.354
   flops            0.101    2.069    6.316
   logic            0.106    1.355    4.883
   total            1.462    5.368    14.390
   ===============  =======  =======  ========

The quarter-load ratio moved from 0.387 to 0.373: full load rose by 0.19 mW with the wider CUBIC
datapath, and quarter load fell by 0.13 mW, with 2,637 fewer hold cells on the carried banks.
Run 4 has no table by component, so how the change splits between these two causes was not
measured.
At quarter load the clock tree takes 32% and the flops 39% of the standard-cell power.
