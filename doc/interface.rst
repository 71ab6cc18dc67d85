=====================================
Gharial-CCE interface specification
=====================================

This document gives what is seen at the ports and in the registers of Gharial-CCE, fully enough to
write a testbench from it.
It covers revision A (releases 1.0 to 1.3) and revision B (release 1.4), which differ only in
the ``ECN_OFF`` bit of ``CONTROL`` (section ECN response control (revision B)).
The arithmetic that produces the update values is in the Gharial-CCE specification, sections
Number formats, State and filter words and Arithmetic.

Clocks and resets
=================

.. table:: Clock and reset ports (south edge)

   ============  =====  ============================================================================
   port          dir    function
   ============  =====  ============================================================================
   clk           in     core clock, 800 MHz (1.25 ns), or 900 MHz (1.111 ns) in the 900 MHz
                        grade; shared with the transport engine and the scheduler
   rst_n         in     core reset, active low, asynchronous assertion
   ctl_rst_n     in     control reset, active low, asynchronous assertion
   test_mode     in     1 in scan test: bypasses the reset synchronizers, so a reset pin acts
                        at the next rising edge, and makes ``ctl_clk`` equal to ``clk``, so
                        ``axi_phase`` toggles at every core edge and the AXI port runs at the
                        core rate; 0 in functional operation
   scan_en       in     scan shift enable, 0 in functional operation
   scan_in       in     [15:0], scan chain inputs
   scan_out      out    [15:0], scan chain outputs; undefined in functional operation
   ============  =====  ============================================================================

The control clock ``ctl_clk`` is ``clk`` divided by two inside the block.
It rises on every second rising edge of ``clk`` and is high for half a core cycle.
``axi_phase`` is a ``ctl_clk`` register that toggles at every rising edge of ``ctl_clk``, so the
AXI master sees which core edges are control edges: every AXI signal is launched and sampled on
the core edges at which ``axi_phase`` changes.
The master samples ``axi_phase`` on ``clk``.
Its capturing edge is the first rising edge of ``clk`` after the control edge that toggles the
pin, one core cycle (1.25 ns, or 1.111 ns in the 900 MHz grade) later, and the pin is timed to that edge with the update link's
output delay of 650 ps against the mean core clock arrival (0 ps for hold, at the control edge
itself).
A change seen at a core edge therefore means that the next core edge is a control edge.
``axi_phase`` is cleared while both resets are asserted together.

.. table:: Minimum reset lengths

   =============================  ==========================  ================================
   reset                          minimum assertion           ready again
   =============================  ==========================  ================================
   ``rst_n`` alone                10 core cycles              ``ack_ready`` and the AXI port
                                                              after the sweep, 520 core cycles
                                                              after release at most
   ``ctl_rst_n`` alone            8 core cycles (4 control    ``axi_awready`` and
                                  cycles)                     ``axi_arready`` 8 core cycles
                                                              after release at most, once no
                                                              access or bank swap is pending
                                                              in the core
   both together (power-up)       18 core cycles              as for ``rst_n``
   =============================  ==========================  ================================

Both resets may assert and release in any cycle, alone or together.
Each pin enters a two-register synchronizer on ``clk``.
In the table below, edge n is the n-th rising edge of ``clk`` after the pin changes, and a
control edge is a rising edge of ``clk`` at which ``ctl_clk`` also rises.
A pin that changes close to a rising edge may be taken one edge later, and every edge number then
moves by one.

