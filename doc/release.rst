=================================
Gharial-CCE release notes
=================================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, a hard
block of 276.10 x 185.49 um on ASAP7 that handles one ACK event per cycle at 800 MHz.
Release 1.0 is the first hand-off of the block to chip integration: the routed layout, its
abstract, timing models, netlist, parasitics and constraints, with the integration notes that
say how to clock, reset, power and time it.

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

Every figure in these notes comes from layout run 6 and its sign-off run, or from the
project's own measurements on the same layout.
The two tables below are written from the build by ``scripts/release_figures.py`` and
``scripts/view_digest.py``, and are not edited by hand.
The record of the layout run is in ``runs/``.

Targets and results
===================

The sign-off command measures timing, the bench's cycle counts, the IR drop, DRC, LVS and the
routing.
The project's own scripts measure clock insertion by domain, the cell mix, the power ratios, the
pin order and the LEF abstract (see ``scripts/README.rst``).
The standard-cell power is at TT from the bench's activity on the routed netlist, and the
timing and insertion figures are at SS.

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
       57.3 mW that the sign-off run gives for the whole block at full load) and the IR drop
       (with 3 mW assumed for each SRAM) are estimates, and the GDS holds the SRAMs as empty
       cells that the chip must replace.
     - integration notes, Macros and Estimates
   * - DRC coverage
     - The kit's DRC deck ran on 107 of the die's 532 windows (20%), chosen by the sign-off
       command; the rest of the die was not checked by the deck. 54,410 markers lie in 15 rules
       that stock blocks break too, and were not judged.
     - sign-off run, drc
   * - LVS
     - The kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the
       cells' pins and found no open, short or missing label, but extracted no device.
     - sign-off run, lvs
   * - equivalence with the RTL
     - The final netlist is proved equal to the synthesized netlist. Against the RTL, 1,171 of
       72,664 compare points are not proved but rest on 64 random runs of 20,000 cycles, which
       found no difference. They are registers of the lanes' multipliers (974) and of the cube
       root (159), and 38 others in the CUBIC, BBR and divider stages. Both checks compare with
       ``scan_en`` at 0 only, and leave ``scan_out`` out.
     - sign-off run, equiv and rtl
   * - control mutants
     - Two control mutants survive the sign-off mutant check, which proves them equivalent at
       the ports: the valid-chain term of the CUBIC clock gate's enable, and the cube root's
       step counter reloaded whenever no root starts. Both only open clock gates more often.
       The project's own test ``make gate-check`` probes the clock gates and catches both.
     - design review C6
   * - power figures
     - The activity comes from a zero-delay simulation, so glitch power is left out, and the
       figures are at TT only. They count standard cells alone and rest on the abstract SRAM
       model.
     - integration notes, Power
   * - hold margin
     - Hold at FF has +3.9 ps at sign-off, on the scan link from
       ``u_lane0.u_issue.issue_forward[4]`` to ``u_lane0.filter_s3[15]``. It is met, with
       little to spare.
     - sign-off run, slack; design review C1
   * - cell count
     - 88,657 placed cells against the first estimate of 50,000, because each lane carries its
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
