====
Runs
====

Every layout run that decided something, with the figures of the flow's own analysis (SS for
setup, FF for hold), or of the sign-off run where one was made (runs 4, 6, 7 and 9).
Run 5 repeats run 4's placement (RTL of 77d7572) with the new hold repair; run 6 is the closure
RTL from synthesis, the layout of release 1.0; run 7 keeps run 6's placement and changes the
clock gates, the clock slew aim and the threshold flavours for power at SS, and is the layout of
release 1.0.1.
Runs 8 and 9 are the release 1.1 RTL (commit 447b075) in the outline sized again from it; run 8
has the tree settings of run 7, and run 9, with a skew aim of 60 ps, is the layout of release
1.1, which the repository hands off.
Run 10 is run 9 with the spare cells and the final ECO stage's hold repair up to the flow's
margin, judged by part of the sign-off (slack, electrical, equivalence, placement).
Run 11 is the release 1.2 RTL (commit 9aa0eb6, carry-save arithmetic) with 110 spare groups and
the hold margin held in both modes, the layout of release 1.2. The rows eco-1 and eco-2 are the
metal-only ECOs of ``make eco-metal`` on runs 10 and 11, signed off by
``signoff/gharial_cce_eco.toml``.
A record of each run beside this file gives the failing paths or report lines, the diagnosis
and the fix that followed.

.. table:: Layout runs

   ======  ==========  ================  =========  =======  ========  ========  ============  ========================
   run     commit      stage reached     WNS (ps)   TNS      hold      overflow  DRC markers   standard-cell area (um2)
                                                                       (ps)
   ======  ==========  ================  =========  =======  ========  ========  ============  ========================
   1       c8ebe55     GDS, sign-off     +21.2      0        +4.7      0.10      103 (M6.W.2)  15,090
   2       b0ff861     GDS               +23.8      0        +5.1      0.0975    not run       15,226
   3       b0ff861     GDS, sign-off     +26.4      0        +3.8      0.0971    not run       15,020
   4       82dc49d     GDS, sign-off     +44.4      0        +3.7      0.0971    0             15,020
   5       37e0fc7     routed            +25.4      0        +2.8      not read  not run       15,035
   6       a9420f4     GDS, sign-off     +35.3      0        +3.9      13 edges  0             15,796
   7       2ce6eec     GDS, sign-off     +24.4      0        +6.7      13 edges  0             15,818
   8       447b075     routed            +19.7      0        +4.6      not read  not run       12,835
   9       7bd2335     GDS, sign-off     +24.9      0        +3.8      17 edges  0             12,772
   10      33ef35e     GDS, part of      +12.6      0        +7.0      22 edges  not run       12,817
                       sign-off
   eco-1   75ebe4c     ECO, sign-off     +9.8       0        +7.0      not read  0             12,817
   11      642e2e8     GDS, sign-off     +24.5      0        +7.0      not read  0             13,043
   eco-2   8bfa234     ECO, sign-off     +24.5      0        +7.0      not read  0             13,043
   ======  ==========  ================  =========  =======  ========  ========  ============  ========================

The 900 MHz grade of release 1.3 has runs of its own, at a core clock of 1.111 ns, on the same
RTL (commit 9aa0eb6) and outline. The trial (``trial-900.rst``) lays out the RTL synthesized at
the default effort up to the clock tree and reads every endpoint and port path; run 1 of the
grade (``layout-900-1.rst``) is the grade's layout in release 1.3, signed off by
``signoff/gharial_cce_900.toml`` (``signoff-900-1.txt``; own measurements in
``measure-900-1.txt``; its rows in ``signoff.csv`` are named ``gharial_cce_900``).

.. table:: Layout runs of the 900 MHz grade

   =========  ==========  ================  =========  =======  ========  ============  ========================
   run        commit      stage reached     WNS (ps)   TNS      hold      DRC markers   standard-cell area (um2)
                                                                (ps)
   =========  ==========  ================  =========  =======  ========  ============  ========================
   trial      969ce3e     clock tree        +10.2      0        +8.0      not run       12,527 at the first
                                                                                        placement (54.06%)
   900-1      cde9353     GDS, sign-off     +18.2      0        +7.2      0             13,071
   =========  ==========  ================  =========  =======  ========  ============  ========================

The trial's figures are the flow's own at the tree stage (placement estimates); run 1's are the
sign-off run's.
``signoff-900-1.5.1.txt`` holds the grade's sign-off for release 1.5.1 at commit fc17df4: run 1
and its revision-B layout rebuilt byte for byte, their functional SDC views written from the
grade's constraints, the SDC view check before and after, and SIGNOFF PASS of both
configurations with ``--release``.

The tall derivative of release 1.5 (``gharial_cce_tall``, the revision-B RTL in a 2:3 outline)
has runs of its own at 1.25 ns. The trial (``trial-tall.rst``, picture ``trial-tall.png``) is the
plan's first floorplan with nothing tuned; runs 2 to 4 (``layout-tall.rst``, picture
``layout-tall.png``) change the spare grid and the clock root's place, and run 4 is the
derivative's layout in release 1.5, signed off by ``signoff/gharial_cce_tall.toml``
(``signoff-tall.txt``; its rows in ``signoff.csv`` are named ``gharial_cce_tall``). Each row's
setup and hold are the flow's own on the routed layout; run 4's sign-off run read +20.1 ps and
+7.0 ps.

