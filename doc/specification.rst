=========================
Gharial-CCE specification
=========================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC.
The transport engine sends it one ACK event per acknowledgement, and it answers each with a new
congestion window and pacing rate for the packet scheduler.
Each of 1,024 connections runs either CUBIC or BBR, chosen per connection over the AXI4-Lite
control port.
The engine is built on ASAP7 at 800 MHz and handles one event per core cycle across two update
lanes.

This document is the specification and the implementation plan of the block.
The ports and registers, with every field and timing rule that a testbench needs, are in the
Gharial-CCE interface specification (doc/interface.rst).
The floorplan and clocking are described in the sections of the same names below.

Structure
=========

An event enters on the ACK link, is registered at the port and steered by bit 0 of its
connection number to one of two lanes.
A lane owns 512 connections.
Bit 1 of the connection number selects one of two banks, and bits [9:2] are the address in the
bank's SRAMs.
Each bank has a state SRAM and a filter SRAM (fakeram_256x128), so a lane has four macros and the
block eight.

A lane issues at most one event every two cycles: lane 0 in even cycles, lane 1 in odd cycles.
The issued event reads its state and filter words, passes through a fixed-length arithmetic
pipeline and commits 24 cycles after issue, writing both words back and sending an update record
to the egress.
Because every event takes exactly 24 cycles from issue to commit, the lane never stalls after
issue.

.. table:: Units

   ================  ==============================================================================
   unit              function
   ================  ==============================================================================
   cce_ingress       ACK port register, steering by connection bit 0, a four-entry queue per lane,
                     registered ``ack_ready``
   cce_issue         per lane: the issue decision (in-flight match, forward select, credits,
                     cube-root reservation), issue register with replicated select
   cce_inflight      per lane: connection tags of the events in flight, by age
   cce_sram          SRAM wrapper around fakeram_256x128
   cce_cubic         CUBIC arithmetic
   cce_bbr           BBR arithmetic and filters
   cce_div           per lane: pipelined 64/32 divider
   cce_mul           two-stage pipelined multiplier
   cce_commit        per lane: result select, saturation, commit register, SRAM write, update record
   cce_cbrt          shared iterative integer cube root
   cce_egress        per-lane output FIFOs with credits, round-robin merge, update port register
   cce_axi           AXI4-Lite slave on ``ctl_clk``
   cce_csr           core-domain registers: constants, gain table, swap, state access, status
   cce_lane          one lane: issue, in-flight tags, SRAMs, arithmetic and commit
   cce_clk_div       control-clock divider (one clock gate beside the clock root)
   cce_rst_sync      reset synchronizers
   cce_icg           clock-gate wrapper
   ================  ==============================================================================

``NUM_LANES`` is 2, since one lane issues at most every second cycle; the section Budgets gives
the cell count that follows.

Number formats
==============

.. table:: Formats

   ===============  ================  =========================================================
   quantity         format            note
   ===============  ================  =========================================================
   time             20-bit unsigned   microseconds, wraps at 2^20 us (about 1.05 s)
   window           32-bit unsigned   bytes
   rate             UQ16.8            bytes per microsecond, 24 bits
   CUBIC constants  UQ0.10            ``CUBIC_C``, ``CUBIC_BETA``
   gains            UQ2.8             10 bits, 0 to 3.996
   filter stamp     16-bit unsigned   arrival time bits [19:4], units of 16 us
   ===============  ================  =========================================================

Every product and quotient truncates toward zero, every sum saturates at the range of its
result, and the cube root is the integer floor.
A difference of two times is taken modulo 2^20 (modulo 2^16 for filter stamps), so an elapsed
time is always between 0 and 2^20 - 1 us.
An elapsed time of more than 2^20 - 1 us therefore reads short: the block keeps no epoch counter
wider than the time field, and the transport engine is expected to deliver at least one ACK per
connection per second for the CUBIC curve to stay exact.
``sat32(x)`` below means ``min(x, 2^32 - 1)`` and ``sat24(x)`` means ``min(x, 2^24 - 1)``.

