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
Release 1.1 kept the function, ports, pin order, modes, clocks and every target of 1.0.1, and
recovered area and power: new RTL with a third fewer flops, and an outline sized again from it.
Release 1.2 keeps all of that and the outline of 1.1, and closes what chip integration checks
before it accepts a block: equivalence with the RTL at every compare point, spare cells and a
metal-only ECO stage with its own sign-off, the hold margin held to the end, timing models of the
shift mode, and DRC drawn beyond the default sample.
Release 1.3 holds two parts of the same RTL: the 800 MHz part of release 1.2, unchanged, and a
900 MHz speed grade of it, with the same function, ports, pin order, outline, modes and
spare-cell plan, laid out and signed off at a core clock of 1.111 ns.
Release 1.4 kept both parts of 1.3 as revision A and added revision B of each: the ``ECN_OFF``
bit, which turns the block's response to ECN marks off, made on each released layout by a
metal-only change on its spare cells.
Release 1.5 kept everything of 1.4 and added a third part: the 800 MHz part with the function of
revision B, laid out again in a tall outline for a second NIC (``gharial_cce_tall``).
Release 1.5.1 is the current one: release 1.5 with the 900 MHz grade's two functional SDC views
written from the grade's own constraints.

Release 1.5.1
=============

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.5.1
   ========================  ===========================================================
   commit                    fc17df4 (code and the two views; the next commit adds the
                             records and documents)
   changed views             ``views/gharial_cce_900_func.sdc`` and
                             ``views/gharial_cce_900_ecn_func.sdc``, written from
                             ``constraints/gharial_cce_900_func.sdc``: ``clk`` at 1,111
                             ps (``ctl_clk`` 2,222 ps), ``scan_en`` and ``scan_in`` input
                             and ``scan_out`` output budgets of 444.4 ps, reset bound
                             1,111 ps; in release 1.5 they carried the 800 MHz part's
                             1,250 ps, 625 ps and 1,250 ps
   layouts                   those of release 1.5; grade run 1 and its revision-B layout
                             rebuilt byte for byte (netlist aafa7f9d, SPEF f90441a4, DEF
                             259f984c; revision-B DEF db9b8163), and every other view of
                             both equal byte for byte to release 1.5's; with the same
                             scripts the 800 MHz part's and the derivative's layouts and
                             all their committed views rebuilt byte for byte
   sign-off runs             ``make GRADE=900 signoff-part SIGNOFF_FLAGS=--release``
                             (what ``make signoff-900`` runs) at fc17df4:
                             ``gharial_cce_900`` SIGNOFF PASS, 30 passed (setup +18.2 ps,
                             hold +7.2 ps, the record 21 of 21 within 2%);
                             ``gharial_cce_900-ecn`` SIGNOFF PASS, 31 passed (+20.9 ps,
                             +7.2 ps, the record 25 of 25); every own check passes
                             (``runs/signoff-900-1.5.1.txt``)
   check                     ``make check-sdc-views`` compares every committed SDC view
                             with the constraints of its mode in its part's sign-off
                             configuration; it fails on release 1.5's two views (clock
                             period, 33 scan-port budgets, reset bound) and passes on all
                             ten views of this release
   continuous integration    ``.ci/run`` on a fresh clone of fc17df4 with an empty HOME,
                             while the grade's sign-off shared the machine: 17 passed, 0
                             failed, 20.1 minutes
   ========================  ===========================================================

A chip that timed the grade's boundary with release 1.5's functional SDC views timed it at 800
MHz; it takes the two views of this release in their place.
The grade's timing models, LEF, netlist, parasitics, shift SDC and pin list are unchanged.

Release 1.5
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.5
   ========================  ===========================================================
   commit                    3173c72 (release 1.5: code, configurations and committed
                             views; later commits add the shared picture view and test
                             judgment, documents and records)
   released parts            layout run 11, grade run 1 and both revision-B layouts of
                             release 1.4, rebuilt byte for byte and judged as in 1.4
   derivative                ``gharial_cce_tall``: the revision-B RTL (``make tall-src``,
                             ``eco/rtl.patch`` and ``eco/tb.patch`` named for its own
                             copy) in a 2:3 outline of 175.878 x 261.630 um; layout run
                             4 of the derivative (``runs/trial-tall.rst``,
                             ``runs/layout-tall.rst``); views ``views/gharial_cce_tall*``
   sign-off run              ``signoff run signoff/gharial_cce_tall.toml -j 4 --record``
                             on layout run 4: SIGNOFF PASS, 29 passed; frozen, antenna, levels,
                             faults and record (first run) not applicable
                             (``runs/signoff-tall.txt``)
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             3173c72 with an empty build folder, the three parts side by
                             side: both released layouts rebuilt byte for byte, the
                             derivative's layout equal to layout run 4, both revision-B
                             layouts as in 1.4; ``signoff run --release`` of the five
                             configurations ends in SIGNOFF PASS (30, 30, 30, 31 and 31
                             passed, the record among them); every own check passes; 146
                             minutes (``runs/signoff-release-1.5.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of ba9a06b with an empty HOME,
                             alone on the machine: 15 passed, 0 failed, 20.0 minutes (on
                             9470f7e, while the release run shared the machine: 23.0
                             minutes); the derivative's five steps run beside the others
                             on 4 cores
   ========================  ===========================================================

What the derivative is
----------------------

A second NIC places the engine in a slot between its transport engine (south) and its packet
scheduler (north), with the control bus on the west and clock, reset and test signals arriving
from the east.
The derivative keeps the 800 MHz part's ports, clocks, modes, port budgets in absolute time and
every target, with the function of revision B; its ``ECN_OFF`` register is an ordinary flop
stitched into scan chain 4, so scan loads and unloads it (``make scan-shift-tall``), unlike on
revision B of the two parts.
Its outline is a 2:3 rectangle at 53% (953 rows of 3,177 sites, die 46,015 um2 against at most
47,000 um2), with ACK pins on the south edge, update pins on the north, AXI on the west and clock,
reset and scan on the east (``doc/integration_tall.rst``).
The specification, section Floorplan of the tall derivative, gives the floorplan: each lane's
four SRAMs as a block in its north corner, bank 0 above bank 1 across a bank channel, a logic
strip along the south edge and a corridor between the blocks, the units along the data flow, and
the clock entry at mid-height of the east edge.

How it was laid out and closed
------------------------------

#. Trial (run 1): the plan's first floorplan with nothing tuned. It routed (31 overflowed routing
   cells at global route against 23 in layout run 11; 0 violations), every region stayed under
   the placement density (at most 0.507 after repair), the insertion read 259.2 to 315.9 ps and
   full load at TT 12.847 mW; the candidate was kept.
