=======================================
Hold cells of layout run 7, by cause
=======================================

Layout run 7 (release 1.0.1) carries 1,983 hold cells in its final netlist, against 1,356 in
layout run 6 (release 1.0). Run 7 changed three things from the clock tree on (``runs/layout-7.rst``):
the threshold plan by slack, every activity clock gate held as ICGx5 in LVT, and a clock slew
aim of 60 ps in place of 50. These runs separate the three.

Runs
====

Each run is a copy of commit 02adadf (the flow of release 1.0.1) built from synthesis in an empty
build folder with ``make final PNR_THREADS=4 SYNTH_THREADS=4``, with one change to the flow
scripts where the table says so. The changes were made in the copy only; none of them is in
the repository.

- A: no change. Its netlist is byte for byte that of the release run with 8 threads (layout
  run 7).
- B, no threshold plan: ``leakage_margin`` in ``flow/settings.tcl`` set to 100,000 ps at each
  stage, so that no cell has the slack to be swapped.
- C, the tree of run 6: ``clock_max_slew`` set to 50, and the loop of ``flow/cts.tcl`` that
  sets and holds the activity gates skipped (a ``continue`` after ``incr gates``), so that the
  tree builder sizes the gates as in run 6; the threshold plan runs.
- D, held gates with the slew aim of run 6: ``clock_max_slew`` set to 50; the gates are held
  and the threshold plan runs.

Hold cells are cells of the kit's HB kinds in ``final.def``, counted and traced to their ends by
``scripts/hold_cells.tcl`` (``make hold-cells``). The inserted counts are the hold repair's
``RSZ-0032`` lines in the stage logs. Slack is the flow's final analysis (SS setup, FF hold),
not a sign-off run; none of B, C and D was signed off.

.. table:: Hold cells by run (flow analysis, 23 December 2026)

   ===  ==========  =========  =================  ====================  ==========  =========  ========
   run  activity    slew aim   threshold plan     inserted (tree /      final       setup      hold
        gates       (ps)                          global route / ECO)   hold cells  (ps)       (ps)
   ===  ==========  =========  =================  ====================  ==========  =========  ========
   A    held ICGx5  60         yes                1,695 / 224 / 124     1,983       +18.7      +8.05
   B    held ICGx5  60         no                 1,718 / 219 / 130     2,026       +40.7      +8.08
   C    free        50         yes                1,082 / 198 / 0       1,296       +19.0      +3.91
   D    held ICGx5  50         yes                1,512 / 297 / 201     1,979       +20.0      +8.05
   ===  ==========  =========  =================  ====================  ==========  =========  ========

Before the hold repair of the tree stage, the worst hold slack was -65.2 ps in A and B, -58.0 ps
in D and -42.2 ps in C.

Finding
=======

The held activity gates account for the increase. Without them (C) the layout carries 1,296
hold cells, near run 6's 1,356; with them, at either slew aim (A, D), 1,979 or 1,983. The
threshold plan does not add hold cells: without it (B) there are 43 more. The slew aim moves
hold cells between stages (1,512 at the tree stage with 50 ps, 1,695 with 60 ps) but not their
final number.

Traced to their ends (``make hold-cells`` with ``LEVELS=2``), the added cells sit mostly on
the data inputs of lane 0's BBR unit, 502 in A against 100 in C, and of the ingress registers,
241 against 153 (222 and 19 behind logic and behind the ACK input ports in A; 59 and 94 in C).
Other units differ by less than 40. The worst hold path before repair in A (tree stage,
``6_cts_before_repair.rpt``) runs from the ``ack_data`` input into an ingress register whose
clock passes the ingress port gate and two buffers below it and arrives at 354.4 ps, 69.6 ps
after the register pin from which the input's budget counts (284.7 ps). A gate held at one
clock pin makes the tree builder add buffers below it, so the registers behind a held gate are
clocked later than those beside them without a gate. This was not examined path by path beyond
these counts.

In C the leakage at SS after the threshold plan was 410 uW by the flow's estimate against
332 uW in A, and the tree builder had again sized the gates as in run 6: of the 276 gates in
its final layout (the clock divider's among them), 119 have two clock pins and 126 are SLVT.
The held gates are kept for the idle power at SS (specification, Clocking). The hold cells cost
what release 1.0.1's figures already include: hold at FF is +6.7 ps at sign-off, and every
power target is met with them.
