=================================
Layout run 1 of the 900 MHz grade
=================================

Run 1 of the grade is the layout of the 900 MHz part of release 1.3: the RTL of release 1.2
(commit 9aa0eb6, unchanged), synthesized at 1.111 ns at the high effort, laid out in the outline,
floorplan, pins and spare-cell plan of release 1.2 with the grade's functional constraints
(``constraints/gharial_cce_900_func.sdc``) and the flow's settings unchanged
(``flow/settings_900.tcl`` sets nothing over ``flow/settings.tcl``).
It was built from commit cde9353 with 8 threads (``make GRADE=900 final``, then ``handoff`` and
``handoff-commit``) in 16 minutes from synthesis to the final database, while a sign-off run of
the other part's configuration and other jobs shared the machine.
``signoff run signoff/gharial_cce_900.toml -j 4 --record`` on that layout ended in SIGNOFF PASS
(29 passed; frozen, antenna, levels, faults and record not applicable; 45 minutes), with every
goal met; ``runs/signoff-900-1.txt`` holds its verdict lines and figures and ``runs/signoff.csv``
its recorded figures.
``runs/measure-900-1.txt`` holds the project's own measurements on the same layout.
The trial before it (``runs/trial-900.rst``) laid out the same RTL synthesized at the default
effort, up to the clock tree.

Synthesis and floorplan
=======================

At the default effort the trial's synthesis at 1.111 ns gave 11,162 um2 of cells, 203 um2 more
than the 800 MHz part's 10,959 um2, and its first global placement read 54.06% of the fixed core,
over the floorplan check's 54.00%.
At the high effort (``SYNTH_OPTIONS`` in the Makefile, the grade only) synthesis searches longer
(50 s in place of 20) and gives 10,971 um2 in 68,963 cells, 12 um2 more than the 800 MHz part,
meeting 1.111 ns by its own estimate with 1 ps to spare.
The first global placement then reads 12,335.9 um2 of cells, 53.63% of the core (``make
check-floorplan-900``: PASS), and the floorplan, regions, channels, pins and spare groups of
release 1.2 are kept as they are.

Stages
======

.. table:: Flow figures of run 1 (SS for setup, FF for hold; placement estimates up to the tree, global routes at ``7_global_route``, extraction from ``10_eco`` on)

   ==================  ==========  =========  ======================================================
   stage               setup (ps)  hold (ps)  threshold plan: cells R, L, SL after; leakage at SS
   ==================  ==========  =========  ======================================================
   ``5_place``         +36.3       -1.7       repair only
   ``6_cts``           +4.0        +8.2       63,907, 9,207, 4,261; 771.3 -> 521.3 uW
   ``7_global_route``  +12.4       +8.1       65,521, 8,443, 3,987; 680.3 -> 471.3 uW
   ``10_eco``          +19.5       +8.15      67,342, 7,353, 3,290; 471.3 -> 429.3 uW (hold 4.9 before)
   ``10_eco_shift``    +7,458      +8.0       hold only, shift mode (5.3 before)
   ``final``           +19.5       +8.15      77,997 placed cells
   ==================  ==========  =========  ======================================================

The tree builder gave 276.4 to 311.9 ps of latency and 35.5 ps of skew by its own estimate.
Every repair stage ends at or above the hold margin of 8 ps of ``flow/settings.tcl``, in both
modes.

Results
=======

