=================================
Gharial-CCE release notes
=================================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, a hard
block of 276.10 x 185.49 um on ASAP7 that handles one ACK event per cycle at 800 MHz.
Release 1.0 was the first hand-off of the block to chip integration: the routed layout, its
abstract, timing models, netlist, parasitics and constraints, with the integration notes that
say how to clock, reset, power and time it.
Release 1.0.1 is the current one. It has the same RTL, outline and pins, and a new layout that
meets the idle and quarter-load power targets at the targets' corner, SS 0.63 V 100 C, which
release 1.0 missed there.

Release 1.0.1
=============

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

Building release 1.0
--------------------

Release 1.0 stays buildable from its commit: ``git checkout 54c1b46``, then ``make signoff``
(or ``make handoff`` for the views alone) in a checkout with an empty build folder. Its
release run rebuilt the same netlist and SPEF byte for byte.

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
measurements on the same layout; the sections below them are those of release 1.0.1 and
come from layout run 7.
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
The table is that of release 1.0.1 (layout run 7).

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

These stand against the release, and the last column says where each is described further.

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
       56.8 mW that the sign-off run of release 1.0.1 gives for the whole block at full load) and the IR drop
       (with 3 mW assumed for each SRAM) are estimates, and the GDS holds the SRAMs as empty
       cells that the chip must replace.
     - integration notes, Macros and Estimates
   * - DRC coverage
     - The kit's DRC deck ran on 107 of the die's 532 windows (20%), chosen by the sign-off
       command; the rest of the die was not checked by the deck. 57,188 markers lie in 16 rules
       that stock blocks break too, and were not judged (54,410 in 15 rules in release 1.0).
     - sign-off run, drc
   * - LVS
     - The kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the
       cells' pins and found no open, short or missing label, but extracted no device.
     - sign-off run, lvs
   * - equivalence with the RTL
     - The final netlist is proved equal to the synthesized netlist. Against the RTL, 1,173 of
       72,664 compare points are not proved but rest on random runs of 20,000 cycles, which found
       no difference (release 1.0: 1,171, of which 974 registers of the lanes' multipliers and
       159 of the cube root). Both checks compare with ``scan_en`` at 0 only, and leave
       ``scan_out`` out.
     - sign-off run, equiv and rtl
   * - control mutants
     - Two control mutants survive the sign-off mutant check, which proves them equivalent at
       the ports: the valid-chain term of the CUBIC clock gate's enable, and the cube root's
       step counter reloaded whenever no root starts. Both only open clock gates more often.
       The project's own test ``make gate-check`` probes the clock gates and catches both.
     - design review C6
   * - power figures
     - The activity comes from a zero-delay simulation, so glitch power is left out. The figures
       count standard cells alone and rest on the abstract SRAM model. The SRAMs have a
       typical view only, so their power is the same at SS and TT.
     - integration notes, Power
   * - hold margin and hold cells
     - Hold at FF has +6.7 ps at sign-off. Layout run 7 carries 1,983 hold cells against 1,356
       in release 1.0, added by the held activity gates (see above).
     - sign-off run, slack; runs/layout-7.rst; runs/hold-cause.rst
   * - clock insertion
     - ``clk`` reaches its registers at up to 336.7 ps at SS, 13 ps inside the target of
       350 ps, since the activity gates with one clock pin drive their branches more slowly.
     - specification, Clocking
   * - cell count
     - 89,359 placed cells against the first estimate of 50,000, because each lane carries its
       operands through about twenty stages. The ceiling is 100,000.
     - specification, Budgets; design review C4
   * - timing models
     - Written from the functional constraints only, one corner a session; the shift mode has
       its SDC but no timing model.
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
