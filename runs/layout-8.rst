============
Layout run 8
============

Run 8 is the first layout of the release 1.1 RTL (commit 447b075): one slot buffer per lane in
place of the lane's slot buffer, the CUBIC slot file and the BBR carried banks, and the
constants read from the event's bank at the stage that uses them (specification, section Slot
buffer and stage plan).
Synthesis gives 67,357 cells, 16,652 flops and 10,833 um2 of standard cells (release 1.0.1:
78,207, 23,804 and 13,061), and the outline was sized again from it at 53%: a core of
256.77 x 171.18 um in a die of 261.09 x 175.50 um (45,821 um2, against 51,214).
Every other setting is that of layout run 7, the clock tree's skew aim of 40 ps included.
The flow ran with 8 threads (``make PNR_THREADS=8 final``) in 8 minutes 46 seconds.

Run 8 met every target of release 1.1 by the project's own measurements (``make measure``), but
two of them with little margin, and its clock report showed the cause of both; it was therefore
not signed off, and run 9 changes the skew aim alone.

.. table:: Figures of run 8 (flow extraction and ``make measure``)

   ===================================  ==============================================
   figure                               run 8
   ===================================  ==============================================
   setup slack, SS                      +19.7 ps (CUBIC square multiply, 23 cells)
   hold slack, FF                       +4.6 ps (commit register to an SRAM data pin)
   shift mode, setup and hold           +7.45 ns, +15.0 ps
   placed cells, standard-cell area     75,880, 12,835.0 um2
   cells LVT, RVT, SLVT                 5,010, 69,376, 1,494 (SLVT 1.97%)
   gated flops                          99.21%
   clk insertion, skew                  257.7 to 299.8 ps, 42.1 ps
   trunk buffers above the gates        126
   idle, quarter, full load, SS (mW)    1.359, 4.142, 10.481; ratios 0.130, 0.395
   idle, quarter, full load, TT (mW)    1.311, 4.816, 12.783; ratios 0.103, 0.377
   ===================================  ==============================================

The quarter-load ratio at SS (0.395 against 0.40) and the full load at TT (12.78 against
12.9 mW) were the narrow ones.
At idle at SS the clock tree took 0.855 mW, against 0.659 mW in run 7 on a larger die with more
flops, and the power table by clock level showed 126 buffers above the activity gates (63 in
run 7) taking 0.830 mW.
A walk of the clock network from the ``clk`` port to the gates found most of them at the fourth
level, where 76 buffers drove two or three gates each, and 65 gates at the sixth and seventh
levels, under the buffers that balance the shallow gated branches against the deep ones.
Below its skew aim the tree builder balances the gated branches by delay above the gates, where
it toggles at idle as at full load.
The skew limit is 80 ps, and run 7 had 60.3 ps; run 9 raises the aim from 40 to 60 ps.
