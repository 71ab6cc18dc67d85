=================================
Gharial-CCE integration notes
=================================

Gharial-CCE, the QUIC congestion-control engine of a 400 Gb/s NIC, is a hard block of
261.09 x 175.50 um on ASAP7 (layout run 11, release 1.2).
It sits between the transport engine on its west side and the packet scheduler on its east side,
and all three run on one core clock of 800 MHz.
Release 1.3 adds a 900 MHz grade of the block with the same outline and pins; section The 900 MHz
grade gives what differs, and the rest of these notes holds for both parts.
Release 1.4 changes both parts in metal and vias alone into revision B, which adds the control
bit ``ECN_OFF`` (section ECN_OFF and revision B).
Release 1.5 adds a derivative of the 800 MHz part in a tall outline for a second NIC, with other
edges for every pin group; it has integration notes of its own (Gharial-CCE tall derivative:
integration notes), and these notes do not hold for it.
These notes give what the chip must provide around the block and what the hand-off contains, so
that the block can be placed, clocked, powered and timed from the hand-off views and this
document alone.
The protocol at the ports is in the Gharial-CCE interface specification.
Figures that come from a layout name the layout run they were taken from; limits are stated as
limits.

Edges and pins
==============

Every port group has an edge of its own.
The west, east and north groups are packed around the middle of their span, and the south pins
are spread over the core width.
Signals route on M1 to M7, and the LEF abstract blocks M1 to M9 over the whole outline, so no chip
wire may cross the block.

.. table:: Pin groups in layout run 11 (pin centres)

   ======  =======================================  ====  =====  ========  =======================
   edge    ports                                    pins  layer  pitch     span (um)
   ======  =======================================  ====  =====  ========  =======================
   west    ACK link (``ack_*``)                     130   M4     0.384     y 20.1 to 69.7
   east    update link (``upd_*``)                  98    M4     0.384     y 26.3 to 63.5
   north   AXI4-Lite and ``axi_phase``              113   M5     0.192     x 119.8 to 141.3
   south   ``clk``, resets, ``test_mode``,          37    M5     6.94      x 5.6 to 255.5,
           ``scan_en``, ``scan_in``, ``scan_out``                          ``clk`` at 130.5
   ======  =======================================  ====  =====  ========  =======================

The south pins are spread evenly over the core width, 6.94 um apart, and each is placed on the
nearest M5 track, so the steps are 6.912 um (15 of them) and 6.960 um (21).

The pin order below is the one that the floorplan script places.
Each line gives an edge and a port, and the ports of an edge are listed by increasing coordinate
(x on the north and south edges, y on the west and east edges).
``make check-pin-order`` compares the LEF abstract with this list as published here, and fails on
a missing or extra pin, a pin on another edge or a pin out of order.
The committed view ``views/gharial_cce_pins.txt`` gives the same order with the layer and the
centre of each pin shape, as the LEF abstract of the released layout places them.

.. include:: ../flow/pin_order.txt
   :literal:

Clocks
======

``clk`` comes from the chip's clock tree and is the same clock that the transport engine and
the scheduler use, because the ACK and update links are not retimed between the blocks.
The control clock ``ctl_clk`` is made inside the block by a clock gate beside the clock root,
which passes every second ``clk`` pulse, so the chip provides ``clk`` alone.

Insertion delay
---------------

The block's insertion delay must be balanced with the neighbours' port registers.
The limits are 350 ps on ``clk`` and 420 ps on ``ctl_clk`` at SS, with at most 80 ps of skew.
The table gives the late arrival of the rising edge at every register clock pin, from the ``clk``
pin, at SS with the SDC's derates (``make clock-report``).

.. table:: Clock insertion in layout run 11, SS with derates, late (ps)

   =====================  ======  =====  =====  =====  =====
   sinks                  count   min    mean   max    limit
   =====================  ======  =====  =====  =====  =====
   ``clk`` flops          16,547  240.7  263.3  289.6  350
   ``clk`` SRAM pins      8       234.0  241.4  248.9  350
   ``ctl_clk`` flops      105     247.7  250.6  251.6  420
   =====================  ======  =====  =====  =====  =====

In layout run 11 the skew is 55.6 ps on ``clk`` counting the SRAM clock pins, 48.9 ps over the
flops alone, and 3.9 ps on ``ctl_clk``.
The insertion is up to 47 ps shorter than in release 1.0.1 (layout run 7: 282.8 to 336.7 ps at
the ``clk`` flops), on the smaller die with fewer sinks.
The skew is smaller than in layout run 7 (60.3 ps), although the tree is now built with a skew
aim of 60 ps instead of 40 ps, which leaves fewer buffers above the clock gates (specification,
Clocking).
For balancing at other corners, the sign-off run gives the mean arrival at the registers, midway
between the early and the late edge and without derates.

.. table:: Mean clock arrival at the registers in the sign-off run of layout run 11 (ps)

   ===========  =====  =====  =====
   clock        SS     TT     FF
   ===========  =====  =====  =====
   ``clk``      243.7  183.3  149.8
   ``ctl_clk``  235.2  177.0  144.6
   ===========  =====  =====  =====

Port budgets
------------