#. Spare grid (runs 2 and 4): the trial's 11 x 15 grid made 125 groups, over the plan's share;
   10 x 15 left the strip's top 17.12 um from a group; 11 x 13 puts a row of groups near the
   strip's top: 111 groups, 1.18%, every logic cell within 15.28 um (plan 16 um).
#. Clock root (run 3): run 2's tree missed 350 ps by 1.0 ps, its latest register reached by a
   path that ran from the root at the corridor's east edge 42 um back west to where the tree
   starts; the root now stands there, at the registers' centroid, and run 4's insertion reads
   272.1 to 325.0 ps.
#. Not taken: clusters of 60 um (8 ps more latency for 0.06 mW), copies of the clock gates (15.06
   mW at full load) and a skew aim of 70 ps (no change) (``runs/layout-tall.rst``).
#. Checks: the floorplan check, pin order, spare report, clock report (with its pin-to-root row),
   DRC regions, scan shift (with ``ECN_OFF`` named) and reset simulation read the part's own
   settings, pin order and notes, each seen to fail on a wrong input (design review, Release 1.5
   plan, T1 to T5).

Figures of the derivative
-------------------------

.. table:: Targets of the derivative against layout run 4 (own measurements by ``make measure-tall``; power estimates on the abstract SRAM model)

   ==================================  ==============================  =================================
   figure                              target                          layout run 4
   ==================================  ==============================  =================================
   sign-off                            SIGNOFF PASS                    SIGNOFF PASS, 29 passed
   setup at SS, hold at FF, both       at least 0                      +20.1 ps, +7.0 ps (shift mode:
   modes                                                               +7.40 ns, +7.0 ps)
   event rate, latency, repeat gap     800 per us, 30, 26 cycles       800 per us, 29, 22 cycles
   outline, utilization                2:3 at 53% within a point       175.878 x 261.630 um (46,015
                                                                       um2), 53.32% at first placement
   ``cell_area_um2``, spares included  at most 13,400 um2              13,128 um2 (153.7 um2 of spares)
   full load at TT                     at most 12.9 mW                 12.855 mW (0.045 mW within)
   full load and leakage at SS         reported                        10.625 mW; leakage 0.410 mW
   idle and quarter ratios             at most 0.15 and 0.40           SS 0.114 and 0.384; TT 0.083 and
                                                                       0.363
   SLVT; flops gated                   at most 25%; at least 90%       2.95%; 98.55% (99.21% without
                                                                       the spares)
   ``clk`` insertion, skew             at most 350 ps, 80 ps           272.1 to 325.0 ps, 52.9 ps
   ``ctl_clk`` insertion, skew         at most 420 ps, 80 ps           284.8 to 292.5 ps, 7.7 ps
   pin to root buffer output           reported                        89.5 ps
   static IR drop                      at most 3% per rail             0.73% (5.12 mV)
   scan                                16 chains at 100 MHz,           16 chains of 1,040 or 1,041,
                                       ``ECN_OFF`` in one              ``ECN_OFF`` in chain 4; shift
                                                                       simulation passes
   spares                              the plan, every logic cell      111 groups, 1.18%; 15.28 um and
                                       within its distance             12.72 um (plans 16 and 22 um)
   undecided compare points            none                            none
   DRC, LVS, routing                   the draw budget by region, 0    266 of 486 windows by five
                                       markers; clean; 0               draws, 0 markers; clean; 0
   ==================================  ==============================  =================================

