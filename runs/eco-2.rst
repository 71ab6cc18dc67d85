================================================
ECO run 2: metal-only change on layout run 11
================================================

ECO run 2 is the metal-only change of release 1.2, built by ``make eco-metal`` on layout run 11,
the signed-off base of the release, and signed off by ``signoff/gharial_cce_eco.toml``.
It rebuilds the input cone of one register on spare cells and leaves the function as it was, so
the locked bench and both equivalence checks judge it as they judge the base.
The released layout of 1.2 is the base; this layout shows that a fix can be made on it with metal
and vias alone.

Base and commands
=================

The base is ``build/flow`` of layout run 11 (110 spare groups, hold repaired to 8 ps in both
modes), 214,047 components with fill and 83,984 nets in its DEF.

.. code-block:: text

   make eco-metal                    # BASE=build/flow, ECO_BUILD=build/eco, ECO_THREADS=4
   signoff run signoff/gharial_cce_eco.toml -j 4 --record --out build/signoff_eco
   make eco-nets                     # nets_rerouted of that run against the change
   make eco-measure                  # clock report and worst paths of the ECO layout

The change
==========

``make eco-cones`` listed ten registers of layout run 11 whose input cone one spare group can
build. The change takes ``u_lane1.u_bbr.gain_s15[9]`` (bit 9 of lane 1's BBR gain at stage s15),
whose D input is a NAND in the AXI gap and two inverters that repeat its 64 um wire down to the
register in the logic strip, and moves each gate to the spare of its kind nearest to it, so that
the new wiring follows the old.

.. table:: Gates of the change (places in um)

   =========================  =======  ================  ============================  ======================
   old gate                   cell     place             function                      spare
   =========================  =======  ================  ============================  ======================
   ``u_lane1.u_bbr._2706_``   NAND2x1  (132.8, 117.2)    Y = !(_1551_ & _1568_)        ``spare_08_06_nand2``
   ``rebuffer3979``           INVx1    (133.7, 113.1)    Y = !_1569_                   ``spare_08_06_inv0``
   ``rebuffer3980``           INVx1    (134.0, 89.9)     Y = !net3979                  ``spare_08_05_inv1``
   =========================  =======  ================  ============================  ======================

The spares take over the old gates' nets, so no net is added or removed.
The old gates keep their places with their outputs open; the old NAND's inputs go to
``spare_08_06_hi``, where they replace the spare NAND's, and the old inverters' inputs to the low
tie nets of groups 08_06 and 08_05.
Eight nets are touched: the NAND's two inputs and output, the two inner nets, the D net and the
tie nets ``spare_08_06_hi``, ``spare_08_06_lo`` and ``spare_08_05_lo``.
No spare flop or clock gate is used, so no clock pin moves.

Stage
=====

.. code-block:: text

   ECO: 8 nets to route, 0 nets removed
   ECO: 83798 nets held as special wiring
   ECO splice: 8 nets rerouted (0 new), 0 removed, 83984 nets in the DEF
   ECO check: 214047 cells, 8 nets differ from the base (8 rerouted, 0 removed)
   PASS ECO check: no cell moved, added or removed; only the changed nets differ
   ECO: 0 wiring faults

The changed wiring lies within x 129.5 to 141.7 um and y 49.3 to 118.1 um.
A first version of the change put all three gates on group 08_02, next to the register: it
routed as well, but took both NAND inputs 72 um down from the AXI gap, and was replaced by the
version above before any sign-off run.

Timing and clocks
=================

.. table:: Base against ECO

   ======================================  =====================  =====================
   figure                                  base (layout run 11)   ECO run 2
   ======================================  =====================  =====================
   setup at SS, sign-off                   +24.5 ps               +24.5 ps, same path
   hold at FF, sign-off                    +7.0 ps                +7.0 ps, same path
   shift setup at SS, hold at FF           +7.23 ns, +7.0 ps      +7.23 ns, +7.0 ps
   ``gain_s15[9]/D`` setup at SS           +128.2 ps              +148.1 ps
   ``gain_s15[9]/D`` hold at FF            +92.9 ps               +84.4 ps
   ``clk`` skew with the SRAM pins         55.6 ps                55.6 ps
   ``clk`` insertion                       234.0 to 289.6 ps      234.0 to 289.6 ps
   ======================================  =====================  =====================

The sign-off figures come from the two sign-off runs; the register's slacks from a session of the
flow's timer with the functional constraints and each layout's SPEF, which is not part of the
flow; the clock figures from ``make eco-measure`` and ``make clock-report``.
With the new wiring and the x2 inverter of group 08_05 in place of an x1 on the long wire, setup at
the register gains 20 ps and hold gives up 8.5 ps, with 84 ps left.

Sign-off
========

``signoff run signoff/gharial_cce_eco.toml -j 4 --record --out build/signoff_eco`` ended in
SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults and record not applicable; 41 minutes)
and wrote the configuration's row to ``runs/signoff.csv``.
Under ``[frozen]`` the base layers (cells and fill in their places), pin shapes, pin order and
outline show no change; 0 cells were added, removed, resized or moved, and 8 nets rerouted.
``make eco-nets`` on that report passed: 8 nets rerouted, 8 in the change, no clock net among
them.
``rtl`` proves all 16,652 registers of the ECO netlist against the RTL and ``equiv`` against the
synthesized netlist, and the bench and the gate-level simulations pass on it.
``runs/signoff-eco2.txt`` holds the verdict lines and notes of the run.

DRC on the changed wires
========================

The wires of the eight changed nets touch 11 windows of 10 um.
The sign-off run's default draw checked 98 windows with no marker beyond the stock rules.
``make drc-eco-preview`` started draws of seeds 1 to 8 on the ECO layout and read, from the cuts
that each draw writes before its deck runs, which windows it would take, then stopped it: seeds
1, 2 and 3 take 10 of the 11 windows and seed 5 the last one (seeds 4, 6, 7 and 8 add none).
Those four draws are then run in full with ``make drc-draws`` and judged with ``make drc-eco``;
after the release commit all four passed with 0 violations and checked all 11 windows (``runs/drc-eco-2.rst``).