The port budgets in the SDC count from the mean clock arrival at the block's registers, not from
the clock pin.
After the clock tree, the SDC takes as reference the register whose arrival is nearest to that
mean, so the written SDC of each mode names one register clock pin as ``-reference_pin``.
An input delay of 560 ps thus means that the data must reach the pin within 560 ps of the clock
edge at the block's registers, and an output delay of 650 ps leaves the neighbour 650 ps from the
pin to its own registers.
A neighbour whose port registers see the clock at the block's mean arrival gets the budgets as
written, and any difference moves from one side's budget to the other's.
For example, a scheduler whose port registers are clocked 30 ps after the block's mean arrival
has 680 ps from the update pins instead of 650 ps, and gives up 30 ps of hold margin.
The sign-off run of layout run 11 finds every port register within 22.8 ps of the mean arrival
at SS (17.6 ps at TT, 15.3 ps at FF).
The minimum delays of 0 ps ask each side to hold its outputs until the clock edge has reached the
other side's registers.

.. table:: Port budgets (ps), functional mode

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
   ``axi_phase``, also          ``clk``                          650, 0
   ``scan_en``, ``scan_in``     ``clk``      625, 0
   ``scan_out``                 ``clk``                          625, 0
   ===========================  ===========  ==================  ===================

Every input is timed as driven by a BUFx2 and every output with a load of 5 fF.
The clock uncertainty is 40 ps for setup on ``clk``, 75 ps on ``ctl_clk`` and 10 ps for hold,
with derates of 5% on cells and wires and 10% on the SRAMs.
The reset pins are bounded at 1,250 ps from the pin to the first synchronizer stage, with no hold
check, since they are asynchronous.
The scan ports keep half the core period in the functional mode only so that the layout also
repairs the shift paths, and ``test_mode`` and ``scan_en`` must be held at 0 in operation.

Control clock and ``axi_phase``
-------------------------------

``ctl_clk`` exists only inside the block, so the AXI master runs on ``clk`` and finds the control
edges from ``axi_phase``.
A control edge is a rising edge of ``clk`` at which ``ctl_clk`` rises, and every second core edge
is one.
``axi_phase`` is a ``ctl_clk`` register that toggles at every control edge.
The master samples ``axi_phase`` on every rising edge of ``clk`` and compares it with the value
it sampled one edge earlier.
At the core edge that follows a control edge the two differ, and the next core edge is then a
control edge.
The master launches its AXI signals on control edges only and captures the block's AXI outputs on
control edges only.

.. table:: Example (core edges numbered from a control edge)

   ==========  ============  ========================  ========================================
   core edge   control edge  ``axi_phase`` sampled     master
   ==========  ============  ========================  ========================================
   0           yes           0                         phase not known yet
   1           no            1 (changed)               next edge is a control edge
   2           yes           1                         launches AXI inputs, captures AXI outputs
   3           no            0 (changed)               next edge is a control edge
   4           yes           0                         launches AXI inputs, captures AXI outputs
   ==========  ============  ========================  ========================================

The AXI budgets of 1,250 ps are half of the 2.5 ns control period, so the master has a full core
cycle for its side of each transfer.
``axi_phase`` is timed against ``clk`` as well, because the master captures it at the first core
edge after the control edge that toggles it.
The SDC gives it the update link's output budget of 650 ps against the mean ``clk`` arrival at
that edge, and 0 ps for hold at the control edge itself.
In layout run 9 (release 1.1), timed with that run's sign-off parasitics, the pin changes at most
525.9 ps after the control edge at the ``clk`` pin (SS), and it meets the ``clk`` budget with a
setup slack of +306.6 ps at SS and a hold slack of +88.9 ps at FF.
These three figures have not been measured on layout run 11, so they are those of layout run 9.
While both resets are asserted together, ``ctl_clk`` runs at the core rate and ``axi_phase`` is
held at 0, and the AXI ready and valid outputs are low.

Reset sequence
==============

.. The minimum lengths in this section are those of the interface specification, table of
   minimum reset lengths, and of the specification's section Resets; change them together.

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low.
Each may be asserted and released in any cycle, asynchronously, and is synchronized inside the
block by two ``clk`` registers.
The core reset then passes two more ``clk`` registers and the control reset one ``ctl_clk``
register, so that the ready and valid outputs of the ports fall before the logic behind them
takes the reset.
After the pin falls, the ready and valid outputs of the ports in front of that logic fall at the
third rising edge of ``clk`` (``ack_ready``) or at the first control edge from the third on (the
AXI port), and the core logic takes the reset at the fifth edge and the control logic at the
fifth or the sixth.
A pin that changes close to a rising edge may be taken one edge later.
``clk`` must run through every reset.
The interface specification gives these edges for each reset and for both together.

.. table:: Minimum reset lengths, with ``clk`` running

   =============================  ===================  ==========================================
   reset                          minimum assertion    ready again after the release
   =============================  ===================  ==========================================
   ``rst_n`` alone                10 core cycles       ``ack_ready`` and the AXI port after the
                                                       SRAM initialization sweep, within 520 core
                                                       cycles
   ``ctl_rst_n`` alone            8 core cycles        ``axi_awready`` and ``axi_arready`` within
                                  (4 control cycles)   8 core cycles, once no access or bank swap
                                                       is pending in the core
   both together (power-up)       18 core cycles       as for ``rst_n``
   =============================  ===================  ==========================================