The results of this section are defined by the reference model (model/cce_model_pkg.sv), which
the testbench scoreboard calls, and the design must match it bit for bit.

State and filter words
======================

Each connection has one 128-bit state word and one 128-bit filter word.
Bit 127 of the state word selects the algorithm (0 for CUBIC, 1 for BBR).

.. table:: CUBIC state word

   ==========  ===============  =============================================
   bits        field            meaning
   ==========  ===============  =============================================
   [31:0]      cwnd             congestion window, bytes
   [63:32]     ssthresh         slow-start threshold, bytes
   [95:64]     w_max            window before the last reduction, bytes
   [115:96]    epoch_start      time of the last reduction, us
   [125:116]   k                time to regain w_max, units of 1024 us
   [126]       reserved         written as 0
   [127]       algorithm        0
   ==========  ===============  =============================================

.. table:: BBR state word

   ==========  ===============  =============================================
   bits        field            meaning
   ==========  ===============  =============================================
   [31:0]      cwnd             congestion window, bytes
   [55:32]     pacing_rate      last pacing rate, UQ16.8
   [75:56]     min_rtt          minimum RTT, us
   [95:76]     min_rtt_stamp    time of the minimum RTT sample, us
   [115:96]    cycle_stamp      start of the current gain phase, us
   [118:116]   cycle_index      gain table index, 0 to 7
   [126:119]   reserved         written as 0
   [127]       algorithm        1
   ==========  ===============  =============================================

The filter word holds the three samples of the BBR bandwidth filter.
Sample ``i`` (0 to 2) has its value (UQ16.8) in bits [40i+23:40i] and its stamp in bits
[40i+39:40i+24].
Bits [127:120] are reserved and written as 0 by a BBR event.
A CUBIC event writes its filter word back unchanged.

The default words, written by the initialization sweep after a core reset and by the INIT
access, are:

- CUBIC: cwnd = ``INIT_CWND``, ssthresh = 0xFFFF_FFFF, every other field 0.
- BBR: cwnd = ``INIT_CWND``, min_rtt = 0xFFFFF, every other field 0 but the algorithm bit.
- filter word: 0.

The sweep writes the CUBIC default with the reset value of ``INIT_CWND`` (14,600).

Arithmetic
==========

In this section ``e`` is the event (bytes, delivered, rtt, arrival, loss, ecn), ``s`` the
state word read for the event, ``f`` the filter word, and ``cfg`` the constants bank that the
event carries from issue.
Primed names are the values written back.

CUBIC
-----

An event with ``loss`` or ``ecn`` set is a congestion event:

.. code-block:: none

   w_max'       = s.cwnd
   cwnd'        = max(cfg.min_cwnd, floor(s.cwnd * cfg.beta / 1024))
   ssthresh'    = cwnd'
   epoch_start' = e.arrival
   dw           = w_max' - cwnd'    if w_max' > cwnd',  else 0
   k'           = the largest q in 0..1023 with  cfg.c * q^3 <= dw * 2^19

Otherwise, while ``s.cwnd < s.ssthresh`` (slow start), ``cwnd' = sat32(s.cwnd + e.bytes)``.

Otherwise (congestion avoidance), with every other field unchanged:

.. code-block:: none

   t      = (e.arrival - s.epoch_start) mod 2^20
   tu     = floor(t / 1024)
   d      = |tu - s.k|
   term   = floor(cfg.c * d^3 / 2^19)
   target = sat32(s.w_max + term)        if tu >= s.k
            max(0, s.w_max - term)       if tu <  s.k
   if target > s.cwnd:
       num  = (target - s.cwnd) * e.bytes               (exact, 64 bits)
       inc  = 2^32 - 1                     if s.cwnd = 0
              sat32(floor(num / s.cwnd))   otherwise
       cwnd' = sat32(s.cwnd + inc)
   else:
       cwnd' = s.cwnd

