================================================
Gharial-CCE tall derivative: integration notes
================================================

``gharial_cce_tall`` is the 800 MHz part of Gharial-CCE, with the function of revision B, laid
out again in a tall outline for a second NIC.
Its die is 175.88 x 261.63 um (2:3, tall north-south), and it runs on one core clock of 800 MHz.
It sits between the transport engine on its south side and the packet scheduler on its north
side, with the control bus on its west side and clock, reset and test signals arriving from the
east.
Every port keeps the name and the protocol of the 800 MHz part, which the Gharial-CCE interface
specification gives; only the places of the pins differ.
These notes give what the chip must provide around the derivative, and hold for it alone.

Edges and pins
==============

Every port group has an edge of its own.
Signals route on M1 to M7, and the LEF abstract blocks M1 to M9 over the whole outline, so no chip
wire may cross the block.

.. table:: Pin groups of the derivative

   ======  =======================================  ====  =====  ==========  ====================================
   edge    ports                                    pins  layer  pitch (um)  place
   ======  =======================================  ====  =====  ==========  ====================================
   south   ACK link (``ack_*``)                     130   M5     0.192       packed around the middle of the edge
   north   update link (``upd_*``)                  98    M5     0.192       packed around the middle of the edge
   west    AXI4-Lite and ``axi_phase``              113   M4     0.384       packed around the middle of the
                                                                             logic strip (below lane 0's SRAMs)
   east    ``scan_in``, ``scan_out``                32    M6     0.384       a pair for each chain, at the
                                                                             height of its rows
   east    ``rst_n``, ``ctl_rst_n``, ``clk``,       5     M6     0.384       packed around y = 105 um
           ``test_mode``, ``scan_en``
   ======  =======================================  ====  =====  ==========  ====================================

The logic strip runs along the south edge under the SRAMs, up to y = 74.8 um.
The east pins are on M6, which crosses lane 1's SRAMs, so the clock group can sit at mid-height,
where the farthest register is nearest, and ``clk`` runs from its pin over the SRAMs to the clock
root.

The chains are cut into strips of equal flop count from south to north, and the flops spread as
the rows do.
The pins of chain ``i`` therefore face the height at which the length of the rows, counted from
the south, reaches (i + 1/2) / 16 of their total: ``scan_in[i]`` is half a pitch below that
height and ``scan_out[i]`` half a pitch above it.
The clock group is packed in the order ``rst_n``, ``ctl_rst_n``, ``clk``, ``test_mode``,
``scan_en`` from south to north, and falls between the pins of chains 7 and 8.

The pin order below is the one that the floorplan script of the derivative places.
Each line gives an edge and a port, and the ports of an edge are listed by increasing coordinate
(x on the north and south edges, y on the west and east edges).
``make check-pin-order-tall`` compares the LEF abstract of the derivative with this list as
published here, and fails on a missing or extra pin, a pin on another edge, a pin out of order or
a port listed twice.

.. include:: ../flow/pin_order_tall.txt
   :literal:

Clocks
======

The clocks are those of the 800 MHz part: the chip provides ``clk`` at 800 MHz, and the block
makes ``ctl_clk`` at 400 MHz, whose edges the AXI master finds from ``axi_phase`` (the Gharial-CCE
integration notes, sections Clocks and Control clock and ``axi_phase``).

``clk`` enters on the east edge at y 105 um on M6 and crosses lane 1's SRAMs to the root buffer
``clock_root_buffer`` at (87.8, 104.8) um between the lanes' corridor halves, with the divider
gate beside it, in 89.5 ps at SS (45.3 ps of it to the first repeater).

.. table:: Clock insertion in layout run 4 of the derivative, SS with derates, late, extracted (ps; ``make clock-report-tall``)

   =======================  =====  =====  =====  ====  =====  ==========
   sinks                    min    mean   max    skew  limit  skew limit
   =======================  =====  =====  =====  ====  =====  ==========
   ``clk`` registers        272.1  298.8  325.0  52.9  350    80
   ``clk`` SRAM clock pins  273.1  278.4  284.0
   ``ctl_clk`` registers    284.8  291.3  292.5  7.7   420    80
   =======================  =====  =====  =====  ====  =====  ==========

As on the 800 MHz part, the port budgets count from the mean clock arrival at the block's
registers, not from the clock pin, and the written SDC of each mode names as ``-reference_pin``
the register whose arrival is nearest to that mean (the Gharial-CCE integration notes, section
Insertion delay).
A chip clock tree that balances to the block should therefore take the mean register insertion,
298.8 ps at SS in layout run 4, as the block's clock latency; for other corners the sign-off run
gives the mean arrival, midway between the early and the late edge and without derates.

Port budgets
============

The port budgets are the 800 MHz part's in absolute time, and the derivative is timed with that
part's functional constraints (``constraints/gharial_cce_func.sdc``).
The ACK inputs and ``upd_ready`` have 560 ps of input delay, the update outputs, ``ack_ready``
and ``axi_phase`` (against ``clk``) 650 ps of output delay, and the AXI port 1,250 ps on each side
against ``ctl_clk``, with minimum delays of 0 ps and the drivers, loads, uncertainties and derates
of the Gharial-CCE integration notes, section Port budgets.

The scan ports keep half the period (625 ps) in the functional mode, as on the 800 MHz part, so
the derivative needs no budget of its own on them.
On layout run 4, extracted at SS, ``scan_en`` reaches its farthest clock-gate test enable from
the mid-height pin with 19.9 ps to spare and its farthest scan flop with 25.3 ps
(``runs/layout-tall.rst``).
``test_mode`` and ``scan_en`` must be held at 0 in operation.

Reset sequence
==============

The resets, their minimum lengths and the behaviour of the ports around them are those of the
800 MHz part (the Gharial-CCE integration notes, section Reset sequence).
``ECN_OFF`` is cleared by every core reset and is used as on revision B of the two parts (the
Gharial-CCE integration notes, section Using ``ECN_OFF``), so the driver writes it again after each
core reset.

Scan
====

The 16 chains hold 16,645 flops, the 800 MHz part's 16,644 and ``ECN_OFF``, with 1,040 or 1,041
flops in each.
They are stitched in horizontal strips from south to north, and each chain's ``scan_in`` and
``scan_out`` stand on the east edge at its strip's height (section Edges and pins).
As on the 800 MHz part, the registers of the reset synchronizers and the clock divider, the SRAMs
and the spare flops are not in the chains.

``ECN_OFF`` (``u_csr.ecn_off``) is in chain 4, at position 763 of 1,040 counted from
``scan_in[4]``, so scan loads and unloads it, unlike on revision B of the two parts.
Its ``SI`` takes the previous flop's ``QN``, as every link does, because the scan flop has no
``Q`` output.
``make scan-shift-tall`` shifts through every chain of the derivative's netlist and loads and
unloads ``ECN_OFF`` through chain 4.
Shift runs at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1 and both resets held at 1,
under the shift-mode constraints of the 800 MHz part (``constraints/gharial_cce_shift.sdc``; the
Gharial-CCE integration notes, section Scan).

Spare cells
===========

The derivative carries 111 spare groups of the 800 MHz part's twelve cells, with the same names
(``spare_<cc>_<rr>_<kind>``), on a grid of 11 columns by 13 rows, 15.60 x 19.79 um, at every grid
point that falls on a row: 44 in the logic strip, 55 in the corridor and 12 in the SRAM channels.
The groups take 153.7 um2, 1.18% of the logic area.
In layout run 4 of the derivative (``make spare-report-tall``), a logic cell lies at most
15.28 um from its nearest group in the strip and the corridor (plan 16 um) and 12.72 um in the
SRAM channels (plan 22 um).
No spare is used in release 1.5, since ``ECN_OFF`` is an ordinary flop of the revision-B RTL.
A metal-only fix uses the spares and clocks a spare flop as on the 800 MHz part (the Gharial-CCE
integration notes, section Spare cells).

Supply and IR drop
==================

The power grid is the 800 MHz part's, built by query on the tall outline, with straps over the
whole core and SRAM straps over each macro, and an M8 and M9 mesh on top.
``VDD`` and ``VSS`` are pins on M9, stripes 1.6 um wide and 20 um apart for each net over the full
core height (y 2.15 to 259.48 um).
The LEF abstract of layout run 4 has 8 ``VDD`` stripes, the first at x = 21.36 um and the last at
x = 161.36 um, and 9 ``VSS`` stripes, the first at x = 11.36 um and the last at x = 171.36 um.
The chip's grid must land on every stripe.

The static IR drop limit and its share between the levels are the 800 MHz part's (3% of 0.7 V on
each rail, with 3 mW for each SRAM; the Gharial-CCE integration notes, section Supply and IR drop).
The block's drop from its M9 pins is measured by the sign-off run (``runs/layout-tall.rst``).

