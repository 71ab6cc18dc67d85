=================================
Gharial-CCE integration notes
=================================

Gharial-CCE, the QUIC congestion-control engine of a 400 Gb/s NIC, is a hard block of
271.62 x 182.52 um on ASAP7.
It sits between the transport engine on its west side and the packet scheduler on its east side,
and all three run on one core clock of 800 MHz.
These notes give what the chip must provide around the block and what the hand-off contains.
The protocol at the ports is in the Gharial-CCE interface specification, and the figures below
are from layout run 4 unless they are stated as limits.

Edges and pins
==============

Every port group has an edge of its own.
The west, east and north groups are packed around the middle of their span, and the south pins
are spread over the core width.
Signals route on M1 to M7, and the LEF abstract marks M1 to M9 as occupied over the whole outline,
so no chip wire may cross the block.

.. table:: Pin groups

   ======  =======================================  ====  =====  ========  =======================
   edge    ports                                    pins  layer  pitch     span (um)
   ======  =======================================  ====  =====  ========  =======================
   west    ACK link (``ack_*``)                     130   M4     0.384     y 23.6 to 73.2
   east    update link (``upd_*``)                  98    M4     0.384     y 29.8 to 67.0
   north   AXI4-Lite and ``axi_phase``              113   M5     0.192     x 125.0 to 146.5
   south   ``clk``, resets, ``test_mode``,          37    M5     7.22      x 5.8 to 265.8,
           ``scan_en``, ``scan_in``, ``scan_out``                          ``clk`` at 135.8
   ======  =======================================  ====  =====  ========  =======================

The floorplan script places the pins from the list below, and ``make check-pin-order`` compares
the LEF abstract with it.

.. include:: ../flow/pin_order.txt
   :literal:

Clock and resets
================

``clk`` comes from the chip's clock tree and is the same clock that the transport engine and
the scheduler use, because the ACK and update links are not retimed between the blocks.
``rst_n`` and ``ctl_rst_n`` are active low, may assert in any cycle and are synchronized inside
the block, and their minimum lengths are in the interface specification.
The SDC bounds every path from a reset pin at 1,250 ps, with no hold check, which covers the wire
to the first synchronizer stage and to the OR gate of the test-mode path.
``test_mode`` and ``scan_en`` must be held at 0 in operation.

The block's clock insertion must be balanced with the neighbours' port registers.
The limits are 350 ps on ``clk`` and 420 ps on ``ctl_clk`` at SS, with at most 80 ps of skew.

.. table:: Clock insertion in layout run 4, SS with derates, late (ps)

   =====================  =====  =====  =====
   sinks                  min    mean   max
   =====================  =====  =====  =====
   ``clk`` flops          257.1  274.5  312.1
   ``clk`` SRAM pins      237.9  275.1  294.7
   ``ctl_clk`` flops      251.2  267.9  269.3
   =====================  =====  =====  =====

Port timing
===========

The port budgets in the SDC count from the mean clock arrival at the block's registers, not from
the clock pin.
After the clock tree, the SDC takes as reference the register whose arrival is nearest to that
mean (274.5 ps on ``clk`` and 267.9 ps on ``ctl_clk`` in layout run 4).
An input delay of 560 ps thus means that the data must reach the pin within 560 ps of the clock
edge at the block's registers.
A neighbour whose port registers see the clock at the same time gets the budgets as written, and
any difference moves from one side's budget to the other's.
The SDC assumes a BUFx2 driving each input and a load of 5 fF on each output.

.. table:: Port budgets (ps)

   ===========================  ===========  ==================  ===================
   ports                        clock        input delay         output delay
                                             max, min            max, min
   ===========================  ===========  ==================  ===================
   ``ack_valid``, ``ack_data``  ``clk``      560, 0
   ``ack_ready``                ``clk``                          650, 0
   ``upd_valid``, ``upd_data``  ``clk``                          650, 0
   ``upd_ready``                ``clk``      560, 0
   AXI inputs                   ``ctl_clk``  1,250, 0
   AXI outputs, ``axi_phase``   ``ctl_clk``                      1,250, 0
   ``scan_en``, ``scan_in``     ``clk``      625, 0
   ``scan_out``                 ``clk``                          625, 0
   ===========================  ===========  ==================  ===================

In shift mode the scan ports have 2,000 ps against the 10 ns scan clock.

Control clock and ``axi_phase``
-------------------------------

``ctl_clk`` exists only inside the block, so the AXI master runs on ``clk`` and finds the control
edges from ``axi_phase``.
``axi_phase`` is a ``ctl_clk`` register that toggles at every control edge, and the master
launches and samples the AXI signals on the core edges at which it changes.
The AXI budgets of 1,250 ps are half of the 2.5 ns control period, so the master has a full core
cycle for its side of each transfer.
While both resets are asserted together, ``ctl_clk`` runs at the core rate and ``axi_phase`` is
held at 0, and the AXI ready and valid outputs are low.

Scan
----

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` through 1,473 or 1,474 flops, and the two
pins of a chain are neighbours on the south edge.
Shift runs at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1, and the resets must be
held inactive while shifting, since in test mode each reset pin reaches the registers through an
OR gate instead of its synchronizer.
The SRAMs are not in the chains, and only the shift mode is constrained.

Supply
======

``VDD`` and ``VSS`` are pins on M9, 13 stripes each, 1.6 um wide and 20 um apart for each net,
so a stripe of one net or the other comes every 10 um.
The first ``VSS`` stripe starts at x = 11.36 um and the first ``VDD`` stripe at x = 21.36 um,
and all run the full core height (y 2.15 to 180.37 um).
The chip's grid must land on every stripe.

The block's static IR drop is limited to 3% of the supply on each rail, from the M9 pins to the
cells, with 3 mW assumed for each SRAM.
In a hierarchy the chip's own drop from the bumps to these pins adds to the block's, so the chip
level may use only what the block leaves of the 3%.
The block's measured drop is in runs/, from the sign-off run.

Hand-off
========

``make handoff`` (the default target) builds every view into ``build/flow/``.

.. table:: Hand-off views

   ============================  ==============================  ====================
   view                          file                            make target
   ============================  ==============================  ====================
   layout                        ``gharial_cce.gds``             ``gds``
   LEF abstract                  ``gharial_cce.lef``             ``final``
   netlist without physical      ``gharial_cce.v``               ``final``
   cells
   parasitics                    ``gharial_cce.spef``            ``final``
   constraints as timed          ``gharial_cce.sdc``             ``final``
   timing model, SS 0.63 V       ``gharial_cce_slow.lib``        ``views``
   100 C
   timing model, FF 0.77 V 0 C   ``gharial_cce_fast.lib``        ``views``
   layout picture                ``gharial_cce.png``             ``image``
   ============================  ==============================  ====================

The written SDC holds the budgets with the reference register of this layout.
The constraints by mode, from which it comes, are ``constraints/gharial_cce_func.sdc`` and
``constraints/gharial_cce_shift.sdc``.

Estimates
=========

The SRAMs (fakeram_256x128) are abstract models.
They have a LEF abstract and a Liberty view at the typical corner only (0.7 V, 25 C), which is
used at every corner with a derate of 10%, and no layout, so the GDS holds them as empty cells
that the chip replaces with the real macro's layout.
Every figure that rests on them is an estimate, namely the timing of paths to and from the
SRAMs, the arcs of the block's timing models that pass them, the SRAM area and the IR drop with
its 3 mW per SRAM.
The power figures count standard cells only.
