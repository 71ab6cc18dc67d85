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

TODO: not yet written.

Port budgets
============

TODO: not yet written.

Reset sequence
==============

TODO: not yet written.

Scan
====

TODO: not yet written.

Spare cells
===========

TODO: not yet written.

Supply and IR drop
==================

TODO: not yet written.

Macros
======

TODO: not yet written.

Power
=====

TODO: not yet written.

Hand-off
========

TODO: not yet written.

Estimates
=========

TODO: not yet written.