Macros
======

The eight SRAMs are the abstract fakeram_256x128 models (16.72 x 84 um) of the 800 MHz part, and
the chip replaces their empty cells in the GDS as described in the Gharial-CCE integration notes,
section Macros.
Each lane's four SRAMs stand in its north corner, bank 0 along the north edge and bank 1 below
it, in S and FS orientation so that every clock pin is at the south end, with pin channels of
14.0 um and a channel of 15.0 um between the banks.

.. table:: SRAM instances in layout run 4 of the derivative (origin of the placed cell, um)

   =================================  =======  =======  ===========
   instance                           x        y        orientation
   =================================  =======  =======  ===========
   ``u_lane0.u_state_ram0.u_macro``   2.160    175.416  S
   ``u_lane0.u_filter_ram0.u_macro``  32.880   175.416  FS
   ``u_lane0.u_state_ram1.u_macro``   2.160    76.392   S
   ``u_lane0.u_filter_ram1.u_macro``  32.880   76.392   FS
   ``u_lane1.u_filter_ram0.u_macro``  126.278  175.416  S
   ``u_lane1.u_state_ram0.u_macro``   156.998  175.416  FS
   ``u_lane1.u_filter_ram1.u_macro``  126.278  76.392   S
   ``u_lane1.u_state_ram1.u_macro``   156.998  76.392   FS
   =================================  =======  =======  ===========