At power-up both resets are held low together, with ``clk`` running, ``test_mode`` and
``scan_en`` at 0, for at least 18 core cycles, and they may then be released in any order.
The block takes no ACK event until ``ack_ready`` rises, and no AXI request until
``axi_awready`` or ``axi_arready`` does, so the neighbours need no count of their own.
While ``rst_n`` is low and during the sweep, ``ack_ready``, ``upd_valid``, ``axi_awready``,
``axi_wready`` and ``axi_arready`` are 0.
While ``ctl_rst_n`` is low, the AXI ready and valid outputs are 0.
No ACK or AXI transfer completes at an edge at which the logic behind its port takes a reset.
A core reset alone empties the lanes and loses the events in flight, and an AXI request that it
interrupts is answered with SLVERR.
A control reset alone leaves the event traffic running, and a request that the block took
before it is never answered, so the master must drop it.

Scan
====

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the two pins of a chain are
neighbours on the south edge.
The eight registers of the reset synchronizers and the clock divider, and the SRAMs, are not in
the chains.
Neither are the 110 spare flops (``spare_<cc>_<rr>_dff``, specification section Spare cells),
whose clock and data pins are tied low; a test program sees them as untestable and need not
load them.
Each link goes from a flop's ``QN`` to the next flop's ``SI``, so the data can leave a chain
inverted.
The last column of the table says whether it does, counting the ``QN`` outputs and any inverter
that the repair placed on a link.

.. table:: Scan chains of layout run 11 (pin x in um on the south edge)

   =====  ===============  ================  ======  =========
   chain  ``scan_in`` x    ``scan_out`` x    flops   inverting
   =====  ===============  ================  ======  =========
   0      5.628            12.588            1,040   no
   1      19.500           26.460            1,040   no
   2      33.372           40.332            1,040   no
   3      47.292           54.204            1,041   yes
   4      61.164           68.076            1,040   no
   5      75.036           81.948            1,040   no
   6      88.908           95.868            1,040   no
   7      102.780          109.740           1,041   yes
   8      151.356          158.316           1,040   no
   9      165.228          172.188           1,040   no
   10     179.100          186.060           1,040   no
   11     193.020          199.932           1,041   yes
   12     206.892          213.804           1,040   no
   13     220.764          227.724           1,040   no
   14     234.636          241.596           1,040   no
   15     248.508          255.468           1,041   yes
   =====  ===============  ================  ======  =========

The chains hold 16,644 flops in all.
The shift simulation of the netlist of layout run 11 (``make scan-shift``) shifts through every
chain for 1,297 cycles at 10 ns and finds no mismatch.

Shift runs at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1.
The resets must be held inactive (1) while shifting, because in test mode each reset pin reaches
the registers through an OR gate instead of its synchronizer.
Only the shift mode is constrained for test, by ``constraints/gharial_cce_shift.sdc``, and its
written form ``gharial_cce_shift.sdc`` and its timing models at SS and FF are hand-off views.

.. table:: Shift-mode constraints

   ===========================  =========================================================
   item                         value
   ===========================  =========================================================
   clock                        ``clk``, 10 ns, uncertainty 40 ps setup and 10 ps hold
   held by case analysis        ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1,
                                ``ctl_rst_n`` = 1
   every other input            2,000 ps max, 0 min, from the mean clock arrival
   every output                 2,000 ps max, 0 min, from the mean clock arrival
   drivers and loads            BUFx2 on each input, 5 fF on each output
   derates                      5% on cells and wires, 10% on the SRAMs
   ===========================  =========================================================

In test mode the clock gate of the divider passes ``clk``, so the control flops shift on ``clk``
with the others and the mode has a single clock.
The sign-off run of layout run 11 gives +7.23 ns of setup slack in shift mode at SS and +7.0 ps
of hold slack at FF.

Spare cells
===========

The layout carries groups of spare cells for a logic fix made by changing metal and via masks
alone (specification, section Spare cells).
Each group holds two inverters, a two-input NAND and NOR, an AOI21 and an OAI21, an XOR2, a
buffer, a plain flop (DFFHQN, no scan), a clock gate (ICG) and a low and a high tie cell, all
RVT.
The groups stand on a regular grid of 16 columns and 10 rows over the core, at every grid point
that falls in the logic strip or on a row above it (the AXI gap and the SRAM pin channels).
Their names are ``spare_<cc>_<rr>_<kind>``, with the tie nets ``spare_<cc>_<rr>_lo`` and
``spare_<cc>_<rr>_hi``; the specification gives the count, the area and the largest distance from a
logic cell to a group, and the layout record of the released layout measures them.

Every input of a spare is tied and every output is open, so a spare draws no clock power and
only its leakage.
Spares are fixed in place; all but the flops are dont_touch, so no repair or sizing has changed
them, and the flops are in no scan chain.

A metal-only fix is written as a change file for ``make eco-metal``, which rewires named spares
and routes only the changed nets on the signed-off layout (specification, section Final repair
and metal-only ECO).
A spare flop used by a fix needs a clock, and its clock pin is tied low until then:

