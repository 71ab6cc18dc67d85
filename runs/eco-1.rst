==========================================
ECO run 1: metal-only change on the spares
==========================================

ECO run 1 is the first use of ``make eco-metal``. It rebuilds the input cone of one register on
the cells of a spare group and leaves the function as it was. It was to show three things on a
layout of full size: the stage keeps every cell, fill cell and unchanged wire of the base, the
sign-off command finds the same rerouted nets as the change file, and the new wires cost no
slack.

Base and commands
=================

The base is layout run 10, the spare-cell layout of release 1.2: 90 spare groups of 12 cells made
after global placement, and the final stage's hold repair up to the flow's 8 ps margin. It was
copied into ``build/flow`` from that run's build folder. Its ``final.def`` has the SHA-256 hash
``5b5974bb...``, 230,282 components (fill included) and 82,425 nets.

.. code-block:: text

   make eco-metal                    # BASE=build/flow, ECO_BUILD=build/eco, ECO_THREADS=4
   signoff run signoff/gharial_cce_eco.toml -j 4 --out build/signoff_eco
   make eco-nets                     # nets_rerouted of that run against the change
   make eco-measure                  # clock report and worst paths of the ECO layout

The change
==========

``scripts/eco_cones.tcl`` found 13 registers with a cone of at least three gates whose kinds one
spare group holds, and the change takes ``u_egress.record[66]`` (bit 66 of the update record). It is a real
gate cone rather than a pair of repair inverters, and the base gives its D input 680.3 ps of
setup slack at SS and 47.7 ps of hold slack at FF. Group ``spare_15_01`` lies 8 to 10 um west of
the old gates.

.. table:: Gates of the change

   ===================  =========  ======================================  ==================
   old gate             cell       function                                spare
   ===================  =========  ======================================  ==================
   ``u_egress._3709_``  INVx1      Y = !_2481_                             ``spare_15_01_inv0``
   ``u_egress._4179_``  NOR2x1     Y = !(net10223 | _2482_)                ``spare_15_01_nor2``
   ``u_egress._4180_``  AOI21x1    Y = !(_2480_ & _2956_ | _2955_)         ``spare_15_01_aoi21``
   ===================  =========  ======================================  ==================

The spares take over the old gates' nets, so no net is added or removed. The old gates keep their
places, with their outputs open and their six inputs on ``spare_15_01_lo``. Eight nets are
touched: the four leaves of the cone, its two inner nets, the D net and the group's tie-low net.

Stage
=====

The whole stage took 48 s with 4 threads. A second run into another folder gave the same DEF,
netlist and SPEF byte for byte. The routing session held 82,220 nets as special
wiring, and global and detailed routing of the eight nets took 6 s with no violation left.
``flow/eco_def.py check`` passed, and the final session found no wiring fault.

.. code-block:: text

   ECO: 8 nets to route, 0 nets removed
   ECO: 82220 nets held as special wiring
   ECO splice: 8 nets rerouted (0 new), 0 removed, 82425 nets in the DEF
   ECO check: 230282 cells, 8 nets differ from the base (8 rerouted, 0 removed)
   PASS ECO check: no cell moved, added or removed; only the changed nets differ
   ECO: 0 wiring faults

.. table:: Wire of the touched nets, from the DEF paths

   ==================  =======  ===========  ==========
   net                 pins     base (um)    ECO (um)
   ==================  =======  ===========  ==========
   ``net10223``        35       80.3         80.7
   ``spare_15_01_lo``  19       6.2          20.6
   ``_2480_``          2        22.4         27.7
   ``_2481_``          2        4.0          21.1
   ``_2482_``          2        9.3          1.0
   ``_2955_``          2        10.3         4.3
   ``_2956_``          2        1.5          0.3
   ``_2957_``          2        1.5          11.1
   ==================  =======  ===========  ==========

``net10223`` drives 34 loads, so all of its wire was routed again to reach the NOR2's new place.
Its length hardly changed.