.. table:: Figures of run 1 against layout run 11 (release 1.2, 800 MHz)

   ======================================  ========================  ========================
   figure                                  layout run 11 (1.25 ns)   grade run 1 (1.111 ns)
   ======================================  ========================  ========================
   setup slack, SS (sign-off)              +24.5 ps                  +18.2 ps
   setup slack, SS (flow extraction)       +18.9 ps                  +19.5 ps
   hold slack, FF (sign-off)               +7.0 ps                   +7.2 ps
   shift mode, setup and hold (sign-off)   +7.23 ns, +7.0 ps         +7.46 ns, +7.2 ps
   placed cells                            78,024                    77,997
   placed standard-cell area               13,043 um2                13,071 um2
   die                                     45,821 um2                45,821 um2, same LEF
   cells RVT, LVT, SLVT                    70,857, 4,992, 2,175      67,354, 7,353, 3,290
   SLVT share                              2.79%                     4.22%
   leakage at SS, full load                0.395 mW                  0.499 mW
   full load, SS and TT                    10.19 mW, 12.35 mW        11.81 mW, 14.20 mW
   idle and quarter ratios, SS             0.112, 0.384              0.124, 0.391
   idle and quarter ratios, TT             0.081, 0.362              0.092, 0.369
   hold cells in the final netlist         849                       798
   clk insertion, registers                240.7 to 289.6 ps         252.8 to 302.0 ps
   clk insertion, SRAM clock pins          234.0 to 248.9 ps         248.6 to 274.4 ps
   clk skew with the SRAM pins             55.6 ps                   53.4 ps
   ctl_clk insertion, skew                 247.7 to 251.6, 3.9 ps    252.7 to 269.9, 17.2 ps
   static IR drop, worst rail              0.70%                     0.72% (VSS, 5.05 mV)
   events per us (sign-off bench)          800                       900.1
   ======================================  ========================  ========================

The worst setup end at sign-off is the port path from ``upd_ready`` to the egress FIFO's count
register (``u_egress.count[3]``, +18.2 ps); the worst register-to-register path is CUBIC's
congestion scale into the cube root (+19.6 ps, 24 cells, ``make worst-paths``).
The worst hold end is a scan link between two slot-buffer registers of lane 0 (+7.2 ps at FF).
The power figures are standard-cell power from ``make power-900`` over 2,000 cycles of 1.111 ns
(2,222 ns) of each workload, with the SRAMs left out; the full load is 15.8 pJ an event at TT.
The grade's leakage at SS is 0.50 mW, of which the 3,290 SLVT cells (4.2% of the cells) take
0.24 mW.

The power ratios were also read on the saved stages before routing (``make power-stage-900``,
wires estimated from the placement or the global routes), since at SS the quarter ratio limits
the faster flavours (design review, Release 1.3 plan, S3):

.. table:: Standard-cell power at SS by stage of run 1 (mW; ratios of full load)

   ==================  =========  =====  =======  ==================
   stage               full load  idle   quarter  leakage, full load
   ==================  =========  =====  =======  ==================
   ``6_cts``           12.14      0.133  0.397    0.60
   ``7_global_route``  12.10      0.128  0.394    0.55
   routed (``final``)  11.81      0.124  0.391    0.50
   ==================  =========  =====  =======  ==================

Port paths
==========

``make endpoint-report-900 STAGE=final`` reads the routed layout with its SPEF at SS.
The two port paths that the review named (design review, Release 1.3 plan, S5) are closed by
placement, sizing and flavours, with no change to the RTL:

.. table:: Port paths of run 1 at SS with extracted parasitics (ps)

   ===================================  =====  ======  =====  =====  ==========================================
   path                                 slack  budget  delay  cells  end
   ===================================  =====  ======  =====  =====  ==========================================
   ``upd_ready`` to the egress FIFO     +20.2  426.4   405.4  8      ``u_egress.count[3]``
   ``upd_ready`` to lane 0's credit     +54.1  406.1   352.1  6      ``u_credit0.credit_return``
   return
   ``scan_en`` to the clock-gate        +21.5  441.4   420.4  7      ``u_lane1.u_cubic.u_mul_scale`` partial gate
   enables
   ``scan_en`` to the scan flops        +35.0  503.9   468.9  12     ``u_lane1.event_s3[44]``
   ===================================  =====  ======  =====  =====  ==========================================

The budget is the time from the arrival at the start pin to the required time at the end, so
the scan paths have 60% of the period after the neighbour's 40% (integration notes, The 900 MHz
grade).
In layout run 11 the credit return took 537 ps of path and setup; in this run the same path is 6
cells and 352 ps, with 51 ps of setup.

DRC
===

The DRC budget of release 1.2, the default draw and seeds 1 to 4 (``make drc-draws-900``), was
drawn on this layout: all five passed with no violation, and together they checked 257 of the
486 windows, 211 of 243 in the logic strip, 24 of 27 in the AXI gap and 22 of 216 in the SRAM
row.
The release notes list the windows that no draw took.