- From a leaf of the tree: its ``CLK`` goes to the output of an activity clock gate, or a buffer
  below one, only if that gate's enable is true in every cycle in which the new flop must load,
  reset cycles included.
  Most gates open only while their unit has an event at that stage, so a flop on the leaf of a
  BBR stage would hold a stale value for CUBIC events.
  A leaf that opens whenever the flop must load is always correct; otherwise use the group's
  clock gate.
- From the group's spare clock gate: its ``CLK`` goes to a trunk net of ``clk`` (above the
  activity gates), its ``ENA`` to the fix's own load enable (with the reset term in it, since the
  flop has no reset pin and a reset must come through its data or enable), its ``SE`` to
  ``scan_en``, and its ``GCLK`` to the flop's ``CLK``.
  The new branch is not balanced by the tree builder, so the record of the fix gives the skew
  after it (release 1.2: 55.6 ps of the 80 ps limit).

A spare flop is never in a scan chain; a fix that needs it testable is not a metal-only fix.

Supply and IR drop
==================

``VDD`` and ``VSS`` are pins on M9, stripes 1.6 um wide and 20 um apart for each net, so a
stripe of one net or the other comes every 10 um.
In layout run 11 there are 12 ``VDD`` stripes and 13 ``VSS`` stripes.
The first ``VSS`` stripe starts at x = 11.36 um and the last at x = 251.36 um, the first ``VDD``
stripe at x = 21.36 um and the last at x = 241.36 um, and all run the full core height
(y 2.15 to 173.35 um).
The chip's grid must land on every stripe.

The static IR drop is limited to 3% of the 0.7 V supply on each rail, from the bumps to the cells,
with 3 mW assumed for each SRAM.
The drops of the chip's grid and the block's grid add, so the block's share is measured from its
M9 pins with ideal supplies there, and the chip may use only what the block leaves.

.. table:: Static IR drop of the block in the sign-off run of layout run 11 (workload power)

   =====  ==================  ============================  ===================================
   rail   block drop          worst place                   left for the levels above
   =====  ==================  ============================  ===================================
   VDD    0.70% (4.91 mV)     a clock leaf buffer in the    2.30% (16.1 mV)
                              logic strip of lane 0
                              (x 41.6, y 59.1 um)
   VSS    0.70% (4.88 mV)     the same clock leaf buffer    2.30% (16.1 mV)
                              (x 41.6, y 59.4 um)
   =====  ==================  ============================  ===================================

The drop rests on the abstract SRAM model (3 mW for each SRAM), so it is an estimate.

Macros
======

The block contains eight SRAMs, fakeram_256x128 (16.72 x 84 um), in one row along the north edge
with their pins facing south.
They are abstract models: a LEF abstract, a Liberty view at the typical corner only (0.7 V,
25 C), used at every corner with a derate of 10%, and no layout.
The GDS holds each as an empty cell of that name, which the chip replaces with the real macro's
layout, and the chip's DRC and LVS must be run after that replacement.

.. table:: SRAM instances in layout run 11 (origin of the placed cell, um)

   =================================  =======  ======  ===========
   instance                           x        y       orientation
   =================================  =======  ======  ===========
   ``u_lane0.u_state_ram0.u_macro``   2.160    89.256  S
   ``u_lane0.u_filter_ram0.u_macro``  43.132   89.256  FS
   ``u_lane0.u_state_ram1.u_macro``   59.852   89.256  S
   ``u_lane0.u_filter_ram1.u_macro``  100.825  89.256  FS
   ``u_lane1.u_filter_ram1.u_macro``  143.545  89.256  S
   ``u_lane1.u_state_ram1.u_macro``   184.518  89.256  FS
   ``u_lane1.u_filter_ram0.u_macro``  201.238  89.256  S
   ``u_lane1.u_state_ram0.u_macro``   242.210  89.256  FS
   =================================  =======  ======  ===========

Power
=====

The power targets count standard cells only.
They are measured by ``make power``.
The testbench runs on the routed netlist without delays, so glitches are left out, and OpenSTA
reads its activity over a window of 2,000 core cycles (2.5 us) with the parasitics of the
layout, at SS (0.63 V, 100 C), the corner of the targets, and at TT (0.7 V, 25 C).

.. table:: Workloads of the power figures

   ===========  ==============  ====================================================================
   workload     events per us   traffic
   ===========  ==============  ====================================================================
   full load    800             one ACK event every core cycle on connections 0 to 127 in turn, so
                                the lanes alternate; every third connection (43 of 128) runs BBR,
                                the others CUBIC; every 48th event carries the loss flag (16.7
                                losses per us); no ECN marks; 2% of the events carry no RTT
                                sample; ``upd_ready`` always 1
   quarter      200             as at full load, with an event offered every fourth core cycle and
                                the loss flag on every 12th event, so the loss rate per microsecond
                                is the same
   idle         0               both resets released and the sweep done, clocks running, no events
                                and no AXI transfer; the AXI payload inputs toggle at random with
                                their valid signals low
   ===========  ==============  ====================================================================