Each check was also run once on a bad input. A copy of the ECO DEF with the place of one spare
changed failed ``flow/eco_def.py check`` with "COMPONENTS: 1 cells added, removed or moved". A copy
with one point of a wire of ``_2411_``, a net outside the change, changed failed it with "NETS: 1 nets
outside the change differ". A change file that connected a spare buffer to the clock net
``clknet_leaf_2_u_egress__1989_`` stopped the routing session with "the change reaches CLOCK net".
``scripts/eco_nets.py`` failed on a net list with one net left out ("found 8 nets rerouted, the
change has 7"), and on one with a clock net added.

Timing and clocks
=================

The project's own scripts (``make eco-measure``, and the same targets on the base) give the same
worst paths before and after, because the cone's path is far from the worst. The slack at
``u_egress.record[66]/D`` was read in an OpenROAD session of the same constraints and parasitics,
which is not part of the flow.

.. table:: Base against ECO, own measurements

   ======================================  =====================  =====================
   figure                                  base                   ECO run 1
   ======================================  =====================  =====================
   func setup at SS, worst                 +5.0 ps (``scan_en``   +5.0 ps, same path
                                           to ``u_lane0``)
   func hold at FF, worst                  +8.2 ps                +8.2 ps, same path
   shift setup at SS, worst                +7,496.9 ps            +7,496.9 ps
   shift hold at FF, worst                 +16.2 ps               +16.2 ps
   ``record[66]/D`` setup at SS            +680.3 ps              +675.6 ps
   ``record[66]/D`` hold at FF             +47.7 ps               +55.8 ps
   ``clk`` skew, insertion max             66.6 ps, 298.1 ps      66.6 ps, 298.1 ps
   ``ctl_clk`` skew, insertion max         14.9 ps, 274.1 ps      14.9 ps, 274.1 ps
   ======================================  =====================  =====================

The change uses no spare flop or clock gate, so no clock pin moved and the skew is the base's.

Sign-off
========

The whole run (``signoff run signoff/gharial_cce_eco.toml -j 4 --out build/signoff_eco``, 45
minutes) passed 29 checks, with antenna, rebuilt, levels and faults not applicable. It failed on
the record check alone, since ``runs/signoff.csv`` had no row for the new name:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 853 s
   PASS  slack        36 of 36 items passed, 1064 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  drc          3 of 3 items passed, 2505 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gharial_cce-eco: run once with --record, and commit it
   SIGNOFF FAIL gharial_cce-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Under ``[frozen]`` the base layers, pin shapes, pin order and outline show no change, and the
figures are 0 cells added, removed, resized or moved, and 8 nets rerouted. ``make eco-nets`` on
that report passed (8 rerouted, 8 changed, no clock net). The bench, the gate-level simulations,
``equiv`` and ``rtl`` judged the ECO netlist as they judge the base. ``rtl`` still rests 1,180 of
51,208 compare points on random cycles, the open item of the equivalence work and not a result
of this change.

.. table:: Worst paths of the sign-off run

   =====  ======  ======  ===========  ===========================================================
   mode   check   corner  slack        path
   =====  ======  ======  ===========  ===========================================================
   func   setup   SS      +9.8 ps      ``scan_en`` to ``u_ingress.g_lane[0].g_entry[0].value[12]``
                                       (SE)
   func   hold    FF      +7.0 ps      ``u_lane1.u_div.g_stage[8].quotient_register[18]`` to
                                       ``u_lane1.u_cubic.u_mul_cube.product[49]`` (SI)
   shift  setup   SS      +7,306.5 ps  ``axi_wvalid`` to ``u_axi.axi_wready``
   shift  hold    FF      +4.5 ps      ``axi_araddr[10]`` to ``u_axi.read_address[8]``
   =====  ======  ======  ===========  ===========================================================

The clock check gave a ``clk`` skew of 42.2 ps and a port-register skew of 23.9 ps at SS (at most
62.5). The project's clock report, which also counts the SRAM clock pins, gives 66.6 ps against
the limit of 80, as on the base. Cell area is 12,817 um2 and the die 45,821 um2, within both goals.

Open
====

The record row is missing, so the run is not yet SIGNOFF PASS. It needs one run with ``--record``
on the layout that is released, and the row committed. The drc check ran its default draw of 98 of
486 windows, and whether those windows hold the changed wires was not checked. The stage's check
prints their extent: all eight nets lie within x 237.3 to 256.2 um and y 9.4 to 49.8 um, a box
that spans about 15 windows of 10 um. This layout's change file names gates of this base. On
another base it stops at the first name that does not match, and ``make eco-cones`` lists the
cones to choose from again.
