=================================
Gharial-CCE release notes
=================================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, a hard
block of 261.09 x 175.50 um on ASAP7 that handles one ACK event per cycle at 800 MHz.
Release 1.0 was the first hand-off of the block to chip integration: the routed layout, its
abstract, timing models, netlist, parasitics and constraints, with the integration notes that
say how to clock, reset, power and time it.
Release 1.0.1 had the same RTL, outline and pins, and a new layout that met the idle and
quarter-load power targets at the targets' corner, SS 0.63 V 100 C, which release 1.0 missed
there.
Release 1.1 is the current one. It keeps the function, ports, pin order, modes, clocks and every
target of 1.0.1, and recovers area and power: new RTL with a third fewer flops, and an outline
sized again from it.

Release 1.1
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.1
   ========================  ===========================================================
   commit                    ae0fcef (release 1.1)
   RTL                       commit 447b075 (frozen again, with the outline)
   layout                    layout run 9, built from commit a5513e6; hand-off views
                             committed at 7bd2335
   sign-off run              ``signoff run signoff/gharial_cce.toml -j 4 --record`` on
                             commit 7bd2335
   sign-off verdict          SIGNOFF PASS: 29 checks passed, the two release 1.1 goals
                             among them (placed standard-cell area at most 13,400 um2,
                             die at most 47,000 um2); frozen, antenna, levels, faults and
                             record not applicable
   own checks                pass on layout run 9: pin order, LEF read-back, clock
                             insertion, cell mix, worst paths, power ratios at SS and TT,
                             the four-state reset simulation of the netlist, the scan shift
                             of all 16 chains, and the hold cells by cause
                             (``runs/measure-run9.txt``); on the RTL the clock-gate check
                             and the assertion check
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             ae0fcef with an empty build folder: the layout rebuilt from
                             synthesis gives the netlist and SPEF of layout run 9 byte for
                             byte, ``signoff run --release`` ends in SIGNOFF PASS (30
                             passed, the record among them: 21 of 21 within 2%), and the
                             own checks pass again (``runs/signoff-release-1.1.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of ae0fcef with an empty HOME:
                             8 passed, 0 failed, 16.2 minutes
   ========================  ===========================================================

What changed from 1.0.1, and why
--------------------------------

Releases 1.0 and 1.0.1 were far above their planned size: 89,359 placed cells against an
estimate of 50,000, 15,818 um2 of placed standard cells and a die of 51,214 um2, with 23,804
flops, about half of the standard-cell area.
The synthesis table by unit showed why: each lane carried an event's fields in three register
banks side by side, each for the stages that read them (the lane's slot buffer of 11 entries of
145 bits, the CUBIC slot file of 10 entries of 150 bits, and the BBR carried banks of the times,
samples, window floor and gains), and the flops and their clock branches drew 6.3 of 11.4 mW at
full load at SS.
The RTL was reopened for this reason alone (design review, Release 1.1 plan):

- one slot buffer per lane, 10 entries of 200 bits, whose payload the algorithm bit selects: the
  CUBIC fields of the new words, or the BBR samples and times, or a READ access's filter word.
  CUBIC writes its new ssthresh to it in s6 and BBR its new samples in s14, on the parity without
  an s3 write;
- the constants read from the event's bank where a stage uses them, since the control port
  writes a bank only while no event under it is in flight (an assertion checks it), instead of
  copied into the pipeline at s3;
- one register every two stages on the CUBIC avoidance chain, each read in the first or second
  cycle after it is loaded; the BBR rate compare and the multiplies after it one stage later.
  No path inside ``clk`` has a multicycle or false path exception;
- unchanged: issue to commit 24 cycles, the CUBIC divide entry at s12 (an odd offset from BBR's
  s3), the divider with a register at every stage, operand registers per algorithm, two lanes
  with their own arithmetic, 14 credits.

The layout keeps the flow and settings of 1.0.1 (threshold plan, held ICGx5 gates, slew aim
60 ps), with the outline sized again from the new synthesis at 53% and 3:2 and the SRAM row,
channels, regions and pins derived from it by the same scripts.
The clock tree's skew aim went from 40 to 60 ps: at 40 ps the builder balanced the gated
branches with 126 buffers above the gates, which toggle at idle (layout run 8, not released).

.. table:: Releases 1.0 (layout run 6), 1.0.1 (layout run 7) and 1.1 (layout run 9)

   ==========================================  ====================  ====================  ====================
   figure                                      1.0                   1.0.1                 1.1
   ==========================================  ====================  ====================  ====================
   flops (synthesis)                           23,804                23,804                16,652
   cells, synthesized and placed               78,207, 88,657        78,207, 89,359        67,357, 75,060
   standard-cell area, synthesized (um2)       13,061                13,061                10,829
   placed standard-cell area (um2)             15,796                15,818                12,772
   die (um2)                                   51,214                51,214                45,821
   full load at TT (mW)                        14.391                13.922                12.445
   idle, quarter, full load at SS (mW)         1.941, 5.072, 12.305  1.200, 4.290, 11.409  1.141, 3.908, 10.211
   idle and quarter-load ratios at SS          0.158, 0.412          0.105, 0.376          0.112, 0.383
   idle, quarter load at TT (mW)               1.463, 5.369          1.069, 4.960          1.043, 4.528
   idle and quarter-load ratios at TT          0.102, 0.373          0.077, 0.356          0.084, 0.364
   leakage at SS, full load (mW)               0.878                 0.381                 0.344
   cells LVT, RVT, SLVT                        12,988, 69,682,       4,944, 82,875,        4,338, 68,979,
                                               5,987                 1,540                 1,743
   SLVT share                                  6.75%                 1.72%                 2.32%
   trunk buffers, idle power at SS (mW)        82, 0.861             63, 0.637             56, 0.612
   setup slack at SS (sign-off)                +35.3 ps              +24.4 ps              +24.9 ps
   hold slack at FF (sign-off)                 +3.9 ps               +6.7 ps               +3.8 ps
   shift mode setup, hold                      +7.41 ns, +3.9 ps     +7.35 ns, +6.7 ps     +7.29 ns, +3.8 ps
   clk insertion at the registers              247.2 to 298.8 ps     282.8 to 336.7 ps     247.5 to 291.1 ps
   clk skew with the SRAM pins                 60.7 ps               60.3 ps               66.1 ps
   ctl_clk insertion, skew                     247.5 to 259.9, 12.4  289.1 to 296.6, 7.5   249.9 to 268.8, 18.9
   hold cells in the final netlist             1,356                 1,983                 770
   static IR drop                              0.66%                 0.66%                 0.67%
   ==========================================  ====================  ====================  ====================

The power figures are standard-cell power from ``make power`` on the routed netlist with its
parasitics and the bench's activity; the SRAMs are left out, and their model is abstract.
The 1.0 column at SS was measured after that release, on a rebuild of it with the same scripts.

.. table:: Full-load standard-cell power at SS by component, 1.0.1 and 1.1 (mW)

   ============================  ======  ======
   component                     1.0.1   1.1
   ============================  ======  ======
   gated flops                   4.893   3.828
   logic                         3.764   4.164
   clock buffers below gates     1.404   0.915
   clock trunk above the gates   0.637   0.612
   activity gates                0.233   0.251
   leakage                       0.381   0.344
   ============================  ======  ======

The flops and the clock branches under the gates give back 1.55 mW; logic takes 0.40 mW more,
because the slot buffer's read multiplexers change with their pointers for the events of either
algorithm (design review A4).
Cutting full-load power raises the ratios: full load fell by 1.20 mW at SS and quarter load by
0.38 mW, so the quarter-load ratio rose from 0.376 to 0.383, and the idle ratio from 0.105 to
0.112.
Hold at FF has 3.8 ps at sign-off, against 6.7 ps in 1.0.1, with 1,213 fewer hold cells; the
``clk`` insertion has 59 ps to its target, against 13 ps.

Every 1.1 target is met; nothing of release 1.1 is listed as pending.

Building releases 1.0 and 1.0.1
-------------------------------

Each release stays buildable from its commit: ``git checkout 54c1b46`` (1.0) or ``git checkout
7b18a13`` (1.0.1), then ``make signoff`` (or ``make handoff`` for the views alone) in a checkout
with an empty build folder. Their release runs rebuilt the same netlist and SPEF byte for byte.
The outline, RTL and sign-off configuration of each are those of its commit.

Release 1.0.1
=============

Release 1.0.1's figures come from layout run 7 and its sign-off run.

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.0.1
   ========================  ===========================================================
   commit                    7b18a13 (release 1.0.1)
   RTL                       commit 9d8655d (frozen, unchanged since release 1.0)
   layout                    layout run 7, built from commit 2ce6eec
   sign-off run              ``signoff run signoff/gharial_cce.toml -j 4 --record`` on
                             commit 2ce6eec
   sign-off verdict          SIGNOFF PASS: 29 checks passed; frozen, antenna, levels,
                             faults and record not applicable
   own checks                pass on layout run 7: pin order, LEF read-back, clock
                             insertion, cell mix, worst paths, power ratios at SS and TT,
                             the four-state reset simulation of the netlist, and the scan
                             shift of all 16 chains
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             7b18a13 with an empty build folder: the layout rebuilt from
                             synthesis gives the netlist and SPEF of layout run 7 byte for
                             byte, ``signoff run --release`` ends in SIGNOFF PASS (30
                             passed, the record among them: 21 figures within 2% of
                             runs/signoff.csv; frozen, antenna, levels and faults not
                             applicable), and the own checks pass again with the same
                             power figures (``runs/signoff-release-1.0.1.txt``); repeated
                             on a second machine on a fresh clone of 02adadf with the same
                             netlist, SPEF, verdicts and figures
                             (``runs/signoff-release-1.0.1-02adadf.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of 7b18a13 with an empty HOME:
                             7 passed, 0 failed, 10.7 minutes; on a second machine on a
                             fresh clone of 02adadf: 7 passed, 0 failed, about 9 minutes
   ========================  ===========================================================

What changed from 1.0, and why
------------------------------

The statement of work gives every target at SS 0.63 V 100 C, the power ratios among them,
and release 1.0 measured power at TT only.
Measured at SS on the same activity, netlist and parasitics, release 1.0 misses two of its
three power targets: idle is 0.158 and quarter load 0.412 of full load, against at most 0.15
and 0.40 (``runs/power-run6.txt``).
At SS leakage is about eight times that at TT and dynamic power falls with the supply, so the
power that does not follow the load weighs more: 0.878 mW of leakage, 61% of it in the 5,987
SLVT cells (6.8% of the cells), and 0.861 mW in the 82 clock buffers above the clock gates,
which toggle at idle as at full load.
The RTL is not the cause: the flops that are clocked at idle take 0.064 mW at SS.
The layout changes, all in one run (layout run 7):

- a threshold plan by slack (``flow/leakage.tcl``): after the timing repair of the tree stage
  and of the global routes, and on the extracted wires of the ECO stage, each LVT or SLVT
  logic cell and flop takes the slowest flavour of the same cell that keeps at least 40, 30 and
  20 ps of setup slack through it, one cell at a time from the most slack down. The flavours of a
  cell differ only in their implant layers, so a swap needs no new wires. Each stage's log gives
  the counts and the slack left, and ``reports/leakage_STAGE.txt`` every swap;
- every activity clock gate held as ICGx5 in LVT, with one clock pin of 2.13 fF, where the tree
  builder had chosen gates with two clock pins (5.75 fF) for 119 of the 275 and SLVT for 122;
- a clock slew aim of 60 ps at SS in place of 50 (the sign-off limit is 60 ps at TT), so that
  the trunk needs fewer buffers: 63 in place of 82.

.. table:: Release 1.0 (layout run 6) and release 1.0.1 (layout run 7)

   ==========================================  ====================  ====================
   figure                                      1.0                   1.0.1
   ==========================================  ====================  ====================
   idle, quarter, full load at SS (mW)         1.941, 5.072, 12.305  1.200, 4.290, 11.409
   idle and quarter-load ratios at SS          0.158, 0.412          0.105, 0.376
   idle, quarter, full load at TT (mW)         1.463, 5.369, 14.391  1.069, 4.960, 13.922
   idle and quarter-load ratios at TT          0.102, 0.373          0.077, 0.356
   leakage at SS, full load (mW)               0.878                 0.381
   leakage at SS: LVT, RVT, SLVT (mW)          0.200, 0.143, 0.536   0.117, 0.165, 0.099
   cells LVT, RVT, SLVT                        12,988, 69,682,       4,944, 82,875,
                                               5,987                 1,540
   SLVT share                                  6.75%                 1.72%
   idle power of the trunk buffers, SS (mW)    0.861 (82 buffers)    0.637 (63 buffers)
   setup slack at SS (sign-off)                +35.3 ps              +24.4 ps
   hold slack at FF (sign-off)                 +3.9 ps               +6.7 ps
   shift mode setup, hold                      +7.41 ns, +3.9 ps     +7.35 ns, +6.7 ps
   clk insertion at the registers              247.2 to 298.8 ps     282.8 to 336.7 ps
   clk skew with the SRAM pins                 60.7 ps               60.3 ps
   ctl_clk insertion, skew                     247.5 to 259.9, 12.4  289.1 to 296.6, 7.5
   hold cells in the final netlist             1,356                 1,983
   placed cells                                88,657                89,359
   static IR drop                              0.66%                 0.66%
   ==========================================  ====================  ====================

The power figures are standard-cell power from ``make power`` on the routed netlist with its
parasitics; the SRAMs are left out, and their model is abstract.
The 1.0 column at SS was measured after the release, on a rebuild of it with the same scripts.

The release costs 10.9 ps of setup slack, 38 ps of clock insertion (13 ps remain to the target
of 350 ps), and 627 more hold cells. Layout runs that each leave out one of the changes trace
the hold cells to the activity gates held at one clock pin (1,296 without them), not to the
threshold plan or the slew aim (``runs/hold-cause.rst``).

Release 1.0
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.0
   ========================  ===========================================================
   commit                    54c1b46 (release 1.0)
   RTL                       commit 9d8655d (frozen)
   layout                    layout run 6, built from commit a9420f4
   sign-off run              ``signoff run signoff/gharial_cce.toml -j 4 --record`` on
                             commit a9420f4
   sign-off verdict          SIGNOFF PASS: 29 checks passed; frozen, antenna, levels,
                             faults and record not applicable
   own checks                pass on layout run 6: pin order, LEF read-back, clock
                             insertion, cell mix, worst paths, power ratios, the
                             four-state reset simulation of the netlist, and the scan
                             shift of all 16 chains (1,744 shift cycles at 10 ns)
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             54c1b46 with an empty build folder: the layout rebuilt from
                             synthesis gives the same netlist and SPEF byte for byte,
                             ``signoff run --release`` ends in SIGNOFF PASS (30 passed,
                             the record among them: 21 figures within 2% of
                             runs/signoff.csv; frozen, antenna, levels and faults not
                             applicable), and the own checks pass again
   continuous integration    ``.ci/run`` on a fresh clone of 54c1b46 with an empty HOME:
                             7 passed, 0 failed, 12.6 minutes
   ========================  ===========================================================

Release 1.0's figures come from layout run 6 and its sign-off run, or from the project's own
measurements on the same layout; the sections below them are those of release 1.1 and
come from layout run 9.
The two tables below are written from the build by ``scripts/release_figures.py`` and
``scripts/view_digest.py``, and are not edited by hand.
The record of the layout run is in ``runs/``.

Targets and results
===================

The sign-off command measures timing, the bench's cycle counts, the IR drop, DRC, LVS and the
routing.
The project's own scripts measure clock insertion by domain, the cell mix, the power ratios, the
pin order and the LEF abstract (see ``scripts/README.rst``).
The standard-cell power is at SS and at TT from the bench's activity on the routed netlist,
and the timing and insertion figures are at SS.
The table is that of release 1.1 (layout run 9).

.. include:: release_figures.rst

Hand-off views
==============

``make handoff`` builds the views from the routed layout, and ``make release-views`` builds them
a second time from the same routed database and compares the two builds.
The small views that chip integration reads first are committed in ``views/`` by
``make handoff-commit``, and every sign-off run proves them equal to the ones it has just built.
How to use each view is in the Gharial-CCE integration notes, section Hand-off.

.. include:: release_views.rst

The GDS is the one view that a second build does not give byte for byte.
KLayout writes the time of writing into the library and cell headers (records BGNLIB and
BGNSTR), so two streams of the same layout differ in those dates alone, and their SHA-256 sums
differ.
Compare a GDS with the released one by its layout (for example with KLayout's XOR, or with
``scripts/view_digest.py``, which reads the records), not by its checksum.

Open items and limits
=====================

These stand against release 1.1, and the last column says where each is described further.
None of them is a target that is missed, and no item of release 1.1 is pending.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - limit and reason
     - where
   * - SRAM model
     - The eight SRAMs are abstract models: a LEF abstract, a Liberty view at the typical corner
       only, used at every corner with a 10% derate, a behavioural model and no layout. The
       SRAM paths, the timing-model arcs through them, the SRAM area, the power (43.1 of the
       55.3 mW that the sign-off run of release 1.1 gives for the whole block at full load) and
       the IR drop (with 3 mW assumed for each SRAM) are estimates, and the GDS holds the SRAMs as
       empty cells that the chip must replace.
     - integration notes, Macros and Estimates
   * - DRC coverage
     - The kit's DRC deck ran on 98 of the die's 486 windows (20%), chosen by the sign-off
       command; the rest of the die was not checked by the deck. 49,724 markers lie in 15 rules
       that stock blocks break too, and were not judged (57,188 in 16 rules in release 1.0.1).
     - sign-off run, drc
   * - LVS
     - The kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the
       cells' pins and found no open, short or missing label, but extracted no device.
     - sign-off run, lvs
   * - equivalence with the RTL
     - The final netlist is proved equal to the synthesized netlist. Against the RTL, 1,182 of
       51,208 compare points are not proved but rest on random runs of 20,000 cycles, which found
       no difference: 982 registers of the lanes' multipliers, 164 of the cube root, 36 other
       CUBIC registers (release 1.0.1: 1,173 of 72,664). Both checks compare with ``scan_en`` at
       0 only, and leave ``scan_out`` out.
     - sign-off run, equiv and rtl
   * - control mutant
     - One control mutant survives the sign-off mutant check, which proves it equivalent at the
       ports: the cube root's step counter reloaded whenever no root starts, which only opens a
       clock gate more often. The project's own test ``make gate-check`` probes the clock gates
       and catches it. The other survivor of release 1.0.1, a term of the CUBIC valid chain's
       gate enable, is not in the draw of release 1.1, since that enable changed with the RTL.
     - design review C6
   * - power figures
     - The activity comes from a zero-delay simulation, so glitch power is left out. The figures
       count standard cells alone and rest on the abstract SRAM model. The SRAMs have a
       typical view only, so their power is the same at SS and TT.
     - integration notes, Power
   * - hold margin
     - Hold at FF has +3.8 ps at sign-off (+6.7 ps in release 1.0.1), on a register-to-register
       link of lane 1's divider with no cell between the flops; 770 hold cells (1,983 in 1.0.1).
     - sign-off run, slack; runs/layout-9.rst
   * - power ratios
     - Both ratios are met at both corners, but recovering full-load power raised them: at SS
       quarter load is 0.383 of full load (limit 0.40, 0.376 in 1.0.1) and idle 0.112 (0.15).
     - runs/layout-9.rst
   * - cell count
     - 75,060 placed cells against the first estimate of 50,000, because each lane carries its
       operands through about twenty stages and has a datapath for each algorithm. The ceiling
       is 100,000.
     - specification, Budgets; design review C4
   * - timing models
     - Written from the functional constraints only, one corner a session and without
       ``set_driving_cell``; the shift mode has its SDC but no timing model.
     - integration notes, Hand-off
   * - GDS checksum
     - A second build of the GDS differs in its header dates, so its SHA-256 identifies this
       build of the file, not the layout.
     - this document, Hand-off views

Making a release
================

A release is made in this order, on one machine with the installed tools.

#. ``make handoff`` builds the layout and every view into ``build/flow/``.
#. ``make handoff-commit`` copies the small views into ``views/``, and the folder is committed.
#. ``make signoff`` rebuilds from a clean checkout of that commit and runs the sign-off command,
   which compares ``views/`` with the views just built, and the project's own checks.
#. ``make release-views`` builds every view again in ``build/repeat/`` and writes the table of
   views to ``build/release/views.rst``, and ``make release-figures`` writes the table of
   targets and results to ``build/release/figures.rst``.
#. The two tables replace ``doc/release_views.rst`` and ``doc/release_figures.rst``, and the
   table at the top of this document gets the commit, the layout run and the verdict.