.. table:: Reset timing, in edges after the pin falls

   ================  ====================================  ====================================
   reset             ready and valid outputs fall          the logic behind the ports takes
                                                           the reset
   ================  ====================================  ====================================
   ``rst_n``         ``ack_ready`` at edge 3;              the core logic at every edge from
                     ``axi_awready``, ``axi_wready`` and   edge 5 to edge 4 after the pin
                     ``axi_arready`` at the first control  rises; ``upd_valid`` falls at edge
                     edge from edge 3 on (edge 3 or 4)     5, and an update taken at that
                                                           edge is valid
   ``ctl_rst_n``     ``axi_awready``, ``axi_wready``,      the control logic at every control
                     ``axi_arready``, ``axi_bvalid`` and   edge after the one at which the
                     ``axi_rvalid`` at the first control   outputs fall, up to the first
                     edge from edge 3 on (edge 3 or 4)     control edge from edge 3 after the
                                                           pin rises; ``axi_bresp``,
                                                           ``axi_rresp`` and ``axi_rdata`` are
                                                           0 from the first (edge 5 or 6)
   both together     as for each alone                     as for each alone, except that
                                                           ``ctl_clk`` runs at the core rate
                                                           from edge 4, so the control logic
                                                           takes the reset from edge 4 or 5
   ================  ====================================  ====================================

No ACK or AXI transfer completes at an edge at which the logic behind its port takes the reset.
The ACK port and the AXI channels AW, W and AR stand in front of the core logic, and all five AXI
channels stand in front of the control logic.
Their ready and valid outputs fall at least one edge earlier, and those of the AXI port at least
one control edge earlier.
A transfer completed before that is cut by the reset like the rest of the block's work: an ACK
event produces no update, an AXI request taken before a core reset is answered SLVERR, and one
taken before a control reset is never answered, so the master must drop it.
A response offered before a control reset can be taken until ``axi_bvalid`` or ``axi_rvalid``
falls.

After a control reset, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are 0 until the first
response.
While ``rst_n`` is asserted and during the sweep that follows it, ``ack_ready`` is 0,
``upd_valid`` is 0, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0, from the edges
of the table on.
While ``ctl_rst_n`` is asserted, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
and ``axi_rvalid`` are 0 from the edge of the table on, and the ACK and update ports keep working.
In test mode each pin acts at the next rising edge on the ports and the logic together, so no
transfer may be offered while a reset pin is low in test mode.

ACK link (west edge)
====================

.. table:: ACK link

   ============  =====  ======================================================================
   port          dir    function
   ============  =====  ======================================================================
   ack_valid     in     an event is offered
   ack_ready     out    the block can take an event; registered
   ack_data      in     [127:0], the event
   ============  =====  ======================================================================

An event is accepted at a rising edge of ``clk`` at which ``ack_valid`` and ``ack_ready`` are
both 1.
``ack_data`` must be stable while ``ack_valid`` is 1 and ``ack_ready`` is 0.
``ack_valid`` may fall before the handshake, which withdraws the offer.

.. table:: ACK event fields

   ============  =======  =============================================================
   bits          field    meaning
   ============  =======  =============================================================
   [9:0]         conn     connection number; bit 0 selects the lane
   [15:10]       --       reserved, ignored
   [47:16]       bytes    bytes acknowledged by this ACK
   [79:48]       deliv    bytes delivered over the RTT sample's interval
   [99:80]       rtt      RTT sample, us; 0 means no sample
   [119:100]     arrival  arrival time, us
   [120]         loss     a loss was detected with this ACK
   [121]         ecn      the ACK reports ECN congestion experienced; taken as 0 while
                          ``ECN_OFF`` is 1 (revision B)
   [127:122]     --       reserved, ignored
   ============  =======  =============================================================

``ack_ready`` is 1 whenever both lane queues can take an event in the next cycle.
With events that alternate between the lanes (even and odd connection numbers) and distinct
connections, it stays 1 and the block accepts one event per core cycle.
An event that finds its connection still in flight in its lane waits at the head of the lane
queue, and the queue fills behind it.

Update link (east edge)
=======================

.. table:: Update link

   ============  =====  ======================================================================
   port          dir    function
   ============  =====  ======================================================================
   upd_valid     out    an update is offered; registered
   upd_ready     in     the scheduler takes the update
   upd_data      out    [95:0], the update; registered
   ============  =====  ======================================================================