Release run of 1.5
------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 3173c72 with an empty build
folder, on the 15 cores of one machine, the three parts side by side, from 10:54 to 13:20 UTC (146
minutes), while four DRC draws of the derivative and a CI run shared the machine for part of it
(``runs/signoff-release-1.5.txt``).
It rebuilt layout run 11 (netlist 109c29ec..., SPEF ecce5a3e..., DEF 1a94f1e4...) and grade run 1
(aafa7f9d..., f90441a4..., 259f984c...) byte for byte, built the derivative's layout equal to
layout run 4 (af79797e..., 5d1aa1d8..., 5922314f...), and built both revision-B layouts with the
DEFs of release 1.4 (d1d3c701... and db9b8163...).
``signoff run --release`` ended in SIGNOFF PASS for ``gharial_cce`` and ``gharial_cce_900`` (30
passed each; setup +24.5 and +18.2 ps, hold +7.0 and +7.2 ps), for ``gharial_cce_tall`` (30
passed, the record among them; setup +20.1 ps, hold +7.0 ps) and for ``gharial_cce-ecn`` and
``gharial_cce_900-ecn`` (31 passed each; setup +24.5 and +20.9 ps, hold +7.0 and +7.2 ps), every
record within 2%.
The own checks passed on all five layouts: pin order against each part's own notes, LEF read-back,
cell mix, spares, clock levels, worst paths and power ratios, the reset simulation and scan shift
of the three released netlists (the derivative's with ``ECN_OFF`` named), and on each revision-B
layout ``make eco-nets``, the LEF comparison, the reset simulation with the used flop and the
endpoint table.

DRC of the derivative
---------------------

``make drc-draws-tall`` ran the draw budget of release 1.2 (the default draw and seeds 1 to 4) on
the GDS of layout run 4, by the derivative's regions: every draw passed with 0 violations, and
the five took 266 of the 486 windows (the logic strip 109 of 144, the corridor 132 of 152, the
SRAM blocks 16 of 144, the channels 9 of 46).

.. include:: release_tall_drc_coverage.rst

Open items and limits of 1.5
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - limit and reason
     - where
   * - full load at TT
     - 12.855 mW against 12.9 mW: 0.045 mW of margin against the 800 MHz part's 0.55 mW. Each
       lane joins two banks whose pin channels open about 100 um apart, so the registers behind
       a gate spread along the corridor and the tree takes about 230 more buffers, and the
       wires are longer. A later change of the derivative's layout is to be judged on its power
       table before sign-off.
     - ``runs/layout-tall.rst``
   * - clock tree
     - The tree builder's result moved by 35 ps with the spare grid alone (runs 1 and 2); run 4
       keeps 25 ps within 350 ps.
     - ``runs/layout-tall.rst``
   * - DRC windows
     - The five draws took 266 of the 486 windows; the SRAM blocks, whose windows hold little
       signal wiring besides the M6 and M7 crossings of the east pins, are mostly unchecked (128
       of their 144 windows drawn by none), as the SRAM row is on the two parts.
     - DRC of the derivative
   * - ``ECN_OFF`` on the released parts
     - Unchanged from 1.4: on revision B of the two parts ``ECN_OFF`` stays outside the chains;
       on the derivative it is in chain 4.
     - release 1.4, Open items

The limits of releases 1.3 and 1.4 stand for the two parts and their revisions.

Release 1.4
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.4
   ========================  ===========================================================
   commit                    be85dc3 (release 1.4: code, patches, change files,
                             configurations and committed views; later commits add the
                             mutant test ``make ecn-mutants``, documents and records)
   RTL of revision A         commit 9aa0eb6, as in releases 1.2 and 1.3: ``rtl/`` and
                             ``tb/`` unchanged, so that ``make`` rebuilds both released
                             layouts byte for byte
   RTL of revision B         ``eco/rtl.patch`` on that RTL (``ECN_OFF``, ``CONTROL`` bit
                             1), applied by ``make ecn-src`` to ``build/ecn``; its bench
                             run ``+test=ecn_off`` is ``eco/tb.patch``
   800 MHz part, rev. B      metal-only change ``eco/ecn_800.change`` on layout run 11
                             (``runs/ecn-800.rst``): 15 spares in 6 groups, 30 nets
                             rerouted (15 new), 6 removed; views
                             ``views/gharial_cce_ecn*``
   900 MHz grade, rev. B     metal-only change ``eco/ecn_900.change`` on grade run 1
                             (``runs/ecn-900.rst``): 16 spares in 7 groups, 33 nets
                             rerouted (16 new), 7 removed; views
                             ``views/gharial_cce_900_ecn*``
   sign-off runs             ``signoff/gharial_cce_ecn.toml`` (``gharial_cce-ecn``) and
                             ``signoff/gharial_cce_900_ecn.toml``
                             (``gharial_cce_900-ecn``), each with ``--record``: SIGNOFF
                             PASS, 30 passed each; antenna, levels, faults and record
                             (first run) not applicable
   released parts            ``signoff/gharial_cce.toml`` and
                             ``signoff/gharial_cce_900.toml`` judge layout run 11 and
                             grade run 1 as in release 1.3
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             be85dc3 with an empty build folder: both released layouts
                             rebuilt byte for byte, both revision-B layouts built (equal
                             to those of the run records); ``signoff run --release`` of
                             the four configurations ends in SIGNOFF PASS (30, 30, 31
                             and 31 passed, the record among them); every own check
                             passes; 150 minutes (``runs/signoff-release-1.4.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of 7fb9652 with an empty HOME,
                             alone on the machine: 10 passed, 0 failed, 20.1 minutes (on
                             dfee5da, while the release run and eight DRC draws shared
                             the machine: 10 passed, 25.1 minutes)
   ========================  ===========================================================

What revision B is
------------------

Revision B answers a change request: in networks whose switches mark CE at a shallow queue
threshold, CUBIC's reduction on every marked ACK keeps the window far below the path's capacity,
and the operator must be able to turn the block's ECN response off without new masks, while the
response to loss stays.
``CONTROL`` bit 1, ``ECN_OFF``, is loaded by a ``CONTROL`` write with ``SWAP`` at 0, kept by a
``SWAP`` write, read back in bit 1 and cleared by the core reset only; while it is 1 the block
takes the ECN flag of every ACK as 0 from the ACK port on (specification, section Revision B:
ECN response control; interface specification, register ``CONTROL``).
With ``ECN_OFF`` at 0 the function is that of release 1.3, bit for bit.
It is made on the released layouts of both parts with metal and vias alone, under the
architecture plan's section Release 1.4 and the design review's findings F1 to F5 (design
review, Release 1.4 plan).

How each change was made and closed
-----------------------------------

#. Patches: the revision-B RTL and bench are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to
   copies, so that the released parts stay buildable from ``rtl/`` and ``tb/`` and the
   revision-B configurations start from the released layouts (F4). The patched RTL has the
   register in ``cce_csr`` on the control gate's clock, the mask ahead of the ACK port register
   and the read-back at the AXI read data capture, the points of the change files, so that
   ``equiv`` and ``rtl`` prove every point (F3).
#. Change files: ``scripts/ecn_change.py`` finds each point in the routed netlist by its
   function, simulating candidate nets on random vectors and keeping a net only if its support
   is the wanted one, and takes each gate from the nearest spare group of its kind. A first
   version matched nets by their values alone and took, on one point, a net that equals the
   wanted one on the random vectors but also depends on the core reset and a gain write; the
   sign-off command's ``equiv`` and ``rtl`` checks failed on it, and the support check was added.
   A first routing took the long wire of !``ECN_OFF`` across the SRAM row, whose windows the
   DRC draws seldom take; the second repeater was moved into the logic strip below the control
   registers (``runs/ecn-800.rst``).
#. Clock: the register is a spare flop on the leaf ``u_csr._0042_`` of ``u_csr.u_control_gate``,
   declared in each change file by a ``clock`` line; the ECO route script, the DEF check and
   ``make eco-nets`` accept exactly the declared clock nets (F2), and ``make spare-checks`` sees
   ``make eco-nets`` fail on an undeclared one.
#. Timing: no cell can be added, so the change takes repeaters from spares; the endpoint tables
   (``runs/ecn-800-endpoints.rst``, ``runs/ecn-900-endpoints.rst``) give setup at SS and hold at
   FF in both modes, before and after, for the three touched registers and the eight sinks of the
   leaf. No hold fix was needed: the least hold among them is +23.2 ps (800 MHz) and +19.1 ps
   (900 MHz) after the change.
#. Spare checks: the cell mix, the spare report, the chain check and the reset simulation read
   the used spares from the change file (F5); the spare report also takes the tie cells that the
   change leaves open as open.
#. Tests: each revision-B design file runs ``+test=vectors +then=ecn_off``, so the sign-off
   command runs the new run on the patched RTL and in gate simulation on the revision-B netlist,
   and counts it for coverage and mutants (F1). ``make ecn-mutants`` plants the four mutants of
   the new logic that the random draw did not take, and the new run catches each.

Figures of both revision-B layouts beside their bases
-----------------------------------------------------

.. table:: Release 1.3 layouts and their revision-B layouts (sign-off runs and ``make ecn-measure``)

   =================================  =============  =============  =============  =============  ===================
   figure                             800 MHz,       800 MHz,       900 MHz,       900 MHz,       target
                                      run 11         rev. B         grade run 1    rev. B
   =================================  =============  =============  =============  =============  ===================
   setup at SS, both modes            +24.5 ps       +24.5 ps       +18.2 ps       +20.9 ps       at least 0
   hold at FF, both modes             +7.0 ps        +7.0 ps        +7.2 ps        +7.2 ps        at least 0
   touched ends, worst setup at SS    +93.7 ps       +95.0 ps       +153.7 ps      +151.7 ps      at least 0
   touched ends, worst hold at FF     +20.6 ps       +23.2 ps       +18.3 ps       +19.1 ps       at least 0
   clk insertion                      234.0 to       234.0 to       248.6 to       248.6 to       at most 350 ps
                                      289.6 ps       289.6 ps       302.0 ps       302.0 ps
   clk skew                           55.6 ps        55.6 ps        53.4 ps        53.4 ps        at most 80 ps
   clk sinks                          16,555         16,556         16,555         16,556         the register among
                                                                                                  them
   full load, TT                      12.344 mW      12.345 mW      14.203 mW      14.204 mW      12.9 / 14.6 mW
   idle, quarter ratio at SS          0.112, 0.384   0.112, 0.384   0.124, 0.391   0.124, 0.391   0.15, 0.40
   idle, quarter ratio at TT          0.081, 0.362   0.081, 0.362   0.092, 0.369   0.092, 0.369   0.15, 0.40
   SLVT share                         2.79%          2.79%          4.22%          4.22%          at most 25%
   gated flops (spares ungated)       98.56%         98.56%         98.56%         98.56%         at least 90%
   undecided compare points           none           none           none           none           none
   spares used                        0              15             0              16             from the change
   nets rerouted (removed)            -              30 (6)         -              33 (7)         the change's
   LEF abstract                       -              equal          -              equal          the 1.3 LEF
   =================================  =============  =============  =============  =============  ===================

The figures of the released layouts are those of release 1.3 (section Release 1.3 below); those
of revision B come from the sign-off runs in ``runs/signoff-ecn-800.txt`` and ``runs/signoff-ecn-900.txt``, the
endpoint tables and the measurements in ``runs/measure-ecn-800.txt`` and
``runs/measure-ecn-900.txt``.
The grade's sign-off setup slack reads +20.9 ps on revision B against +18.2 ps on grade run 1 on
the same path, from ``upd_ready`` to ``u_egress.count[3]``, whose cell and net delays are equal
to the picosecond: the input's launch time, which the sign-off command takes from the clock
arrival of one register of the block, moved by 2.7 ps when the register it took changed
(``runs/ecn-900.rst``, Sign-off).

DRC of the changed wires
------------------------

The wires of each change lie in 30 (800 MHz) and 33 (900 MHz) windows of the die's 486 windows
of 10 um. ``make drc-eco-preview`` found, from the cuts that each draw writes before its deck
runs, the draws that take them all: the default draw with seeds 1 to 6 and 8 on the 800 MHz
part, and the default draw with seeds 1 to 8 on the grade. Those 17 draws were run in full on
the two revision-B layouts (``make drc-draws``), each on one core for 57 to 76 minutes; each
passed with no marker beyond the rules that the stock cells break too, which the command does
not judge. Together they checked 293 and 296 of the 486 windows, and ``make drc-eco`` found every
window of the changed wires checked (``runs/drc-ecn-800.txt``, ``runs/drc-ecn-900.txt``).

Open items and limits of 1.4
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - limit and reason
     - where
   * - ``ECN_OFF`` and scan
     - The spare flop that holds ``ECN_OFF`` is in no scan chain (a plain DFFHQN without a scan
       input), so scan can neither load nor unload it; its faults, and those of the gates that
       only it observes, are not covered by scan, and the mask and read-back gates are covered
       only in patterns in which the test program knows its value. The bench runs cover their
       function.
     - specification, What scan does not test
   * - tie cells left open
     - Each change leaves the tie-high cells of the used groups (five and six) in place with their
       outputs open. ``frozen`` passes (base layers, pins, pin order and outline kept), and the
       DEF, GDS and netlist hold every cell of the base at its place (214,047 and 234,889
       instances, equal names, masters and places), but the command's figure
       ``cells_removed`` reads 5 on the 800 MHz part and 6 on the grade, counting the cells that
       have no connected pin.
     - ``runs/signoff-ecn-800.txt``, ``runs/signoff-ecn-900.txt``
   * - spares left
     - 15 and 16 of the 1,320 spares of each part are in use; the groups 07_07, 08_07 and 00_03
       (00_04 in the grade) have given most of their gates, and a later fix near the control
       registers takes its gates from the next groups.
     - integration notes, Spares, clock and test of revision B
   * - mutants of the new logic
     - The sign-off command's random mutant draw took no mutant in the new logic on either
       configuration (29 of 30 and 19 of 20 caught on the 800 MHz part, survivors in
       ``cce_csa`` and ``cce_cbrt`` as in release 1.3); the four named mutants are planted by
       ``make ecn-mutants`` instead, outside the sign-off command, and the new run catches all
       four.
     - design review F1
   * - release 1.2's ECO
     - The demonstration ECO of release 1.2 (``flow/eco_change.txt``,
       ``signoff/gharial_cce_eco.toml``) is retired at the head, since revision B is the change
       that the released layouts take; it stays buildable from the commits of releases 1.2 and
       1.3.
     - ``eco/README.rst``

The limits of release 1.3 stand for both parts and both revisions.

Release run of 1.4
------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit be85dc3 with an empty build
folder, on the 15 cores of one machine, the two parts side by side, from 03:05 to 05:35 UTC (150
minutes), while DRC draws of the revision-B layouts and a CI run shared the machine
(``runs/signoff-release-1.4.txt``). It rebuilt layout run 11 (netlist 109c29ec..., SPEF
ecce5a3e..., DEF 1a94f1e4...) and grade run 1 (netlist aafa7f9d..., SPEF f90441a4..., DEF
259f984c...) byte for byte, and built the revision-B layouts with the DEFs d1d3c701... and
db9b8163..., equal to those whose figures the run records give.
``signoff run --release`` ended in SIGNOFF PASS for ``signoff/gharial_cce.toml`` and
``signoff/gharial_cce_900.toml`` (30 passed each, the record comparing 21 of 21 figures within 2%)
and for ``signoff/gharial_cce_ecn.toml`` and ``signoff/gharial_cce_900_ecn.toml`` (31 passed each,
the record comparing 25 of 25 figures within 2%, ``frozen`` passed). The own checks passed on all
four layouts: pin order, LEF read-back, cell mix, spares, clock levels, worst paths and power
ratios, the reset simulation and scan shift of the released netlists, and on each revision-B
layout ``make eco-nets``, the LEF comparison with the part's 1.3 LEF, the reset simulation with
the used flop and the endpoint table.
``.ci/run`` on a fresh clone of dfee5da with an empty HOME passed its 10 steps in 25.1 minutes
while the release run shared the machine, and on a fresh clone of 7fb9652, alone on the machine,
in 20.1 minutes.


Release 1.3
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.3
   ========================  ===========================================================
   commit                    fb73ec3 (release 1.3: code, constraints, configurations and
                             committed views; later commits add documents and records)
   RTL                       commit 9aa0eb6, as in release 1.2 (no change for the grade)
   800 MHz part              layout run 11 of release 1.2; the release 1.3 scripts build it
                             again byte for byte (netlist, SPEF and DEF), and its
                             configurations ``signoff/gharial_cce.toml`` and
                             ``signoff/gharial_cce_eco.toml`` judge it as in release 1.2
   900 MHz grade             layout run 1 of the grade (``runs/layout-900-1.rst``), built
                             from commit cde9353 with the grade's design file
                             ``design_900.json``, constraints
                             ``constraints/gharial_cce_900_func.sdc`` and high-effort
                             synthesis; views committed as ``views/gharial_cce_900*``
   grade sign-off run        ``signoff run signoff/gharial_cce_900.toml -j 4 --record``:
                             SIGNOFF PASS, 29 passed, every goal met; frozen, antenna,
                             levels, faults and record not applicable
                             (``runs/signoff-900-1.txt``)
   grade DRC draws           the default draw and seeds 1 to 4 on layout run 1 of the
                             grade: 257 of 486 windows, all passed
   grade own checks          pass on layout run 1 of the grade: pin order, LEF read-back,
                             cell mix, spare cells, clock insertion, worst paths, power
                             ratios at SS and TT, hold cells by cause, the four-state reset
                             simulation of the netlist and the scan shift of all 16 chains
                             (``runs/measure-900-1.txt``); 128 of 128 scan-port arcs in the
                             grade's shift models
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             fb73ec3 with an empty build folder: both parts and the ECO
                             rebuilt from synthesis byte for byte (netlists, SPEF, DEF);
                             ``signoff run --release`` of the three configurations ends in
                             SIGNOFF PASS (30 passed each, the record among them: 21 of 21
                             within 2%); the own checks and ``make eco-nets`` pass again;
                             121 minutes (``runs/signoff-release-1.3.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of fb73ec3 with an empty HOME:
                             10 passed, 0 failed, 19.6 minutes
   ========================  ===========================================================

What the grade is and how it was closed
---------------------------------------

The grade runs the core clock ``clk`` at 900 MHz (1.111 ns) and the control clock ``ctl_clk``,
still ``clk`` divided by two inside the block, at 450 MHz (2.222 ns), for a part that drops into
the same place on the chip as the 800 MHz part: the same LEF abstract, pin order and outline
(the two LEF views are equal byte for byte).
The statement's targets hold with only the two periods changed; its port budgets are kept in
absolute time (integration notes, The 900 MHz grade), one event per core cycle gives 900 events
per us, and the cycle counts of latency are those of the architecture.
It has its own locked limits, design file, functional constraints, build folder
(``build/flow_900``), sign-off configuration and views; ``make GRADE=900 TARGET`` or
``make TARGET-900`` selects it, and ``make signoff`` signs off both parts side by side.
Its work followed the architecture plan, section Release 1.3, and the design review of that
plan, findings S1 to S5, each with its row in the design review.

#. Trial (``runs/trial-900.rst``): the release 1.2 RTL synthesized at 1.111 ns and laid out in
   the 1.2 floorplan up to the clock tree met setup by +10.2 ps at the tree stage with 530 uW of
   leakage at SS; with every logic cell in RVT, 8,087 ends failed, and every one closes with
   LVT or SLVT on its own cone, so no pipeline stage needed the RTL. The trial's synthesis grew
   by 203 um2, and its first placement read 54.06% of the core, over the floorplan check's
   54.00%.
#. Synthesis: at the high effort the grade's synthesis keeps the 800 MHz part's area
   (10,971 um2 against 10,959) and still meets 1.111 ns by its estimate; the first placement
   reads 53.63%.
#. Layout: the flow's settings, margins and threshold plan are those of the 800 MHz part; the
   speed comes from the flavours that the threshold plan keeps and from repair after placement.
   Layout run 1 of the grade met every target at its first sign-off run, so no ECO of the
   grade was needed and no setting was changed.
#. Port paths: ``upd_ready`` to lane 0's credit return closes at +54.1 ps and ``scan_en`` to the
   clock-gate enables at +21.5 ps with extracted parasitics; the scan ports' functional budget
   is 40% of the period for the neighbour, 60% for the block. No register was added on the
   egress pop.

Figures of both parts
---------------------

.. table:: The two parts side by side: layout run 11 (800 MHz) and layout run 1 of the grade (900 MHz)

   ======================================  ==========================  ==========================  ==========================
   figure                                  800 MHz part                900 MHz grade               grade's target
   ======================================  ==========================  ==========================  ==========================
   core clock, SS, 5% OCV                  1.25 ns, setup +24.5 ps     1.111 ns, setup +18.2 ps    at least 0 (40 ps uncert.)
   control clock                           2.5 ns                      2.222 ns                    included above (75 ps)
   hold at FF, both modes                  +7.0 ps                     +7.2 ps                     at least 0 (10 ps uncert.)
   events per us (sign-off bench)          800                         900.1                       at least 900
   latency, second event                   29, 22 cycles               29, 22 cycles               at most 30, 26
   placed standard-cell area               13,043 um2                  13,071 um2                  at most 14,000 um2
   die                                     45,821 um2                  45,821 um2, same LEF        at most 47,000 um2
   full load, TT                           12.35 mW, 15.4 pJ an event  14.20 mW, 15.8 pJ an event  at most 14.6 mW
   full load, SS                           10.19 mW                    11.81 mW                    reported
   idle and quarter ratios, SS             0.112, 0.384                0.124, 0.391                at most 0.15, 0.40
   idle and quarter ratios, TT             0.081, 0.362                0.092, 0.369                at most 0.15, 0.40
   leakage at SS, full load                0.395 mW                    0.499 mW                    within about 0.75 mW
   SLVT share                              2.79%                       4.22%                       at most 25%
   clk insertion, skew                     up to 289.6 ps, 55.6 ps     up to 302.0 ps, 53.4 ps     at most 350 ps, 80 ps
   ctl_clk insertion, skew                 up to 251.6 ps, 3.9 ps      up to 269.9 ps, 17.2 ps     at most 420 ps, 80 ps
   gated flops (spares counted ungated)    99.21% (98.56%)             99.21% (98.56%)             at least 90%
   static IR drop                          0.70%                       0.72%                       at most 3%
   placed cells (spares)                   78,024 (1,320)              77,997 (1,320)              at most 100,000
   hold cells                              849                         798                         reported
   undecided compare points                none (16,652 proved)        none (16,652 proved)        none
   spares                                  110 groups, 1.18%           110 groups, 1.18%; at most  the same plan
                                                                       14.66 um (plan 16), 20.33
                                                                       um in the pin channels
                                                                       (plan 22)
   ======================================  ==========================  ==========================  ==========================

The power figures are standard-cell power from ``make power`` and ``make power-900`` on the
routed netlists with their parasitics over 2,000 core cycles of each part's period, with the
SRAMs left out.
The table of the grade's targets below is written from its sign-off run and measurements by
``scripts/release_figures.py``.

.. include:: release_900_figures.rst

Hand-off views of the grade
---------------------------

``make handoff-900`` builds the grade's views into ``build/flow_900``, ``make
handoff-commit-900`` commits the small ones as ``views/gharial_cce_900*`` (the Liberty libraries
are named ``gharial_cce_900_slow`` and so on; the cell is ``gharial_cce`` in both parts), and
``make release-views-900`` builds them a second time from the same database:

.. include:: release_900_views.rst

The grade's shift models have an arc on each of the 32 scan ports (``make scan-arcs-900``):

.. include:: release_900_scan_arcs.rst

DRC of the grade
----------------

The DRC budget of release 1.2, the default draw and seeds 1 to 4, was drawn on layout run 1 of
the grade (``make drc-draws-900``), each draw on one core (3,465 to 3,700 s); all five passed
with no marker beyond the stock rules and together checked 257 of 486 windows.

.. include:: release_900_drc_coverage.rst

Open items and limits of 1.3
----------------------------

Every target of both parts is met and nothing is pending. The limits of release 1.2 (Open items
and limits below) stand for both parts: the SRAM model, LVS without devices, equivalence with
``scan_en`` at 0, the surviving control mutant, zero-delay power, the spare flop not shown in an
ECO, the cell count against the first estimate and the GDS checksum. Beside them:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - limit and reason
     - where
   * - bench time precision
     - The locked bench runs at a time precision of 1 ps, so at 1.111 ns its clock is 1.112 ns
       and its windows of 2,000 cycles last 2,224 ns; the sign-off run's bench and whole-block
       power are on that clock (the run notes it), 0.09% slower than the grade's.
       ``make power-900`` runs the bench at 100 fs, on 1.111 ns.
     - design review S4
   * - grade power ratio
     - The quarter ratio at SS is 0.391 against 0.40: the grade has 2.3% of the full-load power
       to spare there, less than the 800 MHz part (4%).
     - runs/layout-900-1.rst
   * - grade hold margin
     - As in the 800 MHz part, every repair stage holds 8 ps on the flow's extraction, and the
       sign-off run reads +7.2 ps at FF at the worst end, a scan link between two slot-buffer
       registers.
     - runs/layout-900-1.rst
   * - grade DRC coverage
     - 229 windows were drawn by none of the five draws: 32 in the logic strip, 3 in the AXI gap
       and 194 in the SRAM row.
     - DRC of the grade above
   * - grade ECO
     - The metal-only ECO stage and its configuration serve the 800 MHz part. The grade carries
       the same 110 spare groups, but no ECO of the grade has been built or signed off.
     - integration notes, The 900 MHz grade
   * - older releases
     - The lock check of an older release's commit compares with the lock of its own time: files
       locked later, such as ``signoff/gharial_cce_900.limits.toml``, are missing from its
       commit, so ``signoff run ... --only lock`` on it fails for that reason alone against
       today's lock.
     - Making a release

Release run of 1.3
------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit fb73ec3 with an empty build
folder, on the 15 cores of one machine, the two parts side by side (``runs/signoff-release-1.3.txt``).
It rebuilt the 800 MHz part as layout run 11 (netlist 109c29ec..., SPEF ecce5a3e..., DEF 1a94f1e4...),
its ECO as ECO run 2 (DEF 38b8f074...) and the grade as its layout run 1 (netlist aafa7f9d...,
SPEF f90441a4..., DEF 259f984c...), each equal byte for byte to the layouts whose figures this
document gives.
``signoff run --release`` ended in SIGNOFF PASS for ``signoff/gharial_cce.toml``,
``signoff/gharial_cce_900.toml`` and ``signoff/gharial_cce_eco.toml`` (30 passed each; the
record check compared 21 of 21 figures of each with ``runs/signoff.csv`` within 2%, and
``frozen`` passed on the ECO), and the own checks passed again on both parts with the same power
figures, ``make eco-nets`` among them; the run took 121 minutes.
``.ci/run`` on a fresh clone of fb73ec3 with an empty HOME passed its 10 steps in 19.6 minutes,
while the release run shared the machine.

Release 1.2
===========

.. table:: What the release is made of

   ========================  ===========================================================
   item                      release 1.2
   ========================  ===========================================================
   commit                    f675761 (release 1.2)
   RTL                       commit 9aa0eb6 (the multipliers, the cube root and the CUBIC
                             scale in carry-save form; frozen again)
   layout                    layout run 11, built from commit ac1aac5; hand-off views
                             committed at 642e2e8
   sign-off run              ``signoff run signoff/gharial_cce.toml -j 4 --record`` on
                             the layout of commit 642e2e8
   sign-off verdict          SIGNOFF PASS: 29 checks passed, the two area goals among
                             them; frozen, antenna, levels, faults and record not
                             applicable (``runs/signoff-run11.txt``)
   ECO sign-off              ``signoff run signoff/gharial_cce_eco.toml -j 4 --record`` on
                             the metal-only ECO of layout run 11: SIGNOFF PASS, 29 passed
                             (``runs/eco-2.rst``)
   DRC draws                 the default draw and seeds 1 to 4 on layout run 11: 259 of 486
                             windows, all passed
   own checks                pass on layout run 11: pin order, LEF read-back, cell mix,
                             spare cells, clock insertion, worst paths, power ratios at SS
                             and TT, hold cells by cause, the four-state reset simulation
                             of the netlist and the scan shift of all 16 chains
                             (``runs/measure-run11.txt``)
   release run               ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
                             f675761 with an empty build folder: layout run 11 and ECO run
                             2 rebuilt from synthesis byte for byte (netlist, SPEF, DEF),
                             ``signoff run --release`` of both configurations ends in
                             SIGNOFF PASS (30 passed each, the record among them: 21 of 21
                             within 2%), the own checks and ``make eco-nets`` pass again;
                             107 minutes (``runs/signoff-release-1.2.txt``)
   continuous integration    ``.ci/run`` on a fresh clone of f675761 with an empty HOME:
                             8 passed, 0 failed, 17.4 minutes
   ========================  ===========================================================

What changed from 1.1, and why
------------------------------

Release 1.1 met every target, but chip integration checks the block where it was thin, and 1.2
closes those points with the same function, ports, pin order, modes, clocks and targets (design
review, Release 1.2 plan):

- equivalence with the RTL at every compare point: the sign-off ``rtl`` check left 1,182 of
  51,208 points of 1.1 to random runs, because ``a * b`` and chains of ``+`` and ``-`` elaborate
  without the inner nodes of the carry-save trees that synthesis builds. The multipliers, the
  cube root's trial margins and next values, and the CUBIC scale are now written in that form
  (specification, Arithmetic in carry-save form), and the check proves all 16,652 registers, their
  clocks and resets, the 140 outputs and the 1,112 SRAM inputs. Radix-4 Booth rows were tried
  first and also proved, but took 6% more synthesized area; the rows of 0, a, 2a and 3a took
  1.2%;
- spare cells for a metal-only fix: 110 groups of two inverters, a NAND, a NOR, an AOI21, an
  OAI21, an XOR, a buffer, a flop, a clock gate and a low and a high tie cell, on a grid of
  16.05 x 17.12 um over the logic strip, the AXI gap and the SRAM pin channels (specification,
  Spare cells; integration notes, Spare cells);
- the hold margin held to the end: the final stage of the flow repairs hold to the 8 ps margin of
  the earlier stages, in the functional mode and then in the shift mode, where it repaired only
  below zero in 1.1 (specification, Final repair and metal-only ECO);
- a metal-only ECO stage, ``make eco-metal``, and a second sign-off configuration,
  ``signoff/gharial_cce_eco.toml``, that holds its result to the base with ``[frozen]``;
- timing models of the shift mode at SS and FF beside the functional ones, with an arc on every
  scan port (integration notes, Hand-off);
- draws of the sign-off DRC check beyond its default sample, to a budget fixed beforehand
  (``make drc-draws``).

The outline of 1.1 is kept: the synthesis grows by 130 um2 and the spares add 152 um2, and the
placed standard-cell area of 13,043 um2 stays under the goal of 13,400 um2.

.. table:: Releases 1.1 (layout run 9) and 1.2 (layout run 11)

   ==========================================  ======================  ======================
   figure                                      1.1                     1.2
   ==========================================  ======================  ======================
   flops (synthesis)                           16,652                  16,652, and 110 spare
                                                                       flops
   cells, synthesized and placed               67,357, 75,060          68,592, 78,024 (1,320
                                                                       spares among them)
   standard-cell area, synthesized (um2)       10,829                  10,959
   placed standard-cell area (um2)             12,772                  13,043 (152.4 of
                                                                       spares)
   die (um2)                                   45,821                  45,821
   full load at TT (mW)                        12.445                  12.345
   idle, quarter, full load at SS (mW)         1.141, 3.908, 10.211    1.142, 3.906, 10.185
   idle and quarter-load ratios at SS          0.112, 0.383            0.112, 0.384
   idle, quarter load at TT (mW)               1.043, 4.528            0.996, 4.471
   idle and quarter-load ratios at TT          0.084, 0.364            0.081, 0.362
   leakage at SS, full load (mW)               0.344                   0.395
   cells LVT, RVT, SLVT                        4,338, 68,979, 1,743    4,992, 70,857, 2,175
   SLVT share                                  2.32%                   2.79%
   gated flops                                 99.21%                  99.21% without the
                                                                       spares, 98.56% with
                                                                       them counted as ungated
   trunk buffers, idle power at SS (mW)        56, 0.612               52, 0.571
   setup slack at SS (sign-off)                +24.9 ps                +24.5 ps
   hold slack at FF (sign-off), flow margin    +3.8 ps, repaired only  +7.0 ps, 8 ps margin
                                               below 0                 held by every stage
                                                                       (flow: +8.15 ps)
   shift mode setup, hold                      +7.29 ns, +3.8 ps       +7.23 ns, +7.0 ps
   clk insertion at the registers              247.5 to 291.1 ps       240.7 to 289.6 ps
   clk insertion at the SRAM pins              225.1 to 250.5 ps       234.0 to 248.9 ps
   clk skew with the SRAM pins                 66.1 ps                 55.6 ps
   ctl_clk insertion, skew                     249.9 to 268.8, 18.9    247.7 to 251.6, 3.9
   hold cells in the final netlist             770                     849
   static IR drop                              0.67%                   0.70%
   undecided points against the RTL            1,182 of 51,208         none
   ==========================================  ======================  ======================

The power figures are standard-cell power from ``make power`` on the routed netlist with its
parasitics and the bench's activity; the SRAMs are left out, and their model is abstract.
Full load fell by 0.10 mW at TT, although the carry-save RTL and the spares add area: the
layout has four fewer trunk buffers, and the spares draw 2.0 uW of leakage at SS and switch
nothing.
Leakage at SS rose by 0.05 mW with 2,964 more cells, 432 of them SLVT.
The hold figure at sign-off is the worst of both modes, on the path from
``u_lane0.u_commit.write_state[107]`` to the SRAM's ``wd_in[107]``: the flow repaired every end to
8 ps on its own extraction (+8.15 ps at its worst end), and the sign-off run, with its own
extraction and timer, reads this end at +7.0 ps.
The 79 more hold cells than in 1.1 are the price of the margin: 64 of the 849 are on input ports,
52 of them on the AXI inputs (``runs/measure-run11.txt``).

Timing models of the shift mode
-------------------------------

``make views`` writes a timing model of each mode at SS and at FF, one corner a session and
without driving cells (integration notes, Hand-off).
The shift models have an arc on each of the 32 scan ports, and ``make scan-arcs`` sets the slack
that each arc gives with the shift budgets beside the shift-mode slack of the same port in the
sign-off run of layout run 11; the step fails if a port has no arc.
The model's slacks differ from the sign-off run's because the sign-off run counts the budgets from
the reference register's late or early arrival rather than the midway one, adds the BUFx2 drivers
on ``clk`` and the inputs, and removes the pessimism of the shared clock path at the outputs.

.. include:: release_scan_arcs.rst

DRC beyond the default draw
---------------------------

The sign-off command runs the kit's deck on 98 of the die's 486 windows of 10 um, drawn with
weights that follow the signal wiring, and ``--seed`` draws another sample.
The budget was fixed before the first draw: the default draw and seeds 1 to 4, five at a time,
each draw on one core (a draw took 3,278 to 3,448 s on the layout of release 1.1).
``make drc-draws`` ran them on layout run 11, each with its own output folder, and identified each
draw's windows from the cuts in that folder; every draw passed with no marker beyond the stock
rules.
The five draws checked 259 windows: 210 of the 243 in the logic strip, 24 of the 27 in the AXI
gap and 25 of the 216 in the SRAM row, over whose macros there is little signal wiring to draw
the sample there.

.. include:: release_drc_coverage.rst

The metal-only ECO
------------------

``make eco-metal`` changes the logic of the signed-off layout on its spare cells, with metal and
vias alone (specification, Final repair and metal-only ECO).
The release shows it on a change that leaves the function as it is (``flow/eco_change.txt``,
``runs/eco-2.rst``): the cone on the D input of ``u_lane1.u_bbr.gain_s15[9]``, a NAND and the two
inverters that repeat its wire, rebuilt on ``spare_08_06_nand2``, ``spare_08_06_inv0`` and
``spare_08_05_inv1``, the old gates left in place with their outputs open and their inputs tied.
The stage routed the 8 touched nets with the other 83,798 held as special wiring, and moved,
added or removed no cell.
``signoff run signoff/gharial_cce_eco.toml -j 4 --record`` on the result ended in SIGNOFF PASS
(29 passed): under ``[frozen]`` the base layers, pins, pin order and outline are unchanged, with
0 cells added, removed, resized or moved and 8 nets rerouted, the same 8 as the change, none of
them a clock net (``make eco-nets``); setup +24.5 ps at SS and hold +7.0 ps at FF as on the base,
the ``clk`` skew 55.6 ps as on the base; both equivalence checks and the bench pass on the ECO
netlist.
The wires of the change touch 11 windows of the DRC grid; seeds 1, 2, 3 and 5, found by their
cuts (``make drc-eco-preview``), take all 11 between them, and their full draws on the ECO
layout, run after the release commit, passed with 0 violations and checked all 11 (``runs/drc-eco-2.rst``).
The released layout of 1.2 is the base, not the ECO layout.

Releases 1.0, 1.0.1 and 1.1 stay buildable from their commits (section Building releases 1.0,
1.0.1 and 1.1 below).
Every 1.2 target is met; nothing of release 1.2 is listed as pending, and what stays limited is
under Open items and limits.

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

Building releases 1.0, 1.0.1 and 1.1
------------------------------------

Each release stays buildable from its commit: ``git checkout 54c1b46`` (1.0), ``git checkout
7b18a13`` (1.0.1) or ``git checkout ae0fcef`` (1.1), then ``make signoff`` (or ``make handoff``
for the views alone) in a checkout with an empty build folder. Their release runs rebuilt the
same netlist and SPEF byte for byte. The outline, RTL and sign-off configuration of each are
those of its commit.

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
The table is that of release 1.2 (layout run 11).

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

These stand against release 1.2, and the last column says where each is described further.
None of them is a target that is missed, and no item of release 1.2 is pending.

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
       55.2 mW that the sign-off run of release 1.2 gives for the whole block at full load) and
       the IR drop (with 3 mW assumed for each SRAM) are estimates, and the GDS holds the SRAMs as
       empty cells that the chip must replace.
     - integration notes, Macros and Estimates
   * - DRC coverage
     - The deck ran on 259 of the die's 486 windows over the five draws of the fixed budget, and
       227 windows were drawn by none: 33 in the logic strip, 3 in the AXI gap and 191 in the SRAM
       row, whose windows hold little signal wiring and are rarely drawn. 46,339 to 49,144
       markers a draw lie in rules that stock blocks break too, and were not judged.
     - this document, DRC beyond the default draw
   * - LVS
     - The kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the
       cells' pins and found no open, short or missing label, but extracted no device.
     - sign-off run, lvs
   * - equivalence
     - Every register, clock, reset, output and SRAM input of the final netlist is proved equal
       to the RTL, and the final netlist to the synthesized one. Both checks compare with
       ``scan_en`` at 0 only, and leave ``scan_out`` out; the shift mode is checked by the scan
       shift simulation of the netlist.
     - sign-off run, equiv and rtl
   * - control mutant
     - One control mutant survives the sign-off mutant check, which proves it equivalent at the
       ports: the cube root's step counter reloaded whenever no root starts, which only opens a
       clock gate more often. The project's own test ``make gate-check`` probes the clock gates
       and catches it.
     - design review C6
   * - power figures
     - The activity comes from a zero-delay simulation, so glitch power is left out. The figures
       count standard cells alone and rest on the abstract SRAM model. The SRAMs have a
       typical view only, so their power is the same at SS and TT.
     - integration notes, Power
   * - hold margin
     - Every repair stage holds hold to 8 ps on the flow's extraction, in both modes; the sign-off
       run reads +7.0 ps at FF at the worst end, a register into an SRAM's write data.
     - runs/layout-11.rst
   * - power ratios
     - Both ratios are met at both corners; at SS quarter load is 0.384 of full load (limit
       0.40) and idle 0.112 (0.15).
     - runs/layout-11.rst
   * - spare flops
     - A metal-only fix that clocks a spare flop has not been shown. ``make eco-nets`` fails on
       any clock net among the rerouted nets, so such a fix must name the clock net it joins and
       give the skew after it (integration notes, Spare cells).
     - design review E2
   * - cell count
     - 78,024 placed cells (1,320 of them spares) against the first estimate of 50,000, because
       each lane carries its operands through about twenty stages and has a datapath for each
       algorithm. The ceiling is 100,000.
     - specification, Budgets; design review C4
   * - GDS checksum
     - A second build of the GDS differs in its header dates, so its SHA-256 identifies this
       build of the file, not the layout.
     - this document, Hand-off views

Making a release
================

A release is made in this order, on one machine with the installed tools, for each part: the
steps below name the 800 MHz part's targets and folders, and the 900 MHz grade's are the same
targets with ``-900`` (``make handoff-900``) and folders with ``_900`` (``build/flow_900``,
``build/release_900``, ``build/drc_900``); its tables are ``doc/release_900_*.rst``.
``make signoff`` signs off both parts side by side, each with its revision-B layout.
An older release is built from its own commit; its lock check compares with the lock of its own
time, since a file locked later (such as ``signoff/gharial_cce_900.limits.toml``) is missing
from its commit, and fails against today's lock for that reason alone.

#. ``make handoff`` builds the layout and every view into ``build/flow/``.
#. ``make handoff-commit`` copies the small views into ``views/``, and the folder is committed.
#. ``make signoff`` rebuilds from a clean checkout of that commit and runs the sign-off command,
   which compares ``views/`` with the views just built, and the project's own checks.
#. ``make release-views`` builds every view again in ``build/repeat/`` and writes the table of
   views to ``build/release/views.rst``, ``make release-figures`` writes the table of
   targets and results to ``build/release/figures.rst``, and ``make scan-arcs`` the table of the
   shift models' scan-port arcs to ``build/release/scan_arcs.rst``.
#. ``make drc-draws`` runs the fixed budget of DRC draws and writes ``build/drc/coverage.rst``;
   on the ECO layout, ``make drc-eco-preview``, ``make drc-draws`` and ``make drc-eco`` add draws
   until every window of the changed wires is checked.
#. The tables replace ``doc/release_views.rst``, ``doc/release_figures.rst``,
   ``doc/release_scan_arcs.rst`` and ``doc/release_drc_coverage.rst``, and the table at the top
   of this document gets the commit, the layout run and the verdict.