.. table:: Layout runs of the tall derivative

   =====  ============================  ================  =========  ========  ============  =============
   run    scripts                       stage reached     WNS (ps)   hold      DRC markers   ``clk``
                                                                     (ps)                    insertion (ps)
   =====  ============================  ================  =========  ========  ============  =============
   1      45ca844, 11 x 15 grid         routed            +19.2      +8.2      0 (router)    315.9
   2      45ca844                       routed            +19.3      +8.1      0 (router)    351.0
   3      45ca844, root at centroid     routed            +19.6      +8.2      0 (router)    323.3
   4      3173c72                       GDS, sign-off     +11.6      +8.2      0             325.0
   =====  ============================  ================  =========  ========  ============  =============

``runs/signoff-release-1.3.txt`` holds the release run of commit fb73ec3 (release 1.3): a fresh
clone rebuilt layout run 11, ECO run 2 and run 1 of the grade from synthesis byte for byte
(netlists, SPEF and DEF), and ``signoff run --release`` of the three configurations ended in
SIGNOFF PASS with every recorded figure within 2%.

The area is the sign-off run's standard-cell area where one was made, else the flow's final
design area less the eight SRAMs; run 8's is that of ``make cell-mix``, which counts the same
cells.
Run 3's sign-off stopped at the netlist reader (see its record), so it has no DRC figure.

``runs/signoff-release.txt`` holds the release run of commit 54c1b46: a fresh clone rebuilt
layout run 6 from synthesis byte for byte (netlist and SPEF), and ``signoff run --release`` on it
ended in SIGNOFF PASS with every recorded figure within 2%.

``runs/signoff-release-1.0.1.txt`` holds the release run of commit 7b18a13 (release 1.0.1): a
fresh clone rebuilt layout run 7 from synthesis byte for byte (netlist and SPEF), and
``signoff run --release`` on it ended in SIGNOFF PASS with every recorded figure within 2%.
``runs/signoff-release-1.0.1-02adadf.txt`` holds the same run repeated on a second machine on a
fresh clone of 02adadf, with the same netlist, SPEF, verdicts and figures.

``runs/signoff-release-1.1.txt`` holds the release run of commit ae0fcef (release 1.1): a fresh
clone rebuilt layout run 9 from synthesis byte for byte (netlist and SPEF), and ``signoff run
--release`` on it ended in SIGNOFF PASS with every recorded figure within 2%.

``runs/signoff-release-1.2.txt`` holds the release run of commit f675761 (release 1.2): a fresh
clone rebuilt layout run 11 and ECO run 2 from synthesis byte for byte (netlist, SPEF and DEF), and
``signoff run --release`` of both configurations ended in SIGNOFF PASS with every recorded figure
within 2%.

``runs/signoff-run9.txt`` and ``runs/measure-run9.txt`` hold the sign-off run and the own
measurements of layout run 9 (release 1.1), and ``runs/signoff-run11.txt`` and
``runs/measure-run11.txt`` those of layout run 11 (release 1.2).
``runs/eco-2.rst`` and ``runs/signoff-eco2.txt`` record the metal-only ECO of release 1.2 on
layout run 11 and its sign-off run.
``runs/drc-eco-2.rst`` records the draws of the drc check that checked every window of that ECO's
changed wires.

``runs/eco-1.rst`` records the first metal-only ECO (``make eco-metal``): one register's input
cone rebuilt on spare cells of the release 1.2 spare-cell layout, eight nets routed again and the
rest of the layout kept, judged by ``signoff/gharial_cce_eco.toml``.

``runs/hold-cause.rst`` traces the 627 hold cells that layout run 7 added to its changes, with
three runs that each leave one change out (flow analysis only, not signed off).

``runs/shift-views.rst`` records the first shift-mode timing models, on the 1.1 layout rebuilt for
release 1.2: why the flops behind the clock gates needed additions to the model's constraints, and
the models' scan-port arcs against the sign-off run's shift-mode slacks.

``runs/drc-draws-1.1.rst`` holds the first draws of the drc check beyond its default sample,
on the layout of release 1.1: the time and memory of a draw, and the windows that three draws
covered by region.
The draws of release 1.2 on layout run 11, the fixed budget of the default draw and seeds 1 to 4,
are tabulated in the release notes (``doc/release_drc_coverage.rst``, written by ``make
drc-draws``).

``runs/power-run6.txt`` holds ``make power`` at SS and TT on the layout of release 1.0, which
fails at SS.

``runs/signoff.csv`` holds the main figures of the last recorded sign-off run, which the
sign-off command compares each new run against.
``runs/layout.png`` is the picture of the last layout.
The release notes take their tables of figures and views from the build of the released layout
(``make release-figures`` and ``make release-views``), not from this folder.