.. table:: Update fields

   ============  ==========  ==========================================================
   bits          field       meaning
   ============  ==========  ==========================================================
   [9:0]         conn        connection number
   [10]          algorithm   0 CUBIC, 1 BBR
   [11]          loss        copied from the event
   [12]          ecn         copied from the event as the ACK port takes it (0 while
                             ``ECN_OFF`` is 1, revision B)
   [15:13]       --          0
   [47:16]       cwnd        new congestion window, bytes
   [71:48]       pacing      new pacing rate, UQ16.8 bytes per us; 0 for CUBIC
   [95:72]       --          0
   ============  ==========  ==========================================================

Every ACK event produces exactly one update.
``upd_valid`` and ``upd_data`` hold until a rising edge at which ``upd_ready`` is 1.
``upd_data`` is undefined while ``upd_valid`` is 0, also after reset.
The updates of one lane leave in the order in which that lane accepted its events, so the
updates of one connection leave in ACK order.
When both lanes have updates waiting, the port takes them from the two lanes in turn.
Without backpressure and contention, an update leaves at most 30 core cycles after its ACK
handshake, and the update of a second event on the same connection leaves at most 26 cycles after
the first one's, or 30 cycles after its own ACK handshake if that is later.

AXI4-Lite control port (north edge)
===================================

The port is an AXI4-Lite slave on ``ctl_clk`` with 12-bit addresses and 32-bit data.
``axi_awprot`` and ``axi_arprot`` are ignored, and so are address bits [1:0].
The slave takes one write and one read at a time.
The read and write channels do not wait for each other.
``axi_awready`` stays 0 from the acceptance of a write address, and ``axi_wready`` from the
acceptance of write data, until the write's response has been taken.
``axi_arready`` stays 0 from the acceptance of a read address until its data has been taken.
The write address and write data may come in either order or together.
``CUBIC_C`` is refused when its value after the byte strobes is 0.
A write and a read in progress at the same time are performed in a free order; a read of a
register that a concurrent write changes returns either the old or the new value.
A write is performed before ``axi_bvalid`` rises with its response, so a read accepted at or after
that edge returns the new value.

.. list-table:: Responses
   :header-rows: 1
   :widths: 60 12 28

   * - case
     - response
     - effect
   * - mapped register, allowed access
     - OKAY (0)
     - performed
   * - unmapped address
     - SLVERR (2)
     - none; reads 0
   * - write to a read-only register
     - SLVERR
     - none
   * - read of a write-only register (``ACCESS_CMD``, and ``CONTROL`` in revision A)
     - OKAY
     - reads 0
   * - ``CUBIC_C`` written as 0
     - SLVERR
     - none
   * - ``ACCESS_CMD`` with an unknown command
     - SLVERR
     - none
   * - request accepted before a core reset whose response has not risen by edge 5 of the reset,
       or a write with only its address or data accepted before it
     - SLVERR
     - undefined; the half write is not performed

A response that rises by edge 5 is the normal one.

Byte strobes apply to the read-write registers: a byte whose strobe is 0 keeps its value.
``CONTROL`` and ``ACCESS_CMD`` ignore the strobes.

Registers
---------

.. table:: Register map

   =======  ================  ====  ===========  ===============================================
   address  name              type  reset        fields
   =======  ================  ====  ===========  ===============================================
   0x000    ID                RO    0x4343_4501  block identifier
   0x004    STATUS            RO    --           [0] ready (out of reset, sweep done),
                                                 [1] active bank, [2] swap pending,
                                                 [3] access pending
   0x008    CONTROL           RW    0            [0] SWAP, reads 0; [1] ECN_OFF
                                                 (revision B); revision A: WO,
                                                 reads 0
   0x010    ACCESS_CONN       RW    0            [9:0] connection of the next access
   0x014    ACCESS_CMD        WO    --           [1:0] command: 0 READ, 1 WRITE, 2 INIT;
                                                 [8] algorithm for INIT; reads 0
   0x020    ACCESS_STATE0-3   RW    0            state word bits [31:0] at 0x020 to [127:96]
                                                 at 0x02C
   0x030    ACCESS_FILTER0-3  RW    0            filter word bits [31:0] at 0x030 to
                                                 [127:96] at 0x03C
   0x100    CUBIC_C           RW    410          [9:0] UQ0.10; 0 is refused
   0x104    CUBIC_BETA        RW    717          [9:0] UQ0.10
   0x108    BBR_CWND_GAIN     RW    512          [9:0] UQ2.8
   0x10C    BBR_BW_WINDOW     RW    64           [15:0] bandwidth filter window, units of 16 us
   0x110    BBR_RTT_WINDOW    RW    1,000,000    [19:0] minimum-RTT window, us
   0x114    MIN_CWND          RW    5,840        [31:0] window floor, bytes
   0x118    INIT_CWND         RW    14,600       [31:0] initial window, bytes
   0x140    GAIN0-7           RW    see below    [9:0] UQ2.8 pacing gain of phase 0 at 0x140 to
                                                 phase 7 at 0x15C
   =======  ================  ====  ===========  ===============================================

