=================================
Gharial-CCE release notes
=================================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC, a hard
block of 271.62 x 182.52 um on ASAP7 that handles one ACK event per cycle at 800 MHz.
Release 1.0 is the first hand-off of the block to chip integration: the routed layout, its
abstract, timing models, netlist, parasitics and constraints, with the integration notes that
say how to clock, reset, power and time it.

Release 1.0
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.0
   ========================  ===========================================================
   commit                    78753ac
   RTL                       commit 77d7572 (frozen)
   layout                    layout run 4, flow of commit 82dc49d
   sign-off run              ``signoff run signoff/gharial_cce.toml -j 4 --record`` on
                             commit 78753ac
   sign-off verdict          SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt,
                             levels, faults and record not applicable
   own checks                pass: pin order, LEF read-back, clock insertion, cell mix,
                             power ratios, reset and scan shift simulations of the netlist
   ========================  ===========================================================

Every figure in these notes comes from that layout and that sign-off run, or from the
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
       SRAM paths, the timing-model arcs through them, the SRAM area and power and the IR drop
       (with 3 mW assumed for each SRAM) are estimates, and the GDS holds the SRAMs as empty
       cells that the chip must replace.
     - integration notes, Macros and Estimates
   * - DRC coverage
     - The kit's DRC deck ran on 107 of the die's 532 windows (20%), chosen by the sign-off
       command; the rest of the die was not checked by the deck. 52,350 markers lie in 15 rules
       that stock blocks break too, and were not judged.
     - sign-off run, drc
   * - LVS
     - The kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the
       cells' pins and found no open, short or missing label, but extracted no device.
     - sign-off run, lvs
   * - power figures
     - The activity comes from a zero-delay simulation, so glitch power is left out, and the
       figures are at TT only. They count standard cells alone and rest on the abstract SRAM
       model.
     - integration notes, Power
   * - CUBIC constant
     - The cubic term is scaled by a shift of 19 without the 1024 of the UQ0.10 format, so
       ``CUBIC_C`` = 410 means about 410 segments per second cubed, not the usual 0.4. The
       usual constant needs a shift of 29, and then a wider K and elapsed time than the 20-bit
       time field allows.
     - design review R1, R2
   * - ``ack_ready`` at a core reset
     - ``ack_ready`` is still 1 in the cycle in which the synchronized core reset takes effect,
       so an event offered then is accepted and lost.
     - design review R5
   * - ``axi_phase`` budget
     - ``axi_phase`` is timed against ``ctl_clk`` only. In layout run 4 it meets a budget of
       650 ps against ``clk`` with 134 ps to spare, but the SDC does not hold it there.
     - design review R4
   * - cell count
     - 84,334 placed cells against the first estimate of 50,000, because each lane carries its
       operands through about twenty stages.
     - specification, Budgets
   * - thin margins
     - The ``clk`` skew of 74.2 ps, counting the SRAM clock pins, leaves 5.8 ps of the 80 ps
       limit, and hold at FF has 3.7 ps. The credit path from the ingress to the egress counters
       crosses the die in one cycle; it is met, but is not registered.
     - README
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