Every workload uses the reset values of the constants and the gain table (interface
specification, Registers).
The window starts after 300 cycles of traffic (100 cycles for idle), so that the pipeline, the
queues and the output FIFOs are in their steady state.

.. table:: Standard-cell power in layout run 11 (release 1.2), mW

   ===========  ======  ==========  =============  =====  ==========  =============  =====
   workload     SS      clock tree  share of full  TT     clock tree  share of full  limit
                        at SS       at SS                 at TT       at TT
   ===========  ======  ==========  =============  =====  ==========  =============  =====
   full load    10.19   1.53        100%           12.34  1.89        100%
   quarter      3.91    0.98        38.4%          4.47   1.185       36.2%          40%
   idle         1.14    0.64        11.2%          1.00   0.76        8.1%           15%
   ===========  ======  ==========  =============  =====  ==========  =============  =====

The clock tree counts the buffers and inverters on the clock network, from the root buffer to
the clock pins, with their leakage; at idle only the trunk above the clock gates toggles
(0.571 mW at SS in 52 buffers).
Leakage is 0.39 mW of the full-load figure at SS and 0.05 mW at TT.
Release 1.0 (layout run 6) met both ratios at TT (0.102 and 0.373) but not at SS, where idle was
0.158 and quarter load 0.412 of full load (1.94, 5.07 and 12.30 mW): its SLVT cells and the trunk
above the gates took most of the idle power.
Since release 1.0.1 the flow moves cells with slack to slower threshold flavours and holds the
clock gates at one clock pin in LVT (specification, Threshold flavours and Clocking).
Against release 1.0.1 (layout run 7: 1.20, 4.29 and 11.41 mW at SS, ratios 0.105 and 0.376),
the smaller datapath of release 1.1, which release 1.2 keeps, takes 1.22 mW less at full load in
layout run 11 but only 0.06 mW less at idle, where the trunk above the gates is about the same
(52 buffers against 63), so the idle ratio is a little higher.
The clock gates add 0.10 mW at idle at SS in layout run 11.
At least 90% of the flops must sit behind a clock gate, and in layout run 11 this holds for
99.21% of the functional flops (16,520 of 16,652), or 98.56% if the 110 spare flops are counted
as ungated (16,520 of 16,762).
The sign-off run of layout run 11 gives 55.2 mW for the whole block on the full-load workload at
TT, 43.1 mW of it in the SRAMs, whose power comes from the abstract model and is an estimate.

Hand-off
========

``make handoff`` (the default target) builds every view into ``build/flow/`` from the routed
layout, and ``make handoff-commit`` copies the small views that chip integration reads first into
``views/``.
The sign-off configuration lists each file of ``views/`` as a rebuilt view, so every sign-off
run proves the committed copy equal to the one it has just built.

.. table:: Hand-off views

   ====================================  ==============================  ===========  ==============
   view                                  file                            make target  in ``views/``
   ====================================  ==============================  ===========  ==============
   layout (SRAMs as empty cells)         ``gharial_cce.gds``             ``gds``
   LEF abstract                          ``gharial_cce.lef``             ``final``    yes
   netlist without physical cells        ``gharial_cce.v``               ``final``
   parasitics                            ``gharial_cce.spef``            ``final``
   timing model, SS 0.63 V 100 C         ``gharial_cce_slow.lib``        ``views``    yes
   timing model, FF 0.77 V 0 C           ``gharial_cce_fast.lib``        ``views``    yes
   timing model, shift mode, SS          ``gharial_cce_shift_slow.lib``  ``views``    yes
   timing model, shift mode, FF          ``gharial_cce_shift_fast.lib``  ``views``    yes
   constraints, functional mode          ``gharial_cce_func.sdc``        ``sdc``      yes
   constraints, shift mode               ``gharial_cce_shift.sdc``       ``sdc``      yes
   pin list with layers and positions    ``gharial_cce_pins.txt``        ``pins``     yes
   layout picture                        ``gharial_cce.png``             ``image``
   ====================================  ==============================  ===========  ==============

Each timing model is written in a session of its own, with one corner loaded, and from the
constraints of its mode without the driving cell of the inputs, so that the driver is not counted
twice at the chip level.
The chip times the block's ports with its own drivers on them.
The sign-off run times the block with a BUFx2 driving each input and ``clk``, and 5 fF on each
output.

The functional models (``gharial_cce_slow.lib`` and ``gharial_cce_fast.lib``) come from
``constraints/gharial_cce_func.sdc``.
The shift models (``gharial_cce_shift_slow.lib`` and ``gharial_cce_shift_fast.lib``) come from
``constraints/gharial_cce_shift.sdc`` and are used with the chip's shift-mode constraints only.
They describe the block with ``test_mode``, ``scan_en``, ``rst_n`` and ``ctl_rst_n`` held at 1,
so these four pins have no arcs, and the chip must hold them at 1 in its shift mode too.
Every other port has arcs against ``clk``, among them setup and hold on each ``scan_in`` pin
and clock to output on each ``scan_out`` pin.