Unused bits read 0 and are ignored on writes.
The gain table resets to 320 (1.25), 192 (0.75) and then 256 (1.0) for phases 2 to 7.

The registers from 0x100 (constants) exist in two banks.
Reads and writes at these addresses reach the inactive bank; the active bank is not visible.
A core reset sets both banks to their reset values and makes bank 0 active.
A write of 1 to ``CONTROL.SWAP`` makes the inactive bank active for every event issued after it.
Its response is given once every event issued under the old bank has committed, and
``STATUS.swap pending`` is 1 until then.
Events issued before the swap use the old bank; an ACK event accepted before the edge at which
``axi_bvalid`` rises with the swap's response may use either bank, and one accepted at or after
that edge uses the new bank; within each lane every event issued after the swap uses the new bank.

ECN response control (revision B)
---------------------------------

Revision B adds ``ECN_OFF`` in bit 1 of ``CONTROL``, which turns off the block's response to the
ECN flag of the ACK events.
Revision A reads ``CONTROL`` as 0 and ignores bit 1 of a write.

.. table:: Writes to CONTROL in revision B

   ================  ==================  =================  ======================================
   write data        banks               ``ECN_OFF``        response
   ================  ==================  =================  ======================================
   bit 0 (SWAP) = 0  unchanged           loaded from bit 1  OKAY at once, without waiting for the
                                                            events in flight
   bit 0 (SWAP) = 1  swapped (section    unchanged          OKAY once every event issued under the
                     Registers)                             old bank has committed
   ================  ==================  =================  ======================================

Bits [31:2] of the write data are ignored, and so are the byte strobes: a write with every strobe
at 0 still loads ``ECN_OFF``.
A read of ``CONTROL`` returns ``ECN_OFF`` in bit 1 and 0 in every other bit, with OKAY.
``ECN_OFF`` is 0 after every core reset, and a control reset alone leaves it as it was.

While ``ECN_OFF`` is 1, the block takes bit 121 (ecn) of every ACK event that it accepts as 0,
and processes the event exactly as the same event with that bit at 0.
Its ECN flag then makes no CUBIC congestion event and no cube-root reservation at issue, and bit
12 (ecn) of its update is 0.
The loss flag and every other field act as in revision A.
With ``ECN_OFF`` at 0, revision B behaves at every port as revision A, cycle for cycle.

ACK events, reads and writes meet on ``ECN_OFF``.
In the first three rows of the table, a write is a ``CONTROL`` write with ``SWAP`` at 0 that
changes the bit and is answered OKAY, and the edges are rising edges of ``clk``.

