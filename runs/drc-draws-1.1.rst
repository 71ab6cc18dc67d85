===================================
DRC draws on the release 1.1 layout
===================================

The drc check of the sign-off command ran three times on the layout of release 1.1 to
build and measure ``make drc-draws``: the default draw and seeds 1 and 2. The layout was
rebuilt in a separate folder from commit 35bd8ec, whose design files are those of ae0fcef,
and its LEF is equal to the committed view. The folder was passed with ``-D layout=...``,
and the configuration's ``[files]`` took it, since the clone had no ``build/flow``.
The default draw ran alone first, to measure it, then seeds 1 and 2 side by side::

   python3 scripts/drc_draws.py --out build/drc --gds LAYOUT/gharial_cce.gds --seeds default \
       run --config signoff/gharial_cce.toml -D layout=LAYOUT --parallel 1
   python3 scripts/drc_draws.py --out build/drc --gds LAYOUT/gharial_cce.gds --seeds "1 2" \
       run --config signoff/gharial_cce.toml -D layout=LAYOUT --parallel 2
   make drc-coverage DRC_LAYOUT=LAYOUT DRC_SEEDS="default 1 2"

Time and memory
===============

With ``-j 1`` the deck runs on one window at a time. A sample of the draw's processes every
5 s read 1.00 cores for the whole run, and the draw's CPU time equals its wall time. The
largest process of a draw reached 3.0 to 3.1 GB. A window took 33 s on average and at most
47 s; the few short ones, of a few seconds, are windows over the macros with cuts under 1 MB.
About two minutes of each draw go to reading the layout and holding the GDS to the database
before the first window.

.. table:: Draws

   =======  ========  ============  ==================
   draw     time (s)  CPU time (s)  largest process
   =======  ========  ============  ==================
   default  3,448     3,446         3,018 MB
   seed 1   3,278     3,277         3,079 MB
   seed 2   3,390     3,389         3,131 MB
   =======  ========  ============  ==================

A draw therefore takes about 57 minutes of one core (in the release run of 1.1 the drc check
took 2,363 s with ``-j 4``, beside the other checks). The
budget of 17 draws, four at a time, needs five rounds, about 4 hours 45 minutes of four cores.
Two rounds of four, the default draw and seeds 1 to 7, fit in about 2 hours.

Coverage
========

ECO mode
========

There is no ECO layout yet, so ``make drc-eco`` was run on these draws with two lists of
nets of the same layout, to see both outcomes. Three nets of the AXI read response
(``_0001_`` to ``_0003_``) have wires in windows (13, 13) and (14, 14), both checked by the
default draw, and the step passed. A net of lane 1's BBR unit (``u_lane1.u_bbr._0001_``) and
the ``clk`` port net have wires in windows (13, 0) and (13, 5), which none of the three draws
took, and the step failed with "2 of 2 windows of the changed wires unchecked; add draws".

Table
=====

The table below is ``build/drc/coverage.rst`` as the script wrote it. Every draw passed with
no violation. Three draws checked 212 of the 486 windows: 172 of 243 in the logic strip, 23 of
27 in the AXI gap, and 17 of 216 in the SRAM row. Each seed added fewer new windows (67, then
47). The draw weights a window by its signal wiring, and the windows over the macros carry
little, so each draw takes only 3 to 8 of the SRAM row's 216 windows. More seeds of the same
draw will leave most of the SRAM row unchecked.

Draw budget, fixed beforehand: the default draw and the seeded draws 1, 2, of a budget of 16 (seeds 1 to 16), 4 at a time. The die has 486 windows (27 columns by 18 lines). The SRAM row reaches from the macros' bottom edge (y = 89.26 um) to the north edge, and the AXI gap is the part of it between the two lanes' macros (x = 117.55 to 143.54 um), counted apart from the row. A window belongs to the region of its centre. The verdict is the drc check's; violations are markers in rules beyond the stock ones, and stock markers, in rules that stock blocks break too, are not judged.

.. table:: DRC windows checked, by draw and region

   =======  =======  ==========  =============  =======  ===========  ========  =======  ===  ============  ========
   draw     verdict  violations  stock markers  windows  logic strip  SRAM row  AXI gap  new  union so far  time (s)
   =======  =======  ==========  =============  =======  ===========  ========  =======  ===  ============  ========
   default  PASS     0           49724          98       82           3         13       98   98            3448
   seed_1   PASS     0           49322          98       78           8         12       67   165           3278
   seed_2   PASS     0           49652          98       81           6         11       47   212           3390
   union                                        212      172          17        23            212
   die                                          486      243          216       27
   =======  =======  ==========  =============  =======  ===========  ========  =======  ===  ============  ========

Windows that no draw took: 274 of 486, 71 in the logic strip, 199 in the SRAM row, 4 in the AXI gap. They are listed by line of windows, from south to north, as spans of x; the AXI gap is x = 117.55 to 143.54 um of the SRAM row's lines.

::

   line      y0      y1  region       count  unchecked from x0 to x1 (um)
      0    0.00    9.75  logic strip     10  87.03-96.70 106.37-116.04 125.71-135.38 183.73-212.74 222.41-261.09
      1    9.75   19.50  logic strip      5  9.67-19.34 77.36-96.70 116.04-125.71 212.74-222.41
      2   19.50   29.25  logic strip      9  9.67-19.34 38.68-48.35 58.02-67.69 87.03-106.37 116.04-125.71 145.05-154.72 164.39-174.06 183.73-193.40
      3   29.25   39.00  logic strip      8  0.00-9.67 29.01-58.02 77.36-87.03 106.37-116.04 212.74-232.08
      4   39.00   48.75  logic strip      9  0.00-9.67 96.70-116.04 135.38-145.05 174.06-203.07 232.08-241.75 251.42-261.09
      5   48.75   58.50  logic strip     10  0.00-9.67 29.01-38.68 58.02-67.69 87.03-96.70 125.71-135.38 145.05-164.39 174.06-183.73 232.08-251.42
      6   58.50   68.25  logic strip      6  9.67-19.34 58.02-67.69 87.03-96.70 125.71-135.38 222.41-241.75
      7   68.25   78.00  logic strip      5  9.67-19.34 29.01-38.68 106.37-116.04 174.06-183.73 222.41-232.08
      8   78.00   87.75  logic strip      9  9.67-29.01 58.02-67.69 87.03-96.70 154.72-164.39 203.07-212.74 222.41-241.75 251.42-261.09
      9   87.75   97.50  SRAM row        21  0.00-67.69 77.36-116.04 145.05-164.39 174.06-203.07 212.74-261.09
     10   97.50  107.25  SRAM row        23  0.00-116.04 145.05-212.74 222.41-261.09
     11  107.25  117.00  SRAM row        22  0.00-58.02 67.69-125.71 145.05-183.73 193.40-212.74 222.41-261.09
     12  117.00  126.75  SRAM row        22  0.00-67.69 77.36-116.04 135.38-154.72 164.39-251.42
     13  126.75  136.50  SRAM row        23  0.00-116.04 145.05-164.39 174.06-261.09
     14  136.50  146.25  SRAM row        22  0.00-77.36 87.03-116.04 145.05-183.73 193.40-261.09
     15  146.25  156.00  SRAM row        23  0.00-116.04 145.05-174.06 183.73-261.09
     16  156.00  165.75  SRAM row        22  0.00-116.04 154.72-174.06 183.73-261.09
     17  165.75  175.50  SRAM row        25  0.00-135.38 145.05-241.75 251.42-261.09