The shift constraints hold ``scan_en`` and ``test_mode`` at 1 on the ports, which makes the test
enable (``SE``) of every clock gate a constant 1.
OpenSTA then disables the gate's unconditional ``CLK`` to ``GCLK`` arc, because the condition of
the gate's other arc holds, and that arc passes only the falling edge.
In an OpenROAD session of the shift mode on the layout of release 1.1, 35 of the 16,660
registers saw a rising edge of ``clk``, and a timing model written there would lack the arcs of
every chain that starts or ends on a gated flop.
The shift model's session therefore reads ``constraints/gharial_cce_shift_view.sdc`` right after
the line of the shift constraints that holds the two ports.
It moves the two constants from the ports to the 16,655 pins that their buffer trees reach, each
with the value that it sees there, and leaves the ``SE`` pins of the 268 clock gates unknown.
A gate whose enable is unknown passes both edges through its unconditional arc, as an open gate
does, and all 16,660 registers are timed.
It also turns off the setup and hold checks of those ``SE`` pins, so ``scan_en`` and
``test_mode`` get no arcs, as in the shift mode itself.
The scan flops, the reset bypass and the other logic on ``test_mode`` keep the values of the
shift mode.
The layout tool of the flow already passes the rising edge through a gate held open, so there
the addition changes only the minimum high pulse on ``clk`` (132.6 ps instead of 130.5 ps at SS,
166.49 ps instead of 166.47 ps at FF), because the gate's falling arc for a closed gate is then
timed as well.
A chip-level shift session in OpenSTA that reads the block's netlist instead of its model meets
the same behaviour of the clock gates and needs the same treatment.

``make scan-arcs`` puts the scan-port arcs of both shift models beside the shift-mode slacks of
those ports in a sign-off run with the slack check, and fails if a scan port has no arc.
To compare them it works out the slack that each arc gives with the shift budgets (10 ns, 2,000 ps
outside the block, uncertainty 40 ps for setup and 10 ps for hold), counted from the clock
latency of the reference register that the sign-off run reports (midway between early and late).
On the layout of release 1.2 (layout run 11) the slacks from the models are within 18 ps of the
sign-off slacks at SS and 9 ps at FF for setup, and for hold at the ``scan_out`` pins, and they read
31 to 36 ps better at SS (17 to 19 ps at FF) for hold at the ``scan_in`` pins (release notes, Timing
models of the shift mode).
The sign-off run counts the budgets from the reference register's late arrival for input setup
and output hold, and from its early arrival for input hold and output setup.
It also adds the BUFx2 on ``clk`` and on each input, and at an output it removes the pessimism of
the clock path that the port's flop shares with the reference register, which a model cannot do.
One port was checked in a session of the flow's timer with the shift constraints and the layout's
parasitics at SS.
There the reference register's clock arrives at 225.2 ps (early) and 270.8 ps (late), 248.0 ps
midway, the ``clk`` driver adds 8.4 ps to the late arrival of the capturing flop, and the output
path of ``scan_out[3]`` gets 18.8 ps back for the shared clock path.
For ``scan_in[3]`` the model gives +112.4 ps of hold slack.
Less the 22.8 ps to the early arrival and the 8.4 ps of the driver, that leaves +81.2 ps, against
+79.7 ps in that session and +80.5 ps in the sign-off run.
The differences thus come from where the budgets are counted from and from the drivers, which
the chip replaces with its own clock arrivals and drivers when it times the model.

The written SDC of each mode holds the budgets with the reference register of this layout, and
comes from the part's constraints of that mode: ``constraints/gharial_cce_func.sdc`` (the 900 MHz
grade's ``constraints/gharial_cce_900_func.sdc``) and ``constraints/gharial_cce_shift.sdc``.
``make check-sdc-views`` compares every committed SDC view with the constraints file of its mode
in the part's sign-off configuration: clocks, port budgets, reset bound, case values, derates,
drivers and loads.
``make check-lef`` reads the LEF abstract back alone, places it in a test die and compares its
size, pins and obstructions with the final DEF.

The 900 MHz grade
=================