.. table:: Order of requests that meet on ECN_OFF

   ==================================  =========================================================
   requests                            outcome
   ==================================  =========================================================
   an ACK event and a write            the old value for an ACK accepted at or before the edge
                                       at which the last of the write's address and data is
                                       accepted; the new value for an ACK accepted at or after
                                       the edge at which ``axi_bvalid`` rises with the write's
                                       response; either value for an ACK accepted between the
                                       two (the order is free), and once an ACK has used the
                                       new value, every later one does
   a read of ``CONTROL`` and a write   the old or the new value
   in progress together
   a read of ``CONTROL`` accepted      the new value
   after the write's response
   a ``CONTROL`` write whose response  ``ECN_OFF`` may or may not have been loaded; the master
   a control reset drops               reads ``CONTROL`` back or writes it again
   a ``CONTROL`` write cut by a core   answered SLVERR (section Responses), and ``ECN_OFF`` is 0
   reset                               after the reset
   ==================================  =========================================================

Every ACK event accepted after the write's response therefore uses the new value.
The update of an ACK accepted before it carries in bit 12 the flag as the event used it.

State access
------------

A write to ``ACCESS_CMD`` starts an access to connection ``ACCESS_CONN``, and its response is
given when the access has committed.

- READ copies the connection's state and filter words into ``ACCESS_STATE0-3`` and
  ``ACCESS_FILTER0-3``.
- WRITE writes ``ACCESS_STATE0-3`` and ``ACCESS_FILTER0-3`` into the connection's words.
- INIT writes the default state word of the algorithm in bit 8 (with the ``INIT_CWND`` of the
  active bank) and a filter word of 0.

An access enters the connection's lane queue and is ordered with the ACK events of that lane by
its place in the queue: it sees the state left by every event ahead of it and every later event
sees its result.
The order between an access and ACK events accepted while the access is pending (from the edge
at which the last of the ``ACCESS_CMD`` write's address and data is accepted until
``axi_bvalid`` rises with its response) is free.
An access produces no update.

Connection words
----------------

READ and WRITE move a connection's 128-bit state and filter words whole: bit ``n`` of a word is
bit ``n mod 32`` of ``ACCESS_STATE(n / 32)`` or ``ACCESS_FILTER(n / 32)``.
Bit 127 of the state word (``ACCESS_STATE3`` bit 31) selects the algorithm, 0 for CUBIC and 1
for BBR, and the meaning of both words follows it.
The fields and the arithmetic that writes them are in the Gharial-CCE specification, section
State and filter words; the CUBIC words show in the access registers as below.

.. table:: CUBIC words in the access registers

   ================  =======  =========  ==========================================================
   register          bits     field      meaning
   ================  =======  =========  ==========================================================
   ACCESS_STATE0     [31:0]   cwnd       congestion window, bytes
   ACCESS_STATE1     [31:0]   ssthresh   slow-start threshold, bytes
   ACCESS_STATE2     [31:0]   w_max      window before the last congestion event, bytes
   ACCESS_STATE3     [19:0]   last       arrival time of the connection's last event, us
   ACCESS_STATE3     [30:20]  --         reserved: 0 after an event, ignored by it
   ACCESS_STATE3     [31]     algorithm  0
   ACCESS_FILTER0    [31:0]   elapsed    time since the last congestion event, us; saturates at
                                         2^32 - 1
   ACCESS_FILTER1    [21:0]   k          time from the last congestion event to regain w_max,
                                         units of 1,024 us
   ACCESS_FILTER1    [31:22]  --         reserved: 0 after a CUBIC event, ignored by it
   ACCESS_FILTER2-3  [31:0]   --         reserved: 0 after a CUBIC event, ignored by it
   ================  =======  =========  ==========================================================

INIT with bit 8 at 0 writes cwnd = ``INIT_CWND`` of the active bank, ssthresh = 0xFFFF_FFFF and
every other field of both words 0, so a READ then shows elapsed 0 and k 0.
Each CUBIC event writes its own arrival time into ``last``; the next event of the connection
adds the difference of the arrival times, modulo 2^20, to ``elapsed``, and a congestion event sets
``elapsed`` to 0 and a new ``k``.
A WRITE sets these fields like any other, so the next event measures its step from the written
``last`` and adds it to the written ``elapsed``.
A WRITE that changes a connection's algorithm should also write a filter word in the layout of
the new algorithm; a filter word of 0 is the start of either.