Power
=====

``make power-tall`` runs the 800 MHz part's workloads (the Gharial-CCE integration notes, section
Power) on the routed netlist of layout run 4, and counts the standard cells only.

.. table:: Standard-cell power in layout run 4 of the derivative

   ======================  ======  ======  =======  ==============================
   figure                  SS      TT      limit    800 MHz part, layout run 11, TT
   ======================  ======  ======  =======  ==============================
   full load (mW)          10.625  12.855  12.9 TT  12.345
   idle / full load        0.114   0.083   0.15     0.081
   quarter / full load     0.384   0.363   0.40     0.362
   ======================  ======  ======  =======  ==============================

Full load at TT meets its limit by 0.045 mW.
The difference of 0.51 mW to the 800 MHz part lies in the clock tree and in longer wires, because
each lane joins two banks whose channels open about 100 um apart, so the registers behind one
clock gate spread along the corridor.

Hand-off
========

``make handoff-tall`` builds every view of the derivative into ``build/flow_tall/`` from the
routed layout, and ``make handoff-commit-tall`` copies the small ones into ``views/`` with the
suffix ``_tall``.
The cell in each view is ``gharial_cce``, and the Liberty libraries are named after the view
(``gharial_cce_tall_slow`` and so on), so that they can stand beside the two parts' libraries.
``signoff/gharial_cce_tall.toml`` lists each committed view under ``[[rebuilt]]``, so every
sign-off run proves the committed copy equal to the one it has just built.

.. table:: Hand-off views of the derivative

   ==================================  ===============================  ====================================
   view                                file in ``build/flow_tall/``     committed in ``views/``
   ==================================  ===============================  ====================================
   layout (SRAMs as empty cells)       ``gharial_cce.gds``
   LEF abstract                        ``gharial_cce.lef``              ``gharial_cce_tall.lef``
   netlist without physical cells      ``gharial_cce.v``
   parasitics                          ``gharial_cce.spef``
   timing model, SS                    ``gharial_cce_slow.lib``         ``gharial_cce_tall_slow.lib``
   timing model, FF                    ``gharial_cce_fast.lib``         ``gharial_cce_tall_fast.lib``
   timing model, shift mode, SS        ``gharial_cce_shift_slow.lib``   ``gharial_cce_tall_shift_slow.lib``
   timing model, shift mode, FF        ``gharial_cce_shift_fast.lib``   ``gharial_cce_tall_shift_fast.lib``
   constraints, functional mode        ``gharial_cce_func.sdc``         ``gharial_cce_tall_func.sdc``
   constraints, shift mode             ``gharial_cce_shift.sdc``        ``gharial_cce_tall_shift.sdc``
   pin list with layers and positions  ``gharial_cce_pins.txt``         ``gharial_cce_tall_pins.txt``
   layout picture                      ``gharial_cce.png``
   ==================================  ===============================  ====================================

The timing models and the written SDC are made as for the 800 MHz part (the Gharial-CCE
integration notes, section Hand-off), from ``constraints/gharial_cce_func.sdc`` and
``constraints/gharial_cce_shift.sdc``, with the reference register of the derivative's layout.
``make release-views-tall`` builds every view a second time from the same routed database in
``build/repeat_tall/`` and writes the table of sizes and SHA-256 sums for the release notes.

Estimates
=========

Every figure that rests on the abstract SRAM model is an estimate: the timing of paths to and
from the SRAMs, the arcs of the timing models that pass them, the power figures above, and the IR
drop with its 3 mW per SRAM.