Release 1.3 adds a second part, the 900 MHz grade of the same RTL.
It drops into the same place on the chip: the outline, the LEF abstract (equal to the 800 MHz
part's byte for byte), the pin order, the supply grid, the macros, the spare cells, the scan
chains and the reset sequence are those described above.
What differs is listed here; the figures come from layout run 1 of the grade
(``runs/layout-900-1.rst``).

Clocks of the grade
-------------------

``clk`` runs at 900 MHz (1.111 ns) and ``ctl_clk``, still made inside the block from ``clk``
by the divider's clock gate, at 450 MHz (2.222 ns).
The clock uncertainty is 40 ps for setup on ``clk``, 75 ps on ``ctl_clk`` and 10 ps for hold,
with the same derates as the 800 MHz part.
The insertion delay at SS from the ``clk`` pin is 252.8 to 302.0 ps at the registers and 248.6
to 274.4 ps at the SRAM clock pins (skew 53.4 ps), and 252.7 to 269.9 ps on ``ctl_clk`` (skew
17.2 ps), against limits of 350 ps (420 ps on ``ctl_clk``) and 80 ps.
As for the 800 MHz part, the written SDC of each mode names the reference register whose arrival
is nearest to the mean.

Port budgets of the grade
-------------------------

The neighbours' delays stay in absolute time: the ACK inputs and ``upd_ready`` keep 560 ps of
input delay, the update outputs and ``ack_ready`` 650 ps of output delay, and the AXI port 1,250
ps on each side against ``ctl_clk`` (``axi_phase`` also 650 ps against ``clk``), so the block's
share of each period is shorter by the 139 ps (core) and 278 ps (control) that the periods
lose.
At SS with extracted parasitics, the closest port paths are ``upd_ready`` to the egress FIFO's
count (+18.2 ps at sign-off, the grade's worst end) and to lane 0's credit return (+54.1 ps).
The reset pins are bounded at 1,111 ps from the pin to the first synchronizer stage.

The scan ports are timed in the functional mode only so that the layout also repairs their
paths, and ``test_mode`` and ``scan_en`` must be held at 0 in operation.
In the grade the outside takes 40% of the core period (444.4 ps) on ``scan_en``, ``scan_in`` and
``scan_out``, and the block 60%: ``scan_en`` fans out through one buffer tree to all 16,644 scan
flops and 268 clock-gate test enables across the die, which took about 570 ps in the 800 MHz
layouts and 420 to 469 ps with the grade's faster flavours (+21.5 ps at the clock-gate enables,
+35.0 ps at the scan flops).
Half the period, as in the 800 MHz part, would leave the tree 516 ps after the uncertainty.
The shift mode is the same in both parts: 10 ns, a fifth of the period on every port.

Power of the grade
------------------

``make power-900`` runs the same workloads as above, with the events at one a core cycle at full
load (900 events per us), over 2,000 cycles of 1.111 ns (2,222 ns); the bench runs at a time
precision of 100 fs so that its clock is 1.111 ns and not 1.112 ns.

.. table:: Standard-cell power of the grade (layout run 1 of the grade), mW

   ===========  ======  =============  =====  =============  =====
   workload     SS      share of full  TT     share of full  limit
                        at SS                 at TT
   ===========  ======  =============  =====  =============  =====
   full load    11.81   100%           14.20  100%           14.6 at TT
   quarter      4.62    39.1%          5.24   36.9%          40%
   idle         1.46    12.4%          1.31   9.2%           15%
   ===========  ======  =============  =====  =============  =====

Leakage is 0.499 mW of the full-load figure at SS (0.24 mW of it in the 3,290 SLVT cells) and
0.06 mW at TT.
The sign-off run gives 59.3 mW for the whole block at full load at TT, SRAMs included, on the
locked bench's clock of 1.112 ns.

Views of the grade
------------------

``make handoff-900`` builds the grade's views into ``build/flow_900/``, and ``make
handoff-commit-900`` commits the small ones as ``views/gharial_cce_900.lef``,
``views/gharial_cce_900_slow.lib``, ``views/gharial_cce_900_fast.lib``,
``views/gharial_cce_900_shift_slow.lib``, ``views/gharial_cce_900_shift_fast.lib``,
``views/gharial_cce_900_func.sdc``, ``views/gharial_cce_900_shift.sdc`` and
``views/gharial_cce_900_pins.txt``.
The Liberty libraries are named ``gharial_cce_900_slow``, ``gharial_cce_900_fast``,
``gharial_cce_900_shift_slow`` and ``gharial_cce_900_shift_fast``, so that they can stand beside
the 800 MHz part's; the cell in each is ``gharial_cce``.
They are written as described in Hand-off: one corner a session, without driving cells, and the
shift models with arcs on all 32 scan ports.
The functional models and the functional SDC view come from
``constraints/gharial_cce_900_func.sdc`` (``clk`` at 1,111 ps, ``ctl_clk`` at 2,222 ps, 444.4 ps
on the scan ports and a reset bound of 1,111 ps); the shift models and the shift SDC view from
``constraints/gharial_cce_shift.sdc``, which both parts share.
The grade's layout carries the same 110 spare groups.
In release 1.3 the metal-only ECO stage and its sign-off configuration had been built and signed
off on the 800 MHz part only; revision B is made with it on both parts.

ECN_OFF and revision B
======================

Release 1.4 hands off revision B of both parts.
Each is the part's layout of release 1.3 (layout run 11, and layout run 1 of the grade) changed
in metal and vias alone, and it adds one control bit, ``ECN_OFF`` in bit 1 of ``CONTROL``, which
turns off the block's response to the ECN flag of the ACK events (specification, section
Revision B: ECN response control).
Releases 1.0 to 1.3 are revision A.
The rest of these notes holds for both revisions.

Using ``ECN_OFF``
-----------------

Software writes 0x0000_0002 to ``CONTROL`` to turn the ECN response off and 0x0000_0000 to turn
it on again, and each write is answered at once.
A bank swap is written as before (0x0000_0001).
A write with bit 0 set swaps the banks and leaves ``ECN_OFF`` as it is, so the bit is only ever
changed by a write of its own.
Every ACK event accepted after the write's response uses the new setting.
While the response is off, the update of an ECN-marked ACK carries 0 in its ECN bit
(``upd_data[12]``), and a CUBIC connection reduces its window on loss only.
The transport engine and the scheduler need no change, and the transport engine keeps sending
the flag.

