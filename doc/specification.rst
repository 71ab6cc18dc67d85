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

``NUM_LANES`` is 2: the first synthesis fitted the area budget with two lanes (see the section
Budgets).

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
The time unit of the cubic term is 1024 us and the product is shifted right by 19 bits, so
``CUBIC_C`` = 410 (0.4) gives a cubic term of about 711 bytes per second cubed, that is
C = 0.4 segments per second cubed for a segment of about 1,780 bytes.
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