The window floor ``MIN_CWND`` keeps a run of congestion events from driving the window to 0;
the zero-divisor rule above then only applies to a state word written with a window of 0.
The time unit of the cubic term is 1024 us and the product is shifted right by 19 bits.
Note that the shift does not divide by the 1024 of the UQ0.10 format, so ``CUBIC_C`` = 410
gives a cubic term of about 728,000 bytes per second cubed: about 410 segments of 1,780 bytes,
not the 0.4 segments per second cubed of the usual CUBIC constant.
A shift of 29 would give the usual constant, but K then exceeds the 10-bit field and the 20-bit
elapsed time for ordinary windows (a loss at 100 segments needs K of about 4.2 s, against a time
field that wraps at 1.05 s), so that change also needs a wider epoch time in the state word.
The block as built keeps the shift of 19, and this is listed as open in the README.
``CUBIC_BETA`` = 717 is beta = 0.7.
A ``CUBIC_C`` of 0 is refused by the control port; the definition above still gives 1023 for
it.

The update record of a CUBIC event carries cwnd' and a pacing rate of 0 (not paced).

BBR
---

A BBR event computes a delivery-rate sample when its RTT sample is not zero.
An event with an RTT sample of 0 (two ACKs in the same microsecond) takes no rate sample and
leaves the minimum RTT unchanged.

.. code-block:: none

   valid  = (e.rtt != 0)
   rate   = sat24(floor(e.delivered * 256 / e.rtt))            if valid
   ts     = e.arrival[19:4]

Minimum RTT filter:

.. code-block:: none

   expired = ((e.arrival - s.min_rtt_stamp) mod 2^20) > cfg.rtt_window
   if valid and (e.rtt < s.min_rtt or expired):
       min_rtt' = e.rtt,  min_rtt_stamp' = e.arrival

Bandwidth filter, only when ``valid``: the three-sample running maximum of the Linux kernel's
windowed min/max filter (lib/win_minmax.c, minmax_running_max), with ``win = cfg.bw_window`` in
stamp units and all stamp differences modulo 2^16.
With ``n = (rate, ts)`` and samples ``s0, s1, s2``:

.. code-block:: none

   if rate >= s0.v or (ts - s2.t) > win:     s0 = s1 = s2 = n
   else:
       if   rate >= s1.v:                    s1 = s2 = n
       elif rate >= s2.v:                    s2 = n
       dt = ts - s0.t
       if dt > win:
           s0 = s1;  s1 = s2;  s2 = n
           if (ts - s0.t) > win:  s0 = s1;  s1 = s2;  s2 = n
       elif s1.t == s0.t and dt > floor(win / 4):   s1 = s2 = n
       elif s2.t == s1.t and dt > floor(win / 2):   s2 = n
   btl_bw = s0.v  (after the update; the s0 read in when there is no sample)

Gain cycle and outputs:

.. code-block:: none

   if ((e.arrival - s.cycle_stamp) mod 2^20) > min_rtt':
       cycle_index' = (s.cycle_index + 1) mod 8,  cycle_stamp' = e.arrival
   pacing_rate' = sat24(floor(btl_bw * cfg.gain[cycle_index'] / 256))
   bdp          = sat32(floor(btl_bw * min_rtt' / 256))
   cwnd'        = max(cfg.min_cwnd, sat32(floor(bdp * cfg.cwnd_gain / 256)))

Until the first RTT sample, min_rtt is 0xFFFFF, so the gain phase cannot advance.
A BBR event writes the reserved bits of both words as 0, also when it takes no sample.

The loss and ECN flags do not change BBR state; they are copied into the update record like
those of every event.

Pipeline
========

Cycle s0 is the issue decision of an event, s1 the cycle in which the issue register drives the
SRAM address, and s2 the cycle in which the read data arrives.
The forward multiplexer in s2 chooses between the SRAM data and the commit register, and the
state register holds the chosen words from s3.
The arithmetic runs from s3 to s23, and the commit register holds the new words and the update
record in s24.
The commit register drives the SRAM write in s24, so the write takes effect at the clock edge
that ends s24.

A lane's reads therefore fall on clock edges of one parity and its writes on the other: lane 0
issues in even cycles, reads on even edges and writes on odd edges.
No macro ever sees a read and a write on the same edge.

.. table:: Latency of an isolated event, in core cycles from the ACK handshake

   ====================================  ======
   step                                  cycles
   ====================================  ======
   port register                         1
   lane queue                            1
   wait for the lane's issue phase       0 or 1
   issue to commit (s0 to s24)           24
   output FIFO                           1
   update register                       1
   ====================================  ======

The update handshake can thus come 28 or 29 core cycles after the ACK handshake, within the
bound of 30.

Hazards and forwarding
======================

Every event in flight has a tag (connection number and age) in its lane's ``cce_inflight``.
In each issue cycle, the queue head is compared with the tags of all events of the lane that have
not yet committed:

- A match at age 22 means that the match commits in the head's s2.
  The head issues with the forward select set, and its forward multiplexer takes the commit
  register instead of the SRAM data.
- A match at any younger age holds the head.
- When the head issues at or after the match's commit, the write has landed before the head's
  read, so the SRAM data is current.

The forward source is therefore never another connection's commit, and no separate forward hold
register is needed.
A second event on one connection can issue 22 cycles after the first and commits 22 cycles after
it, so its update leaves 22 cycles after the first one's (limit 26).
The select is registered at issue and replicated, one register per 32 bits of the 256-bit
multiplexer.

Credits and the cube root
-------------------------

Each lane has 14 egress credits, one for each entry of its output FIFO.
An ACK event needs a credit to issue, and the credit comes back when its update leaves the FIFO.
The issue decision also needs the shared cube-root unit for an event with ``loss`` or ``ecn``
set: such an event reserves the unit at issue for 12 cycles, and another congestion event of
either lane waits until the reservation ends.
The algorithm is not known at issue, so a BBR event with a flag set also reserves the unit.

Control port and constants
==========================

The AXI4-Lite port runs on ``ctl_clk``, the core clock divided by two.
It accepts one write and one read at a time and passes each to the core-domain registers.
Every register is in the core domain; the control domain holds only the AXI channel registers.

The constants and the gain table exist in two banks.
An event takes the active bank's number at issue and uses that bank to its commit.
The control port writes and reads only the inactive bank.
Writing SWAP makes the inactive bank active for every event issued afterwards.
Its write response is held until every event issued under the old bank has committed, so that
the next write, which goes to the bank just made inactive, cannot reach an event still using it.

State accesses (READ, WRITE, INIT) enter the lane queue of the connection's lane as access events
and issue like ACK events, so they are ordered with ACK events by their place in the queue.
An access event uses the lane's read and write slots and produces no update record.

Resets
======

Both reset inputs are asynchronous at the pins and synchronized to ``clk`` by two-register
synchronizers; the control reset then passes one more register clocked by ``ctl_clk``.
All flip-flops reset synchronously.
``ctl_clk`` runs through every reset.
The divider phase register is held at the value that opens the divider gate while both
synchronized resets are asserted, and otherwise toggles, so neither reset alone moves the
control-clock phase.
While both resets are held, ``ctl_clk`` therefore runs at the core rate.
We do this so that every control flip-flop sees reset edges even from an unknown power-up state,
since the phase register itself has no other reset; a divider that started from an unknown phase
would leave the control domain unknown in a four-state simulation.
The control logic only loads reset values in that time, so its 2.5 ns paths are never exercised
at the core rate.

.. table:: Reset behaviour

   ================  =======================================================================
   event             behaviour
   ================  =======================================================================
   core reset        lanes, queues, in-flight tags, cube root and egress empty; constants,
                     gain table and bank select return to their reset values; after release the
                     initialization sweep writes the default words to every address of the
                     eight SRAMs in 512 cycles, and ``ack_ready`` stays low until it ends; an
                     AXI request outstanding in the core is answered SLVERR by the control side
   control reset     the AXI channels empty; a request already passed to the core is orphaned
                     and its response dropped; after release ``axi_awready`` and
                     ``axi_arready`` stay low until the core reports no access pending; events
                     keep flowing
   ================  =======================================================================

The minimum lengths and what each port shows during a reset are in the interface specification.

Floorplan
=========

The block is a 3:2 rectangle, wide east-west, with the eight SRAMs in one row along the north
edge and the logic in a strip below them.
Events flow from the ACK pins on the west edge to the update pins on the east edge, and the
control port enters from the north over the middle of the row.
The figures in this section are from layout run 4, whose record is in runs/.

The outline is sized from the synthesized netlist at 53% utilization.
Synthesis gives 12,287 um2 of standard cells, and counting the chained flops at the size of their
scan twins raises this to 14,006 um2.
With 11,236 um2 of SRAM (eight macros of 16.72 x 84 um) the core needs 47,626 um2, and a 3:2
rectangle of that area is 178.2 um high.
Rounded up to whole rows (0.270 um) and sites (0.054 um), the core is 660 rows of 4,950 sites,
267.30 x 178.20 um, at 53.0%.
A margin of 2.16 um (eight rows) on each side takes the pins, so the die is 271.62 x 182.52 um.
The floorplan script computes these figures on every run until the outline is frozen, and after
that ``core_size`` in the layout settings holds them.

SRAM row
--------

Each SRAM has its 267 signal pins along one long edge, on M4 at a pitch of 0.288 um, with the
clock pin at one end.
The macros are placed in S and FS orientation, so every clock pin is at the south end next to the
logic strip, and the state and filter SRAMs of one bank face each other across a pin channel.
The two SRAMs of a bank share address and enables, so a channel collects 534 pins on 524 nets.
These wires turn south on the vertical signal layers M3, M5 and M7, whose pitches of 36, 48 and
64 nm give about 64 tracks per micrometre.
With a quarter of that held back for the router and for the M5 supply straps, a 14 um channel
still has about 650 tracks, and 14 um is the narrowest channel that the floorplan script accepts.

Lane 0 fills the west half of the row from the west edge (state 0, channel, filter 0, state 1,
channel, filter 1), and lane 1 mirrors it in the east half.
A gap of 26 um in the middle of the row carries the 113 AXI pins, which take 21.7 um at their
pitch of 0.192 um.
The four channels share the rest of the width, (267.30 - 8 x 16.72 - 26) / 4 = 26.89 um each.
The row is held 0.1 um below the core edge, and with its halo of 1.62 um it leaves a logic strip
92.5 um high.
Global placement keeps out of the channels (a soft blockage).
In layout run 4 the channels hold 1,437 cells, nearly three quarters of them repair buffers.
The middle gap holds 7,290 cells, of which 5,071 are the cube root, the control registers and
the AXI slave that belong there.

Units and pins
--------------

The units are arranged along the data flow.
The ingress sits at the west edge beside the ACK pins, and each lane sits under its own SRAMs
with its commit and slot buffer next to the SRAM pins.
The control registers, the AXI slave and the shared cube root belong in the centre, under the AXI
gap and between the two lanes that use them, and the egress sits at the east edge beside the
update pins.
The paths that cross half the die (ingress to lane 1, lane 0 to egress) run between pipeline
registers that the Pipeline section already counts.

The first global placement is bounded by one region for each unit, which the script finds by
instance name and sizes by the unit's share of the cell area.
Across the strip from west to east they are the ingress, lane 0, a channel of 8 um, lane 1 and
the egress, and the control registers, the AXI slave and the cube root are held in the gap of the
SRAM row.
The channel between the lanes takes the cells that synthesis built across unit borders, the
reset synchronizers and the clock root.
The regions are removed before timing-driven placement, because the repair and the clock tree
add buffers that belong to no region, and the placer would keep them out of every region.

.. table:: Regions of the first global placement in layout run 4 (um from the south-west corner)

   ==========================  ==============  ==============  ======
   region                      x               y               cells
   ==========================  ==============  ==============  ======
   cce_ingress                 2.2 to 10.9     2.2 to 94.6     1,409
   lane 0                      10.9 to 126.7   2.2 to 94.6     30,135
   lane 1                      134.7 to 250.5  2.2 to 94.6     30,184
   cce_egress                  250.5 to 269.5  2.2 to 94.6     3,336
   cce_csr, cce_axi, cce_cbrt  122.8 to 148.8  94.6 to 180.3   5,840
   ==========================  ==============  ==============  ======

Timing-driven placement then moves cells freely.
The table below gives the mean position of each unit's cells in the routed layout, with the cells
found by the prefix of their instance names.
Every unit's centre lies in its region or next to it, except that of lane 1's issue and in-flight
logic (629 cells), which sits between the ingress and lane 0.

.. table:: Centre of each unit's cells in layout run 4 (um from the south-west corner)

   ===================================  ==================  ===================
   unit                                 region              x, y
   ===================================  ==================  ===================
   cce_ingress                          ingress             12, 50
   lane 0 CUBIC and BBR                 lane 0              68, 45 and 87, 49
   lane 0 divider                       lane 0              50, 15
   lane 0 commit and slot buffer        lane 0              78, 78 and 68, 79
   lane 1 CUBIC and BBR                 lane 1              177, 43 and 179, 43
   lane 1 divider                       lane 1              225, 18
   lane 1 commit and slot buffer        lane 1              202, 77 and 224, 79
   lane 1 cce_issue and cce_inflight    lane 1              89, 48
   cce_cbrt                             gap                 135, 156
   cce_axi and cce_csr                  gap                 138, 152 and 140, 117
   cce_egress                           egress              259, 50
   ===================================  ==================  ===================

The pins are placed from the committed pin order, which the Gharial-CCE integration notes publish
with the edge, layer and pitch of each group.

Power grid
==========

The grid is a mesh on M8 and M9 that carries the block's supply pins, straps on M5 and M6, and
rails on M1 and M2 along the rows.

.. table:: Power grid (widths and pitches in um)

   ===========  ===========  =======================  ======  ============================
   layer        direction    width                    pitch   role
   ===========  ===========  =======================  ======  ============================
   M1, M2       east-west    0.018                    0.270   rails along the rows
   M5           north-south  0.12, pair 0.072 apart   5.4     straps over the core
   M6           east-west    0.288, pair 0.096 apart  5.4     straps over the core
   M8           east-west    0.576                    10      mesh
   M9           north-south  1.6                      20      mesh and supply pins
   M5 (SRAMs)   north-south  0.504                    2.7     straps over each SRAM
   ===========  ===========  =======================  ======  ============================

The M5 straps tie the rails down through via stacks wherever they cross them.
They are on M5 rather than M3 because M3 is the dense vertical layer for pin access, and a pair
every 5.4 um (20 rows) takes 6% of the M5 tracks, while the M6 pairs take 12% of M6.
M6 and M8 both run east-west and never cross, so the mesh reaches down to the M5 straps through
stacks on M6 and M7, and M7 carries nothing else of the grid.
The upper stacks use a cut pitch of 0.114 um, which keeps the cuts at the rule deck's spacing.
A stack from M5 to M8 leaves a pad on M6 as tall as the M8 stripe is wide, and M6 allows at most
0.64 um (rule M6.W.2).
M8 is therefore 0.576 um wide at a pitch of 10 um, where layout run 1 had 1.6 um at 20 um and
gave 103 markers of that rule.

The SRAMs have their supply pins on M4 across the macro.
Wide M5 straps every 2.7 um over each macro join them and run by via stacks straight up to the
M8 mesh, as well as to the core's M6 straps.
An SRAM draws its current at one place, and in layout run 1, whose 0.12 um straps met the core
grid only at the macro's edge, the west state SRAM dropped 4.37% on VDD.
The static IR drop of this grid is held to 3% per rail, with 3 mW assumed for each SRAM, and is
measured by the sign-off run.

Clocking
========

The block has one clock input, ``clk`` (1.25 ns).
The control clock ``ctl_clk`` is ``clk`` divided by two inside ``cce_clk_div``, by one clock
gate whose enable is a phase register that toggles every core cycle.
The SDC defines ``ctl_clk`` on the gate's output as a generated clock of ``clk`` with edges
{1 2 5}, and every path between the two domains is a timed one-core-cycle path.
In test mode the gate's test enable, tied to ``test_mode``, makes it pass ``clk``, so the
control flops shift on the scan clock with the rest.

``clk`` enters at the centre of the south edge (x 135.8 um).
Before the first global placement the flow fixes a BUFx16f root buffer (``clock_root_buffer``,
driving the net ``clock_root``) in the channel between the lane regions, halfway up the logic
strip at 129.5, 48.3 um, and the divider gate beside it at 130.8, 48.3 um.
The tree is built from ``clock_root`` with BUFx8, BUFx12f and BUFx16f cells on M4 to M7, with
leaf buffers that drive at most 32 sinks within 40 um, and aims at 40 ps of skew and 50 ps of
slew at the registers.
There is one level of clock gating, so no flop is behind two gates, and each of the 291 gates of
the flops sits at the root of the subtree that it drives, with the buffers after it.
The 105 control flops hang below the divider gate without a gate of their own.
On ``clk`` 23 flops are behind no gate: the multipliers' one-bit valid registers, the issue
phase, the divider's phase register and the reset synchronizers.
The tree builder still feeds the divider gate through two trunk buffers, which take 89.3 ps
against 204.1 ps in layout run 1, where the gate stood 70 um from the root.

The SRAM clock pins are taken off the tree while it is built.
Each then joins the tree two levels above the leaf buffer of its nearest flop, through a BUFx8 at
the pin, so its path usually has one buffer fewer than that flop's.
This is meant to bring its edge before the edge of the flops around it, which gives hold margin
on the SRAM inputs (50 ps of hold in the typical-only Liberty) and starts the read data sooner.
The read paths need no such margin, because the read data comes 218 ps after the SRAM's edge, so
they meet hold at FF by about 160 ps.
Across the block the SRAM pins see the clock at 237.9 to 294.7 ps, against 257.1 to 312.1 ps at
the registers.

.. table:: Clock arrival by tree level in layout run 4, SS with derates, late, rising edge (ps)

   ===========================  ===================  ===================  ========
   level                        ``clk`` min, mean,   ``ctl_clk`` min,     target
                                max                  mean, max
   ===========================  ===================  ===================  ========
   pin to root buffer output    38.0                 38.0
   trunk                        91.4, 153.8, 234.8   89.3
   gate                         16.1, 26.2, 55.6     42.5
   leaf buffers                 0.1, 56.5, 131.5     81.4, 98.2, 99.5
   insertion, registers         257.1, 274.5, 312.1  251.2, 267.9, 269.3  350, 420
   insertion, SRAM clock pins   237.9, 275.1, 294.7
   skew                         74.2                 18.1                 80
   ===========================  ===================  ===================  ========

Each row is taken over all sinks, so the rows do not add up.
The ``clk`` skew includes the SRAM pins, and the flops alone lie within 55.0 ps.
The table is made by ``make clock-report`` on the routed layout with its extracted parasitics.

Scan
====

Scan has 16 chains, shifted at 100 MHz (``clk`` at 10 ns) with ``test_mode`` and ``scan_en``
held high.
After the floorplan and the power grid, every flop is swapped for its scan twin (SDFH for
DFFHQN, same size and threshold) with its scan enable on ``scan_en``.
The reset synchronizers and the divider's phase register (6 flops) stay out of the chains, so
23,571 flops are chained.
In test mode each reset pin reaches the registers through an OR gate, instead of through its
synchronizer, so that the tester controls the reset directly.
The other input of each OR gate is the inverted ``test_mode``, and synthesis keeps both gates,
so with ``test_mode`` at 0 their outputs are constant and the raw pins reach only the
synchronizers.

The chains are stitched by location after the first global placement, the one bounded by
regions.
The flops are cut into 16 vertical strips of equal count, one chain each from west to east.
A chain runs north through the west half of its strip and back south through the east half, so
both ends lie near its ``scan_in`` and ``scan_out`` pins on the south edge.
Within a half strip the flops of one gate follow each other, so that few links cross between
gated branches of the tree, where skew would need hold cells.
In layout run 4 the chains hold 1,473 or 1,474 flops.
A shift simulation of the routed netlist of layout run 3, which has the same chains, moves a
single one through every chain at 10 ns.
``scan_en`` is buffered as a tree by the electrical repair after placement.
The shift mode has its own SDC, and the sign-off run times it at the slow and fast corners.
In functional mode the scan ports keep a budget of half the core period, so that the layout also
times and repairs the shift paths.

Budgets
=======

.. table:: Budgets and results (layout run 4, and the testbench for cycles and rate)

   ======================  ============================  ==================================
   item                    target                        result
   ======================  ============================  ==================================
   placed standard cells   at most 100,000               84,334 (synthesis 72,607)
   standard-cell area      outline at 53%                12,287 um2 synthesized, 15,020 um2
                                                         placed (55.1% of the core with
                                                         the SRAMs)
   setup slack at SS       at least 0 with 40 ps         +41.5 ps placed, +26.4 ps routed
                           uncertainty (75 on ctl_clk)
   hold slack              at least 0 with 10 ps         +3.8 ps routed
   SLVT cells              at most 25%                   7.1%
   gated flops             at least 90%                  99.5%
   clock insertion         350 ps (clk), 420 ps          312.1 ps, 269.3 ps
                           (ctl_clk)
   clock skew              at most 80 ps                 74.2 ps, 18.1 ps
   event rate              800 per us                    800.0 per us (workload run)
   latency                 at most 30 cycles             29 (latency run)
   same-connection gap     at most 26 cycles             22 (latency run)
   idle power              at most 15% of full load      12.2% (1.726 of 14.174 mW)
   quarter-load power      at most 40% of full load      38.6% (5.471 mW)
   static IR drop          at most 3% per rail           see runs/
   ======================  ============================  ==================================

The slacks are from the flow's own extraction in functional mode at both corners.
The power figures are for the standard cells at TT, from the bench's activity on the routed
netlist with its parasitics, and were measured on layout run 3, whose placement and wiring
layout run 4 repeats.
After routing the block holds 1,167 clock buffers (with the root buffer and the eight SRAM clock
buffers) and 3,991 hold buffers.
Figures that rest on the SRAM model are estimates, because its views are abstract and typical
only.

.. table:: Synthesis by unit in layout run 4 (area in um2, standard cells only)

   ==================================  ======  ======  =======
   unit                                cells   flops   area
   ==================================  ======  ======  =======
   cce_ingress                         1,409   1,084   347.1
   lane 0 (cce_lane), in all           30,135  9,688   5,111.0
   lane 0 cce_cubic                    9,494   2,598   1,623.1
   lane 0 cce_bbr                      8,527   2,877   1,364.6
   lane 0 cce_div                      6,159   1,332   939.1
   lane 0 slot buffer (11 entries)     1,606   1,595   468.6
   lane 0 cce_commit                   1,787   312     280.2
   lane 0 cce_issue and cce_inflight   631     248     115.8
   lane 0 s3 registers and the rest    1,931   726     319.6
   lane 1 (cce_lane), in all           30,184  9,688   5,118.9
   cce_cbrt                            2,878   202     367.3
   cce_csr                             2,669   730     413.3
   cce_axi                             293     104     47.0
   cce_egress                          3,336   2,075   772.5
   cce_clk_div and cce_rst_sync        10      6       2.3
   top-level logic                     1,693   0       107.9
   total                               72,607  23,577  12,287.3
   ==================================  ======  ======  =======

``NUM_LANES`` is 2.
A lane issues at most one event every two cycles, that is 400 million events per second at
800 MHz, so 800 million events per second need both lanes.
With two lanes the count is well above the first estimate of 50,000 placed cells, because each
lane's arithmetic carries its operands through about twenty stages (s3 to s23).
The BBR datapath passes its carried values through nine register banks, the CUBIC datapath keeps
them in a ten-entry slot file, and the divider holds a carry-save remainder, the divisor and the
partial quotients in each of its eight digit stages.
A lane therefore has 9,688 flops against the 7,000 first estimated.
Both algorithms also have a datapath of their own in each lane, since the algorithm is only known
once the state word has been read.
The placed count of 84,334 cells stays within the ceiling of 100,000.