``ECN_OFF`` is cleared by every core reset, power-up included, so the driver writes it again
after each core reset.
A control reset alone keeps it, but a ``CONTROL`` write whose response the control reset drops
may or may not have taken effect, and the driver then reads ``CONTROL`` back or writes it again.
The interface specification, section ECN response control (revision B), gives the order of ACK
events, reads and writes around the bit.

Revision A answers the same writes with OKAY, ignores bit 1 and reads ``CONTROL`` as 0, and the
``ID`` register is the same in both revisions.
Software that must know the revision writes 0x0000_0002 to ``CONTROL`` and reads it back:
revision B returns 0x0000_0002 and revision A 0x0000_0000.
It then writes the setting that it wants.

Views of revision B
-------------------

Revision B keeps the outline, pins, pin order, supply pins, macros, scan chains, clocks, port
budgets and reset sequence of release 1.3, because a metal-only change moves, adds or resizes no
cell and leaves the block's pins as they are.
The LEF abstract of each revision-B layout must be equal to that part's LEF of release 1.3
(``views/gharial_cce.lef`` and ``views/gharial_cce_900.lef``), so the chip's floorplan and
routing need no change, and the sign-off configurations of revision B hold the pins, pin order
and outline to the released layout (``[frozen]``).
The committed views below are proved equal to the ones built from the revision-B layout by every
sign-off run of those configurations, ``signoff/gharial_cce_ecn.toml`` (``gharial_cce-ecn``)
and ``signoff/gharial_cce_900_ecn.toml`` (``gharial_cce_900-ecn``).

.. table:: Views of revision B committed in views/

   ==================================  ==================================  ======================================
   view                                800 MHz part                        900 MHz grade
   ==================================  ==================================  ======================================
   LEF abstract                        ``gharial_cce_ecn.lef``             ``gharial_cce_900_ecn.lef``
   timing model, SS                    ``gharial_cce_ecn_slow.lib``        ``gharial_cce_900_ecn_slow.lib``
   timing model, FF                    ``gharial_cce_ecn_fast.lib``        ``gharial_cce_900_ecn_fast.lib``
   timing model, shift mode, SS        ``gharial_cce_ecn_shift_slow.lib``  ``gharial_cce_900_ecn_shift_slow.lib``
   timing model, shift mode, FF        ``gharial_cce_ecn_shift_fast.lib``  ``gharial_cce_900_ecn_shift_fast.lib``
   constraints, functional mode        ``gharial_cce_ecn_func.sdc``        ``gharial_cce_900_ecn_func.sdc``
   constraints, shift mode             ``gharial_cce_ecn_shift.sdc``       ``gharial_cce_900_ecn_shift.sdc``
   pin list with layers and positions  ``gharial_cce_ecn_pins.txt``        ``gharial_cce_900_ecn_pins.txt``
   ==================================  ==================================  ======================================

The layout, the netlist and the parasitics (``gharial_cce.gds``, ``gharial_cce.v`` and
``gharial_cce.spef``) are built into ``build/eco_ecn/`` for the 800 MHz part and
``build/eco_ecn_900/`` for the grade.
The chip times revision B with its own timing models, since the path of ``ack_data[121]`` now
passes the mask and its arcs differ from those of revision A.

Spares, clock and test of revision B
------------------------------------

Each part still carries its 110 spare groups.
The spares that revision B wires into the logic are no longer free for a later fix.
They are listed in each part's change file (``eco/ecn_800.change`` and ``eco/ecn_900.change``)
and in the run records ``runs/ecn-800.rst`` and ``runs/ecn-900.rst``: 15 spares in 6 groups on
the 800 MHz part and 16 in 7 groups on the grade, most of them in groups 07_07 and 08_07 beside
the control registers and in group 00_03 (00_04 on the grade) beside the ACK port register, so
that 1,305 and 1,304 spares are left. A later fix near the control registers takes its gates from
the groups around those; the tie-high cells of the used groups have their outputs open.

``ECN_OFF`` is held in a used spare flop, clocked from a leaf of the control gate
``u_csr.u_control_gate`` on ``clk``.
The ``clk`` insertion and skew with it among the sinks, the setup and hold slacks, and the power
of the workloads above are measured again on each revision-B layout against the unchanged limits
of these notes (release notes, section Release 1.4): ``clk`` insertion 234.0 to 289.6 ps with
55.6 ps of skew on the 800 MHz part and 248.6 to 302.0 ps with 53.4 ps on the grade, as on
revision A; sign-off setup at least +20.9 ps and hold at least +7.0 ps; full-load power 12.345 mW
and 14.204 mW at TT.

The flop is in no scan chain, and the chains are those of release 1.3.
Scan can neither load nor unload ``ECN_OFF``, so the flop and the faults of the new gates that
only it observes are not covered by scan, and the mask and read-back gates that it drives are
covered only in patterns in which the test program knows its value (specification, section
Revision B: ECN response control).

Estimates
=========

Every figure that rests on the SRAM model is an estimate: the timing of paths to and from the
SRAMs, the arcs of the block's timing models that pass them, the SRAM area and power, and the IR
drop with its 3 mW per SRAM.
