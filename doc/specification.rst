=========================
Gharial-CCE specification
=========================

Gharial-CCE is the QUIC congestion-control engine of a 400 Gb/s transport-offload NIC.
The transport engine sends it one ACK event per acknowledgement, and it answers each with a new
congestion window and pacing rate for the packet scheduler.
Each of 1,024 connections runs either CUBIC or BBR, chosen per connection over the AXI4-Lite
control port.
The engine is built on ASAP7 at 800 MHz and handles one event per core cycle across two update
lanes; a second speed grade of the same RTL runs at 900 MHz (section Speed grades).
Release 1.4 changes both parts after tape-out, in metal and vias alone, into revision B, which
adds a control bit that turns the block's response to ECN marks off (section Revision B: ECN
response control).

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
   cce_digit_rows    radix-4 partial-product rows of an unsigned product
   cce_csa_tree      carry-save tree of word-wide 3:2 adders
   cce_csa           word-wide carry-save adder
   cce_row_sum       sum of several rows as a carry-save tree and one add
   cce_commit        per lane: result select, saturation, commit register, SRAM write, update record
   cce_cbrt          shared iterative integer cube root
   cce_credit        per lane: egress credit counter and credit return register, beside the
                     lane's issue logic
   cce_egress        per-lane output FIFOs, round-robin merge, update port register
   cce_axi           AXI4-Lite slave on ``ctl_clk``
   cce_csr           core-domain registers: constants, gain table, swap, state access, status
   cce_lane          one lane: issue, in-flight tags, SRAMs, slot buffer, arithmetic and commit
   cce_clk_div       control-clock divider (one clock gate beside the clock root)
   cce_rst_sync      reset synchronizers, the core reset's two further stages and the port
                     resets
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
   arrival time     20-bit unsigned   microseconds, wraps at 2^20 us (about 1.05 s)
   elapsed time     32-bit unsigned   CUBIC, microseconds since the last congestion event;
                                      saturates at 2^32 - 1 us (about 71.6 minutes)
   cubic time unit  22-bit unsigned   CUBIC, units of 1,024 us (``tu`` and ``k``)
   window           32-bit unsigned   bytes
   rate             UQ16.8            bytes per microsecond, 24 bits
   CUBIC constants  UQ0.10            ``CUBIC_C``, ``CUBIC_BETA``
   gains            UQ2.8             10 bits, 0 to 3.996
   filter stamp     16-bit unsigned   arrival time bits [19:4], units of 16 us
   ===============  ================  =========================================================

Every product and quotient truncates toward zero, every sum saturates at the range of its
result, and the cube root is the integer floor.
A difference of two arrival times is taken modulo 2^20 (modulo 2^16 for filter stamps), so the
step from one event of a connection to the next is between 0 and 2^20 - 1 us.
The CUBIC elapsed time adds up these steps from the last congestion event in 32 bits, so it does
not wrap with the arrival time; two events of one connection more than 2^20 - 1 us apart advance
it by their gap modulo 2^20 (section Arithmetic, CUBIC).
``sat32(x)`` below means ``min(x, 2^32 - 1)`` and ``sat24(x)`` means ``min(x, 2^24 - 1)``.

The results of this section are defined by the reference model (model/cce_model_pkg.sv), which
the testbench scoreboard calls, and the design must match it bit for bit.

State and filter words
======================

Each connection has one 128-bit state word and one 128-bit filter word.
Bit 127 of the state word selects the algorithm (0 for CUBIC, 1 for BBR).

.. table:: CUBIC state word

   ==========  ===============  ==================================================
   bits        field            meaning
   ==========  ===============  ==================================================
   [31:0]      cwnd             congestion window, bytes
   [63:32]     ssthresh         slow-start threshold, bytes
   [95:64]     w_max            window before the last reduction, bytes
   [115:96]    last             arrival time of the connection's last event, us
   [126:116]   reserved         written as 0
   [127]       algorithm        0
   ==========  ===============  ==================================================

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

The meaning of the filter word depends on the algorithm bit of the state word.
For a BBR connection it holds the three samples of the bandwidth filter.
Sample ``i`` (0 to 2) has its value (UQ16.8) in bits [40i+23:40i] and its stamp in bits
[40i+39:40i+24].
Bits [127:120] are reserved and written as 0 by a BBR event.

A CUBIC connection has no bandwidth filter, and its filter word holds the epoch, the time since
its last congestion event:

.. table:: CUBIC filter word

   ==========  ===============  ================================================================
   bits        field            meaning
   ==========  ===============  ================================================================
   [31:0]      elapsed          time since the last congestion event, us; saturates at
                                2^32 - 1 (about 71.6 minutes)
   [53:32]     k                time from the last congestion event to regain w_max, units of
                                1,024 us
   [127:54]    reserved         written as 0 by a CUBIC event
   ==========  ===============  ================================================================

Each event writes the filter word in the layout of its own algorithm.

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

The window follows the cubic function of "CUBIC for Fast and Long-Distance Networks" (RFC 9438),
section 4.2: W(t) = C (t - K)^3 + W_max with K = cbrt(W_max (1 - beta) / C), where t is the time
since the last congestion event in seconds, windows are in segments, C = ``CUBIC_C`` / 1024
segments per second cubed and beta = ``CUBIC_BETA`` / 1024.
The reset values 410 and 717 give C = 0.4004 and beta = 0.7002, the usual 0.4 and 0.7 within
the 1/1024 of the format.

The block counts windows in bytes, and the segment of the formula is fixed at 1,460 bytes (MSS).
That is the segment in which the reset value of ``INIT_CWND`` is counted (14,600 = 10 x 1,460),
the payload of a 1,500-byte Ethernet frame under 40 bytes of IPv4 and TCP headers, and a fixed
value keeps the scale of the cubic term a constant multiply in the lane; it is not a register.
Time in the cubic term counts in units of 1,024 us.
One unit of ``CUBIC_C`` is then C * MSS * (1.024 ms)^3 = (1/1024) * 1,460 * 1.073741824e-9 =
1.530914e-9 bytes per unit cubed, which the lane takes as 421 / 2^38 = 1.531590e-9, 0.044 %
above it (C itself is quantized to 1/1024, 0.1 % of its usual value).
The scale ``cs = cfg.c * 421`` (19 bits) is made in the lane from ``CUBIC_C`` as the sum of five
shifted copies (421 = 256 + 128 + 32 + 4 + 1), with no register of its own.

Every CUBIC event takes the step since the connection's last event and writes its own arrival
time back:

.. code-block:: none

   step  = (e.arrival - s.last) mod 2^20
   last' = e.arrival
   cs    = cfg.c * 421

An event with ``loss`` or ``ecn`` set is a congestion event and starts a new epoch:

.. code-block:: none

   w_max'    = s.cwnd
   cwnd'     = max(cfg.min_cwnd, floor(s.cwnd * cfg.beta / 1024))
   ssthresh' = cwnd'
   dw        = w_max' - cwnd'    if w_max' > cwnd',  else 0
   k'        = the largest q in 0 .. 2^22 - 1 with  cs * q^3 <= dw * 2^38
   elapsed'  = 0

Any other event advances the epoch and keeps k:

.. code-block:: none

   elapsed'  = min(f.elapsed + step, 2^32 - 1)
   k'        = f.k

and then, while ``s.cwnd < s.ssthresh`` (slow start), ``cwnd' = sat32(s.cwnd + e.bytes)``.
Otherwise (congestion avoidance), with ssthresh and w_max unchanged:

.. code-block:: none

   tu     = floor(elapsed' / 1024)                                  (22 bits)
   d      = min(|tu - k'|, 2^21 - 1)
   term   = floor( floor(cs * d / 2^10) * floor(d * d / 2^10) / 2^18 )    (30 x 32 bits)
   target = sat32(s.w_max + term)        if tu >= k'
            max(0, s.w_max - term)       if tu <  k'
   if target > s.cwnd:
       num  = (target - s.cwnd) * e.bytes               (exact, 64 bits)
       inc  = 2^32 - 1                     if s.cwnd = 0
              sat32(floor(num / s.cwnd))   otherwise
       cwnd' = sat32(s.cwnd + inc)
   else:
       cwnd' = s.cwnd

The filter word written back is ``{74'b0, k', elapsed'}``.
The window floor ``MIN_CWND`` keeps a run of congestion events from driving the window to 0;
the zero-divisor rule above then only applies to a state word written with a window of 0.
``term`` is C * MSS * (t - K)^3 in bytes, with t and K in time units, so the target is W(t) of
the formula in bytes within the bounds below.

The 22 bits of k cover the largest reduction of the format.
With ``CUBIC_C`` at least 1 (cs at least 421) and dw below 2^32, a root q has
q^3 <= dw * 2^38 / cs < 2^70 / 421, so k is at most 1,410,173 units (1,444 s), below 2^21; this
root is that of ``CUBIC_C`` = 1, ``CUBIC_BETA`` = 0, ``MIN_CWND`` = 0 and a window of 2^32 - 1.
A ``CUBIC_C`` of 0 is refused by the control port; the definition still gives 2^22 - 1 for it.

The clamp of d at 2^21 - 1 never changes the target.
After K, a distance above 2^21 - 1 with cs at least 421 gives floor(cs * d / 2^10) >= 862,207
and floor(d^2 / 2^10) >= 4,294,963,200, so term >= 14,126,386,016 > 2^32 and the target
saturates with or without the clamp.
Before K, k - tu <= k < 2^21 for every k that a congestion event writes; the clamp can only act
on a k above 2^21 - 1 written by a state access, and the term is then above 2^32 with or without
it, so the target is 0.

The target differs from W(t) of the formula for three reasons, each bounded:

- The truncations inside ``term`` lose less than (cs * d + d^2) / 2^28 + 1 bytes, since each of
  the two inner floors takes less than 1 off its factor and the last floor less than 1 byte:
  under 2 bytes for d <= 1,000 units (about 1 s) with ``CUBIC_C`` = 410.
- The time unit: tu is up to one unit below t, and k up to one unit below the exact root, so d is
  off by less than one unit, which moves the target by up to 3 * cs * d^2 / 2^38 bytes per
  unit (1.9 bytes at d = 1,000 with ``CUBIC_C`` = 410).
- The scale is 0.044 % above C * MSS, which adds 0.044 % of the term and makes K a third of that
  shorter; dw is a whole number of bytes, less than 1 byte above W_max (1 - beta).

The model check (tests/model_check_tb.sv) compares the model with the formula for five values of
``CUBIC_C``, four of ``CUBIC_BETA``, eight windows from 2 segments to 2^32 - 1 bytes and elapsed
times from 0 to 3 K and up to 2^32 - 1 us, within the sum of these bounds.

For a loss at 100 segments with the reset constants (cwnd 146,000 bytes): cwnd' =
floor(146,000 * 717 / 1024) = 102,228, dw = 43,772 bytes (29.98 segments), and
172,610 * 4,115^3 = 12,027,502,925,233,750 <= 43,772 * 2^38 = 12,031,955,742,752,768 <
172,610 * 4,116^3, so k' = 4,115 units (4.214 s), against K = cbrt(29.98 / 0.4004) = 4.2149 s.
The targets are then 102,246 bytes at t = 0 (the formula gives 102,228.5), 126,579 at 1 s
(126,576.4), 139,656 at 2 s (139,648.4), 146,000 in the unit of k and 149,330 at 6 s
(149,325.4).

Two events of one connection more than 2^20 - 1 us apart advance the elapsed time by their gap
modulo 2^20 us, short by whole multiples of 1,048,576 us, because the step is taken modulo 2^20:
the block cannot see the lost periods, since arrival times are 20 bits.
This follows the direction of "CUBIC for Fast and Long-Distance Networks" (RFC 9438),
section 5.8, under which idle periods are not counted in t.
A connection whose events are never more than 2^20 - 1 us apart has an exact elapsed time for
any length of epoch, up to the saturation at 2^32 - 1 us.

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

Arithmetic in carry-save form
-----------------------------

Synthesis builds a product as rows of partial products, a carry-save tree and one final add,
and a sum of three or more operands as one carry-save tree and one final add.
Written as ``a * b`` or as a chain of ``+`` and ``-``, such an operator elaborates without any
of those inner nodes, and the sign-off equivalence proof of the netlist against the RTL could
not decide the registers behind it: in release 1.1, 1,182 of 51,208 compare points (982
registers of the multipliers, 164 of the cube root and 36 other CUBIC registers) rested on random
simulation, as the note of the sign-off ``rtl`` check reported.
From release 1.2 the RTL writes these operators out in the form that synthesis builds.
Synthesis keeps a form that the text writes out, so the proof finds the same inner nodes on
both sides, and it proves every register of the block.

.. table:: Registers whose next state is written in carry-save form

   =================================  =====================================  ==============================
   register                           next state                             written as
   =================================  =====================================  ==============================
   cce_mul low_product, high_product  a * b_low, a * b_high                  digit rows, tree, one add
   cce_cbrt remainder, root_partial   margins of the three trials, and the   V, the inverted subtrahends
                                      digit from their signs                 and their count, tree, one add
   cce_cbrt square_three              next 3cs*Q^2 for digits 1 to 3         three or four rows, tree, add
   cce_cbrt scale_twenty_seven        16cs + 8cs + 2cs + cs                  four rows, tree, add
   cce_cubic scale_s4                 cs = c * 421, five shifted copies      five rows, tree, add
   =================================  =====================================  ==============================

In each multiplier, every pair of bits of b selects 0, a, 2a or 3a for its row (``cce_digit_rows``),
so the rows need no sign or correction, and 3a is one add shared by both halves.
``cce_csa_tree`` takes the rows three at a time through word-wide carry-save adders (``cce_csa``:
sum x ^ y ^ z, carry the majority shifted up one place) and passes the one or two left over to
the next level, until two rows remain for the final add.
``cce_row_sum`` is such a tree with its final add.
A margin of the cube root is V plus the inverted subtrahends plus their count, modulo 2^58, which
gives the same bits as the chain of subtractions.
The cube root's ``linear_three`` is still a two-operand add; it is proved once the digit that
selects it is.
Radix-4 Booth rows were tried first: their proofs were complete too, but synthesized area grew by
654 um2 (6.0%), against 130 um2 (1.2%) for the rows of 0, a, 2a and 3a.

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

Slot buffer and stage plan
--------------------------

What an event carries from the state register to its commit waits in one place per lane, the
slot buffer: 10 entries, one per event in flight from the end of s3 to the end of s23, since the
lane issues at most every second cycle.
An entry holds the event's connection bits [9:1], its flags, algorithm, access command and bank
(17 bits), and a payload of 183 bits whose meaning the algorithm bit selects:

.. table:: Slot payload (bits)

   ============  ==============================================================================
   view          fields
   ============  ==============================================================================
   CUBIC         [31:0] new elapsed time, [53:32] k read in, [85:54] new w_max, [117:86]
                 window (the slow-start sum already added), [118] congestion, [119] avoidance,
                 [151:120] ssthresh (the floored window of a congestion event), [171:152]
                 arrival time
   BBR           [119:0] the three samples (read in, then the new ones), [139:120] new
                 minimum RTT, [159:140] its stamp, [179:160] cycle stamp, [182:180] cycle index
   READ access   [127:0] the filter word read
   ============  ==============================================================================

Every entry is written whole in s3.
A CUBIC congestion event writes its floored window again into the ssthresh field in s6, and a BBR
event with a rate sample writes its new samples in s14.
Both later writes fall on the other parity from the s3 writes, so each write has the bus to
itself, and their fields do not overlap, so the two can fall in one cycle.
Each stage that reads or writes an entry has a one-hot pointer that moves with the valid bit of
its stage, since events pass every stage in issue order: s3 (write), s6 (ssthresh), s8 (the
CUBIC target reads w_max and the window), s14 (the BBR samples, minimum RTT and cycle index) and
s23 (the commit; the CUBIC window is formed in s22 from the same entry).
The commit builds the new words from the entry and from four registers that the arithmetic loads
late: the CUBIC window (s22) and the root k (s17), and the BBR pacing rate and window (s21).

.. table:: Stage plan of the arithmetic (s3 state register to s23)

   ======  ================================================  ======================================
   stage   CUBIC                                             BBR
   ======  ================================================  ======================================
   s3      step, elapsed time, distance, scale, slot fields  RTT filter, gain cycle, stamp flags,
                                                             slot fields, divide entry
   s3-s4   beta multiply (congestion)                        divide (s3 to s12)
   s4-s5   square and scale multiplies (avoidance)
   s5      floor, cube root start (congestion)
   s6      ssthresh write to the slot (congestion)
   s6-s7   cube multiply
   s8      target window, from the slot
   s9      window difference
   s10-11  difference times bytes
   s12     divide entry (s12 to s21)
   s13                                                       rate registered
   s14                                                       filter update, samples write, gain
   s15-16                                                    pacing and bdp multiplies
   s17     root k registered (congestion)                    pacing saturation
   s17-18                                                    window-gain multiply
   s19                                                       window floor
   s22     new window
   s23     commit select                                     commit select
   ======  ================================================  ======================================

A register loaded at the end of a stage holds its event in the two stages that follow, because
the next event of the lane comes two cycles later at the earliest; so each value that only one
algorithm carries passes one register every two stages, and each such register is read in the
first or second cycle after it is loaded.
These are single-cycle paths in the constraints: no path inside ``clk`` has a multicycle or false
path exception.
The multiplier and divider operands come from registers that load only for events of their own
algorithm (and the constants), so that an event of one algorithm does not toggle the other's
arrays.
The divider takes a new event in any cycle, since CUBIC enters it at s12 and BBR at s3, an odd
offset, and it has a register at every stage.

The constants are read from the event's bank in the stage that uses each of them (s3, the CUBIC
floor in s5, the BBR gains in s14 and s16 and floor in s19), rather than copied at issue: the
control port writes a bank only while no event under it is in flight (section Control port and
constants), which an assertion in ``cce_csr`` checks in every bench run.
Assertions in ``cce_lane`` check that the slot buffer never gets two writes in one cycle and that
the later writes come only in s6 and s14, and those of the arithmetic check the spacing of the
events that the registers rely on; ``make assertion-check`` shows each of them firing on a
deliberately broken copy of the RTL.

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
The issue decision starts from the lane queue beside the ingress, and the FIFOs sit in the
egress at the east edge, about 230 um away.
The credits are therefore counted beside the lane's issue logic (``cce_credit``), and the FIFO's
pop comes back through a register beside the counter, the credit return register.
The issue decision then reads only a local counter, and the one wire across the die runs from the
pop to that register.

The register makes the credit usable one cycle later, and 14 credits still just cover the loop at
full rate.
An event issued in cycle t commits in t + 24, its record enters the FIFO at the end of that cycle
and leaves it in t + 25, the return register holds the pop in t + 26, and the counter has the
credit back from t + 27.
The lane issues in every second cycle, so its issues from t to t + 26, fourteen of them, hold a
credit each, and the issue at t + 28 takes the credit of the event issued at t.
At full rate the records of the two lanes reach the merge in alternate cycles, so none waits in its
FIFO and no credit comes back later than this.
The workload run measures 800 events per us, and the latency run 29 cycles and a repeat gap of
22, as without the register.
No credit is spare: with 13 credits the same run falls to 742 events per us, so any further cycle
in the loop needs another FIFO entry and credit per lane.

The issue decision also needs the shared cube-root unit for an event with ``loss`` or ``ecn``
set: such an event reserves the unit at issue for 12 cycles, and another congestion event of
either lane waits until the reservation ends.
The unit takes cs (19 bits) and dw (32 bits) from the event's s5 and finds the 22-bit root two
bits per cycle in 11 cycles; the lane takes the root in the cycle after the last step (the
event's s17), in which the next root may already start, and holds it for the commit, so
congestion events issue at least 11 + 1 = 12 cycles apart.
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
synchronizers.
The core reset then passes two more registers on ``clk`` before it reaches the core logic, and
the control reset passes one register clocked by ``ctl_clk``.
All flip-flops reset synchronously.

``ctl_clk`` runs through every reset.
The divider phase register is held at the value that opens the divider gate while both
synchronized resets are asserted, and otherwise toggles, so neither reset alone moves the
control-clock phase.
While both resets are held, ``ctl_clk`` therefore runs at the core rate.
This lets every control flip-flop see reset edges even from an unknown power-up state,
since the phase register itself has no other reset; a divider that started from an unknown phase
would leave the control domain unknown in a four-state simulation.
The control logic only loads reset values in that time, so its 2.5 ns paths are never exercised
at the core rate.

The ready and valid registers of the ACK and AXI ports are cleared earlier than the logic behind
them, so that no transfer completes at the edge at which its logic takes the reset.
They are cleared by a port reset, which is taken from the synchronizer's output and spans every
later stage, so it has no gap between its start and the end of the logic's reset.
The table gives the sequence after a pin falls, with edge 1 the first rising edge of ``clk``.

.. table:: Reset sequence

   ======  ==========================================  ==========================================
   edge    core reset                                  control reset
   ======  ==========================================  ==========================================
   1       first synchronizer stage takes the pin      first synchronizer stage takes the pin
   2       second stage, port reset asserted           second stage, port reset asserted
   3       third stage; ``ack_ready`` cleared; AXI     ``ctl_clk`` register takes the reset and
           ready registers cleared at the first        the AXI ready and valid registers are
           control edge from here on (edge 3 or 4)     cleared, at the first control edge from
                                                       here on (edge 3 or 4)
   4       fourth stage                                --
   5       core logic takes the reset                  control logic takes the reset at the next
                                                       control edge (edge 5 or 6)
   ======  ==========================================  ==========================================

When both resets fall together, ``ctl_clk`` runs at the core rate from edge 4, and the control
logic takes the reset at edge 4 or 5.
The AXI ready registers move only at control edges, so for the core reset they fall at edge 3 or
edge 4, depending on the phase of ``ctl_clk``.
The core logic must therefore take the reset no earlier than edge 5, which is why the core reset
passes two registers after the synchronizer.
``ack_ready`` could fall an edge later than it does, but one port reset serves both ports.
The control reset needs no added register: the ``ctl_clk`` register already stands between the
synchronizer and the control logic, and the control ports' registers are cleared at the control
edge at which it takes the reset.
After release the same stages delay the end of each reset, so the core logic takes its last reset
at edge 4 after the pin rises, and the sweep begins after it.
In test mode the pins bypass all of these stages and act at the next edge on the ports and the
logic together.

A pulse that the first stage takes passes through the later stages whole, so the length of the
chain sets no minimum length of its own.
The minimum lengths in the interface specification hold each pin until its logic has taken the
reset, also when the first stage resolves one edge late: ``rst_n`` for 10 core cycles, four more
than the core logic's edge 6, ``ctl_rst_n`` for 8, one more than the control logic's edge 7, and
both together for 18, which from an unknown power-up state also gives the divider phase and every
control register known values before the release.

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
                     ``axi_arready`` stay low until the core reports no access or swap
                     pending; events keep flowing
   ================  =======================================================================

The minimum lengths and what each port shows during a reset are in the interface specification.

Floorplan
=========

The block is a 3:2 rectangle, wide east-west, with the eight SRAMs in one row along the north
edge and the logic in a strip below them.
Events flow from the ACK pins on the west edge to the update pins on the east edge, and the
control port enters from the north over the middle of the row.
The figures in this section are from layout run 9 (release 1.1), whose record is in runs/,
except where a table or sentence names another layout run.

The outline is sized from the synthesized netlist at 53% utilization.
The synthesis of release 1.1 gives 10,829 um2 of standard cells, and counting the chained flops
at the size of their scan twins raises this to 12,042 um2.
With 11,236 um2 of SRAM (eight macros of 16.72 x 84 um) the core needs 43,921 um2, and a 3:2
rectangle of that area is 171.1 um high.
Rounded up to whole rows (0.270 um) and sites (0.054 um), the core is 634 rows of 4,755 sites,
256.77 x 171.18 um, at 53.0%.
A margin of 2.16 um (eight rows) on each side takes the pins, so the die is 261.09 x 175.50 um
(45,821 um2, within the release 1.1 goal of 47,000 um2; releases 1.0 and 1.0.1 had 276.102 x
185.49 um, 51,214 um2).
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
The four channels share the rest of the width, (256.77 - 8 x 16.72 - 26) / 4 = 24.25 um each
(release 1.1; 28.01 um in the larger outline of release 1.0).
The row is held 0.1 um below the core edge, and with its halo of 1.62 um it leaves a logic strip
85.5 um high.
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
Each lane's region also takes its credit counter and credit return register (``cce_credit``),
which the lane's issue decision reads.
The channel between the lanes takes the cells that synthesis built across unit borders, the
reset synchronizers and the clock root.
The regions are removed before timing-driven placement, because the repair and the clock tree
add buffers that belong to no region, and the placer would keep them out of every region.

.. table:: Regions of the first global placement in layout run 9 (um from the south-west corner)

   ==========================  ==============  ==============  ======
   region                      x               y               cells
   ==========================  ==============  ==============  ======
   cce_ingress                 2.2 to 12.2     2.2 to 87.7     1,408
   lane 0 with its cce_credit  12.2 to 120.8   2.2 to 87.7     27,218
   lane 1 with its cce_credit  128.8 to 237.4  2.2 to 87.7     27,180
   cce_egress                  237.3 to 258.9  2.2 to 87.7     3,316
   cce_csr, cce_axi, cce_cbrt  117.5 to 143.5  87.6 to 173.3   6,429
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

Spare cells
-----------

The base layout carries spare cells, so that a logic fix found after tape-out can be made by
changing metal and via masks alone.
A spare group is a short run of cells in one row that can rebuild the commonest small fixes: an
inverted or missing term, a gate added to an enable, a changed comparison bit, a register added
on a path, or a register that loads under its own enable.

.. table:: Cells of a spare group

   ======  ====================  ======================  ===========================================
   kind    cell                  inputs tied to          use
   ======  ====================  ======================  ===========================================
   inv0    INVx1_ASAP7_75t_R     low                     inverting a term; two, because a fix often
   inv1    INVx2_ASAP7_75t_R     low                     needs both polarities of a signal, and the
                                                         x2 drives a longer wire
   nand2   NAND2x1_ASAP7_75t_R   high (both)             an AND or OR term with an inverter
   nor2    NOR2x1_ASAP7_75t_R    low                     an OR or AND term with an inverter
   aoi21   AOI21x1_ASAP7_75t_R   low                     a term added to an enable or a set/clear
   oai21   OAI21x1_ASAP7_75t_R   low                     the same in the other polarity
   xor2    XOR2x2_ASAP7_75t_R    low                     a comparison bit or a conditional inversion
   buf     BUFx2_ASAP7_75t_R     low                     a delay or a repeater for a longer wire
   dff     DFFHQNx1_ASAP7_75t_R  low (CLK and D)         a register added to a path
   icg     ICGx1_ASAP7_75t_R     low (CLK, ENA and SE)   a clock gate for a spare flop that must
                                                         load under its own enable
   tielo   TIELOx1_ASAP7_75t_R   (drives the low net)    the group's constant 0
   tiehi   TIEHIx1_ASAP7_75t_R   (drives the high net)   the group's constant 1
   ======  ====================  ======================  ===========================================

A group has no multiplexer, because the kit's cell library has none (neither its LEF nor its
Liberty holds a MUX cell).
A two-input multiplexer takes four cells of a group: an inverter for the select, the NAND and the
AOI21 (one input on the low tie) for the two terms, and the OAI21 (one input on the low tie) to
join them.
The flop is the plain DFFHQN of the synthesis, not a scan flop, so an ECO can use it without
touching a chain.

All spares are RVT.
The routed design is 92% RVT (68,979 of 75,060 cells in layout run 9), so a spare has the speed
of the logic that a fix most often replaces, and RVT has the lowest leakage of the three flavours.
The flavour of a spare cannot change in a metal-only change, because the flavours differ only in
their implant layers.
Every drive is x1 or x2, the smallest that the flow uses: a fix drives short local wires, and the
XOR is the x2 because the kit's XOR2x2 is narrower than its XOR2x1 (0.594 against 0.648 um).

A group is 5.13 um of cells, 1.385 um2, and 6.32 um long with the two-site gaps that the
placement padding keeps between cells.
One percent of the 12,772 um2 of standard cells of release 1.1 is 127.7 um2, or 92 groups.
The groups stand on a regular grid over the core, 16 columns by 10 rows (16.05 x 17.12 um).
A grid point is used where it falls in the logic strip (all 16 columns of rows 0 to 4, 80
groups) or on a row above the strip: in the AXI gap (columns 7 and 8 of rows 5 to 9, 10 groups)
or in an SRAM pin channel, where the repair places the buffers of the SRAM pins (one column in
each of the four channels, rows 5 to 9, 20 groups).
A grid point that falls on an SRAM is not used.
That is 110 groups, 1,320 cells and 152.4 um2, 1.18% of the standard-cell area of layout run 11.
Each group is centred on its grid point in the nearest row, and is moved along the row to the
nearest place clear of the tap cells, the end caps and the clock root.

A logic cell in the strip or the gap is at most half a pitch from a grid point in each direction.
Less half the group's length and half a row, that is 4.9 um across and 8.4 um up or down, 13.3 um
Manhattan from the cell's centre to the nearest spare cell.
With the groups moved clear of taps, the plan allows 16 um there.
A pin channel is 24.25 um wide and holds one grid column, so a cell on the far side of the
channel can lie a channel's width across from its group: the plan allows 22 um there.
``make spare-report`` measures both on the final layout: 14.85 um in the strip and the gap and
20.57 um in the channels (731 cells) in layout run 11.

The spare names follow one pattern, which the metal-only ECO stage relies on.
An instance is ``spare_<cc>_<rr>_<kind>``, with the grid column ``cc`` and the grid row ``rr`` in two
digits from the south-west corner, and ``kind`` one of the kinds in the table.
The group's tie nets are ``spare_<cc>_<rr>_lo`` and ``spare_<cc>_<rr>_hi``.

Every input is tied and every output is left open.
An input tied low holds every output at a defined level (the inverters, NOR, AOI and OAI high, the
XOR and the buffer low) and keeps the flop's and the clock gate's clock pins still, so the spares
draw no clock power.
The NAND's inputs are tied high, which holds its output low, so that the high tie cell also
drives a load.
The flop holds an unknown value, which reaches nothing.
The 110 groups leak 2.0 uW at SS and 0.2 uW at TT in their tied states (``make power`` on layout
run 11), 0.5% and 0.4% of the standard-cell leakage, and switch nothing.

The spares are made by ``flow/spares.tcl`` at the end of the first global placement, after the
scan chains are stitched, so that the scan swap never sees the spare flops and the stitch never
takes them.
The script finds the core, the rows, the SRAMs, the taps and the clock root in the database.
Every spare is fixed (FIRM) before the timing-driven placement, so that placement, legalisation
and fill go around them.
Every spare except the flop is also dont_touch, so that repair, sizing and the threshold plan
leave it.
The flops are not dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370); with
their clock pins on a tie net they are no sink of the tree, and they have no timing path for
repair or the threshold plan to act on.
The clock-tree stage, which sets every other clock gate to the activity gate's cell, leaves the
spare clock gates as they are.

A spare flop taken by a later ECO must be clocked from a leaf whose gate enable covers every
cycle in which it must load, reset included, or from its group's clock gate connected to the
trunk, because 16,520 of the 16,652 flops sit behind activity gates.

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

``clk`` enters at the centre of the south edge (x 130.5 um in release 1.1).
Before the first global placement the flow fixes a BUFx16f root buffer (``clock_root_buffer``,
driving the net ``clock_root``) in the channel between the lane regions, halfway up the logic
strip (123.6, 44.8 um in layout run 9), and the divider gate beside it (124.8, 44.8 um).
The tree is built from ``clock_root`` with BUFx8, BUFx12f and BUFx16f cells on M4 to M7, with
leaf buffers that drive at most 32 sinks within 40 um, and aims at 60 ps of skew and 60 ps of
slew at SS.
The sign-off limit on clock slew is 60 ps at TT, where slews are about two thirds of those at SS
(layout run 6: 33.7 ps at TT under an aim of 50 ps at SS); the aim of 60 ps lets the builder
drive the trunk with fewer buffers.
The builder balances the branches behind the gates against each other with buffers above the
gates, which toggle at idle: on the release 1.1 netlist an aim of 40 ps of skew gave 126 such
buffers (0.830 mW at idle at SS, layout run 8) and 42 ps of skew, and the aim of 60 ps gives 56
(0.612 mW) and 66 ps, within the limit of 80 ps.
There is one level of clock gating, so no flop is behind two gates, and each of the 267 gates of
the flops sits at the root of the subtree that it drives, with the buffers after it.

Everything above the gates toggles at idle as at full load: the root and trunk buffers and the
gates' clock pins.
Every activity gate is therefore an ICGx5 in LVT, set before the tree is built and held there
(dont_touch).
Left free, the tree builder balances the tree by sizing the gates, and in layout run 6 it chose
the kit's gates with two clock pins (ICGx4DC to ICGx8DC, 5.75 fF at the clock pin) for 119 of the
275 gates and SLVT for 122; ICGx5 is the strongest gate with one clock pin (2.13 fF, as ICGx1),
and SLVT leaks about six times as much as LVT at SS.
In layout run 11 the trunk has 52 buffers (56 in run 9, 63 in run 7, 82 in run 6), and at idle at
SS the trunk buffers take 0.571 mW and the gates 0.084 mW, against 0.612 and 0.084 mW in run 9,
0.637 and 0.087 mW in run 7 and 0.861 and 0.140 mW in run 6 (``make power``).

Clock pins that run at idle, each for a reason:

- the 105 flops of the control domain (``cce_axi``'s 104 and the control reset's ``ctl_clk``
  register) on ``ctl_clk``, behind the divider gate and no activity gate, because the AXI port
  must take a transfer in any cycle;
- on ``clk``, 27 flops behind no gate: the reset synchronizers with the core reset's two further
  stages (6, which must see a reset in any cycle), the divider's phase register, the issue phase
  of each lane and the one-bit valid registers of the sixteen multipliers (which decide whether
  the multipliers' gates open), and the two credit return registers (one a lane, which return a
  credit in the cycle after a pop at the egress);
- the eight SRAM clock pins, which are behind the gates of their lanes.

In layout run 11 these flops take 0.064 mW of the 1.142 mW at idle at SS.
Layout run 4 predates the core reset's two further stages and the credit return registers, and
had 23 flops behind no gate on ``clk``.
An idle block clocks none of its datapath registers, since no clock gate of a lane or of the cube
root opens once the events in flight have left, and the cube root's step gate opens only while a
root is computed, at its start and in the eleven steps after it; the project's own test
``make gate-check`` checks both in every run of the bench.
The tree builder feeds the divider gate through trunk buffers, which take 92.1 ps in layout
run 11 (111.1 ps in run 9, 134.2 ps in run 7, 88.2 ps in run 6, 204.1 ps in run 1, where the gate
stood 70 um from the root).

The SRAM clock pins are taken off the tree while it is built.
Each then joins the tree two levels above the leaf buffer of its nearest flop, through a BUFx8 at
the pin, so its path usually has one buffer fewer than that flop's.
This is meant to bring its edge before the edge of the flops around it, which gives hold margin
on the SRAM inputs (50 ps of hold in the typical-only Liberty) and starts the read data sooner.
The read paths need no such margin, because the read data comes 218 ps after the SRAM's edge, so
they meet hold at FF by about 160 ps.
In layout run 11 the SRAM pins see the clock at 234.0 to 248.9 ps, against 240.7 to 289.6 ps at
the registers.

.. table:: Clock arrival by tree level in layout run 11, SS with derates, late, rising edge (ps)

   ===========================  ===================  ===================  ========
   level                        ``clk`` min, mean,   ``ctl_clk`` min,     target
                                max                  mean, max
   ===========================  ===================  ===================  ========
   pin to root buffer output    66.4                 66.4
   pin to first repeater        31.9                 31.9
   output
   trunk                        88.3, 140.7, 198.3   92.1
   gate                         28.7, 39.3, 52.3     39.3
   leaf buffers                 0.0, 51.5, 99.9      84.3, 87.3, 88.3
   insertion, registers         240.7, 263.3, 289.6  247.7, 250.6, 251.6  350, 420
   insertion, SRAM clock pins   234.0, 241.4, 248.9
   skew                         55.6                 3.9                  80
   ===========================  ===================  ===================  ========

Each row is taken over all sinks, so the rows do not add up.
The tree builder puts a repeater of its own next to the ``clk`` pin, between the pin and the
root buffer, so the run from the pin to the root buffer's output (66.4 ps, the clock report's
``pin_root`` row since release 1.5) is longer than the run to that first repeater's output
(31.9 ps), which earlier releases gave in this table as the run to the root buffer.
The ``clk`` skew includes the SRAM pins, and the flops alone lie within 48.9 ps.
Against layout run 7 (282.8 to 336.7 ps at the registers) the insertion is up to 47 ps shorter,
on the smaller die with fewer sinks (16,555 against 23,707), and 60 ps remain to the target of
350 ps (layout run 9: 247.5 to 291.1 ps, skew 66.1 ps).
The table is made by ``make clock-report`` on the routed layout with its extracted parasitics.

Threshold flavours
==================

The kit's cells come in three flavours of one footprint, RVT, LVT and SLVT, which differ only in
their implant layers.
At SS an SLVT cell of this block leaks on average about 67 nW, an LVT cell 21 nW and an RVT
cell 2 nW (layout run 9, ``make power``).
A cell keeps a low threshold only where its timing needs it:

- synthesis maps to all three flavours, and the timing repair of placement, tree and global
  routes may take any of them;
- after the repair of the tree stage and of the global routes, and on the extracted wires of the
  ECO stage, ``flow/leakage.tcl`` swaps each LVT or SLVT logic cell and flop to the slowest
  flavour of the same cell that keeps at least 40, 30 and 20 ps of setup slack through it
  (``leakage_margin`` in ``flow/settings.tcl``), one cell at a time from the most slack down,
  and puts it back where no slower flavour keeps it; hold repair follows;
- the clock network keeps the flavours that the tree builder balanced it with (LVT buffers),
  and the activity clock gates are LVT (Clocking).

Each stage's log gives the cells swapped by flavour, the leakage at SS before and after, and the
setup and hold slack left, and ``reports/leakage_STAGE.txt`` lists every swap with the slack
before and after.

.. table:: The threshold plan in layout run 9 (leakage at SS as the flow estimates it)

   ===============  ==========  =========================  ==================  ===============
   stage            candidates  swapped                    leakage (uW)        setup left (ps)
   ===============  ==========  =========================  ==================  ===============
   tree (6_cts)     17,901      12,178 (SLVT to RVT        640.9 to 353.9      24.6
                                3,760, LVT to RVT 7,637,
                                SLVT to LVT 781)
   global route     13,110      7,766                      501.9 to 311.2      25.6
   ECO, extracted   5,911       1,237                      311.2 to 291.0      19.6
   ===============  ==========  =========================  ==================  ===============

The timing repair between the stages takes some cells back to faster flavours, which the next
stage sees as candidates again.
In the routed layout of run 9, 68,979 cells are RVT, 4,338 LVT and 1,743 SLVT (2.32%, against at
most 25%), and the standard cells leak 0.344 mW at SS (0.381 mW in layout run 7, 0.878 mW in
run 6).

Scan
====

Scan has 16 chains, shifted at 100 MHz (``clk`` at 10 ns) with ``test_mode`` and ``scan_en``
held high.
After the floorplan and the power grid, every flop is swapped for its scan twin (SDFH for
DFFHQN, same size and threshold) with its scan enable on ``scan_en``.
The reset synchronizers with the core reset's further stages and the divider's phase register
(8 flops) and the 110 spare flops stay out of the chains; in layout runs 9 and 11, 16,644 flops
are chained (23,796 in runs 6 and 7).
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
In layout runs 9 and 11 the chains hold 1,040 or 1,041 flops.
A shift simulation of the routed netlist of layout run 11 (``make scan-shift``) moves a single one
through every chain at 10 ns.
``scan_en`` is buffered as a tree by the electrical repair after placement.
The shift mode has its own SDC, and the sign-off run times it at the slow and fast corners.
In functional mode the scan ports keep a budget of half the core period, so that the layout also
times and repairs the shift paths.

Final repair and metal-only ECO
===============================

Hold is repaired with a margin of 8 ps (``hold_margin`` in ``flow/settings.tcl``) at every stage
that repairs it, the last one included.
From the estimate of global routing to extraction, 99.9% of the hold ends of layout run 4 moved by
less than 7 ps, and a later metal-only change cannot add a hold cell, so the margin must still be
there on the signed-off layout.
The last stage (``flow/eco.tcl``) runs twice on the routed layout.
The functional pass extracts the wires, applies the threshold plan, and repairs setup to its
margin of 0 and hold to 8 ps wherever the worst slack is below them, then routes again only the
nets whose cells changed or moved.
The shift pass does the same for hold alone with the shift constraints, because every earlier
stage times the functional constraints, and in the shift mode the inputs count from the mean
arrival of ``clk`` while the control flops take ``clk`` through the divider's gate.
In layout run 11 the functional pass took hold from +2.6 to +8.2 ps, and the shift pass found
+8.2 ps and had nothing to do; in layout run 10 the shift timing of the AXI inputs read -0.2 ps
before such a pass.
Each pass writes its slacks before and after beside the margins in its report.

A logic fix after tape-out is made on the spare cells by changing metal and vias alone
(``make eco-metal``).
The change is a text file (``flow/eco_change.txt``) that connects named spares and opens or
rewires pins of existing gates; a gate taken out of the logic keeps its place with its output
open and its inputs on the tie nets of a spare group.
The stage reads the signed-off DEF, turns every net that the change does not touch into special
wiring with the same shapes, routes only the touched nets, and splices their wiring into a copy
of the signed-off DEF, so that no cell, fill cell or other wire moves.
It checks the result against the base section by section, then writes the database, netlist,
SPEF, LEF and GDS of the changed layout into a folder of its own.
The configuration ``signoff/gharial_cce_eco.toml`` signs the changed layout off with the same
limits and entries as the base and holds it to the base with ``[frozen]`` (base layers, pins, pin
order and outline), and ``make eco-nets`` compares the run's rerouted nets with the change and
fails on a clock net among them.
The committed change rebuilds the cone on the D input of ``u_lane1.u_bbr.gain_s15[9]`` (a NAND and
the two inverters that repeat its wire to the register) on the nearest spares of its kinds, with
the function unchanged, so that the bench and both equivalence checks judge it as they judge the
base; the release notes give its run.

Budgets
=======

.. table:: Budgets and results (layout run 11 and its sign-off run, and the testbench for cycles and rate)

   =========================  ============================  ==================================
   item                       target                        result
   =========================  ============================  ==================================
   placed standard cells      at most 100,000; estimate     78,024, 1,320 of them spares
                              50,000                        (synthesis 68,592)
   standard-cell area,        at most 13,400 um2, spares    13,043 um2, 152.4 um2 of spares
   placed                     included                      (release 1.1: 12,772 um2)
   die area                   at most 47,000 um2            45,821 um2 (261.09 x 175.50 um,
                                                            the outline of release 1.1)
   standard-cell area,        outline at 53% within a       10,959 um2 synthesized; 53.60% of
   synthesized                point                         the core at the first placement
   spare cells                about 1% of the standard-     110 groups, 1.18%; 14.85 um (16)
                              cell area, a group within     and 20.57 um (22) in the pin
                              the plan's distance           channels
   setup slack at SS          at least 0 with 40 ps         +24.5 ps (sign-off), +18.9 ps (flow)
                              uncertainty (75 on ctl_clk)
   hold slack                 at least 0 with 10 ps; the    +7.0 ps at FF (sign-off), +8.15 ps
                              flow repairs to 8 ps          (flow), both modes
   SLVT cells                 at most 25%                   2.79%
   gated flops                at least 90%                  99.21% (98.56% with the spares
                                                            counted as ungated)
   clock insertion            350 ps (clk), 420 ps          289.6 ps, 251.6 ps
                              (ctl_clk)
   clock skew                 at most 80 ps                 55.6 ps with the SRAM clock pins,
                                                            48.9 ps at the flops; 3.9 ps
   event rate                 800 per us                    800.0 per us (workload run)
   latency                    at most 30 cycles             29 (latency run)
   same-connection gap        at most 26 cycles             22 (latency run)
   full-load power, TT        at most 12.9 mW               12.345 mW (release 1.1: 12.445 mW)
   idle power                 at most 15% of full load      SS: 11.2% (1.142 of 10.185 mW);
                                                            TT: 8.1% (0.996 of 12.345 mW)
   quarter-load power         at most 40% of full load      SS: 38.4% (3.906 mW);
                                                            TT: 36.2% (4.471 mW)
   static IR drop             at most 3% per rail           0.70% (4.9 mV, sign-off)
   compare points against     none undecided                16,652 of 16,652 registers proved
   the RTL
   =========================  ============================  ==================================

The flow's slacks are from its own extraction in functional mode; the sign-off figures are from
``signoff run signoff/gharial_cce.toml -j 4 --record`` on the layout of commit 642e2e8, which
also judges the cell-area and die goals.
The power figures are for the standard cells at SS 0.63 V 100 C, the corner of the targets, and
at TT, from the bench's activity on the routed netlist with its parasitics (``make measure``).
Release 1.0 (layout run 6) met both power ratios at TT (0.102 and 0.373) but missed them at SS
(0.158 and 0.412); the threshold plan and the clock gates of layout run 7 closed them, and
releases 1.1 and 1.2 hold them with fewer cells (see the release notes).
The clock figures are arrivals at SS from the project's clock report.
After routing the block holds 849 hold buffers (770 in layout run 9, 1,983 in layout run 7; see
the record of layout run 11).
Figures that rest on the SRAM model are estimates, because its views are abstract and typical
only.

.. table:: Synthesis by unit for layout run 11, release 1.2 (area in um2, standard cells only)

   ==================================  ======  ======  =======
   unit                                cells   flops   area
   ==================================  ======  ======  =======
   cce_ingress                         1,406   1,084   346.6
   lane 0 (cce_lane), in all           27,800  6,183   4,385.7
   lane 0 cce_cubic                    9,191   1,020   1,317.0
   lane 0 cce_bbr                      4,119   694     601.1
   lane 0 cce_div                      6,117   1,332   933.7
   lane 0 slot buffer (10 entries)     2,030   2,000   592.0
   lane 0 cce_commit                   1,622   313     254.7
   lane 0 cce_issue and cce_inflight   635     248     116.1
   lane 0 s3 registers and the rest    4,086   576     571.1
   lane 1 (cce_lane), in all           27,787  6,183   4,392.9
   cce_cbrt                            3,432   283     470.3
   cce_csr                             2,728   730     421.9
   cce_axi                             291     104     47.2
   cce_egress                          3,316   2,067   767.8
   cce_credit (two)                    38      10      6.4
   cce_clk_div and cce_rst_sync        16      8       3.0
   top-level logic                     1,778   0       117.4
   total                               68,592  16,652  10,959.2
   ==================================  ======  ======  =======

Against release 1.1 (67,357 cells, 10,828.9 um2, the same 16,652 flops), the multipliers, the
cube root and the CUBIC scale are written in carry-save form (section Arithmetic in carry-save
form): ``cce_cubic`` grows by 37 um2 in each lane, ``cce_bbr`` by 11 and ``cce_cbrt`` by 25, and
synthesis moves about 10 um2 out of each divider. The table of release 1.1 is in this document as
released with 1.1 (commit ae0fcef).

The planned size of the block is this synthesis: about 68,600 cells and 16,700 flops, which the
tree, the scan flops' larger cells, the hold buffers, the repair and the spares take to about
78,000 placed cells.
Against releases 1.0 and 1.0.1 (78,207 cells, 23,804 flops, 13,060.8 um2) a lane has 6,183
flops instead of 9,759: its slot buffer of 11 entries of 145 bits, the CUBIC slot file of 10
entries of 150 bits and the BBR carried banks (9 banks of the times and samples, 8 of the
window floor and up to 7 of the gains) are one slot buffer of 10 entries of 200 bits, whose
payload serves either algorithm, and the constants are read from the event's bank where they are
used (section Slot buffer and stage plan).
``cce_cubic`` has 1,020 flops (2,668), ``cce_bbr`` 694 (2,877), and the slot buffer 2,000 (1,595
in the old slot buffer alone); ``cce_div`` keeps its 1,332, because its stages take a new event
in any cycle.
The s3 registers and the rest (576 flops) hold the state, filter and event registers of s3, the
valid chain, the slot pointers and the read state of an access, and most of their cells are the
slot buffer's read multiplexers.
The synthesis table by unit of releases 1.0 and 1.0.1 is in this document as released with
1.0.1 (commit 7b18a13).

``NUM_LANES`` is 2.
A lane issues at most one event every two cycles, that is 400 million events per second at
800 MHz, so 800 million events per second need both lanes.
With two lanes the count is above the first estimate of 50,000 placed cells: each lane's
arithmetic has operands that it carries through about twenty stages (s3 to s23), and both
algorithms have a datapath of their own in each lane, since the algorithm is only known once
the state word has been read.
The divider holds a carry-save remainder, the divisor and the partial quotients in each of its
eight digit stages, and the multipliers register their partial products.
The placed count of 78,024 cells (layout run 11, 1,320 of them spares) stays within the ceiling of 100,000.

Speed grades
============

The block is built in two speed grades of one RTL, with the same function, ports, pin order,
outline, floorplan, clocking structure, modes, scan chains and spare cells: the 800 MHz part,
which the sections above describe, and a 900 MHz grade (release 1.3).
The grade runs ``clk`` at 1.111 ns and ``ctl_clk``, made by the same divider, at 2.222 ns; it
keeps the statement's targets with only the two periods changed, the neighbours' port delays in
absolute time, and one event per core cycle, so 900 events per us.
The latency and the gap between two events of a connection are counted in cycles and are the
same: the pipeline is not changed, so issue to commit stays 24 cycles, CUBIC enters the divider
at s12 and BBR at s3, and the slot-buffer parities stay.

Each grade has its own design file, which holds its clock period (``design.json``,
``design_900.json``), its own functional constraints (``constraints/gharial_cce_func.sdc``,
``constraints/gharial_cce_900_func.sdc``; the shift constraints are shared), its own settings
over ``flow/settings.tcl`` (``flow/settings_900.tcl``, which changes nothing at present), build
folder and views.
The grade's synthesis runs at the high effort, so that its cells keep the 800 MHz part's area
(10,971 um2 against 10,959) and the first placement stays within a point of the outline's 53%
(53.63%); the threshold plan, with the same margins, keeps LVT and SLVT only where the shorter
period needs them.

.. table:: Budgets and results of the 900 MHz grade (layout run 1 of the grade and its sign-off run)

   =========================  ============================  ==================================
   item                       target                        result
   =========================  ============================  ==================================
   setup slack at SS          at least 0 at 1.111 ns with   +18.2 ps (sign-off), +19.5 ps (flow)
                              40 ps (75 ps on ctl_clk)
   hold slack                 at least 0 with 10 ps; the    +7.2 ps at FF (sign-off), +8.15 ps
                              flow repairs to 8 ps          (flow), both modes
   event rate                 at least 900 per us           900.1 per us (sign-off bench)
   placed cell area           at most 14,000 um2            13,071 um2
   die area                   the outline of the 800 MHz    45,821 um2, the same LEF abstract
                              part, at most 47,000 um2
   full-load power, TT        at most 14.6 mW               14.20 mW (15.8 pJ an event)
   idle and quarter power     at most 15% and 40% of full   SS: 12.4%, 39.1%; TT: 9.2%, 36.9%
   leakage at SS, full load   about 0.75 mW, from the       0.499 mW
                              quarter ratio
   SLVT cells                 at most 25%                   4.22%
   clock insertion, skew      350 ps (420 on ctl_clk),      302.0 ps, 269.9 ps; 53.4 ps
                              80 ps
   compare points against     none undecided                16,652 of 16,652 registers proved
   the RTL
   =========================  ============================  ==================================

The record of the grade's layout is ``runs/layout-900-1.rst``, and the integration notes,
section The 900 MHz grade, give its clocks, port budgets, scan budget, power and views.

Revision B: ECN response control
================================

Release 1.4 changes the function of both released parts (layout run 11 of the 800 MHz part and
layout run 1 of the grade) by a metal-only change on their routed layouts, and hands them off as
revision B.
Releases 1.0 to 1.3 are revision A.

Change request
--------------

Some data-centre networks mark CE at a shallow queue threshold, as the switches of "Data Center
TCP (DCTCP)" (RFC 8257), section 3.1, do, so the marks come while the queue is still short, long
before a packet is lost.
Revision A takes every ACK with the ECN flag as a congestion event, and CUBIC then reduces its
window by beta on every marked ACK ("CUBIC for Fast and Long-Distance Networks", RFC 9438, section
4.6).
Under such marking the window of a CUBIC connection stays far below the capacity of its path.
The operator must be able to turn the block's response to ECN off by a register write, without
new masks.
The response to loss stays as it is.

Function
--------

``CONTROL`` (0x008) gains bit 1, ``ECN_OFF``, beside ``SWAP`` in bit 0.

- ``ECN_OFF`` is 0 after reset and is cleared by the core reset only.
  The control reset leaves it, as it leaves every core-domain register, since it clears only
  the AXI channel registers.
- A write to ``CONTROL`` with ``SWAP`` at 0 loads ``ECN_OFF`` from bit 1 and is answered at once,
  like the write of a constant.
  A write with ``SWAP`` at 1 swaps the banks and leaves ``ECN_OFF`` as it is, so a bank swap
  never changes it.
  Byte strobes are ignored, as for the rest of ``CONTROL``.
- A read of ``CONTROL`` returns ``ECN_OFF`` in bit 1 and 0 in every other bit.
  Revision A reads ``CONTROL`` as 0 and ignores bit 1.

While ``ECN_OFF`` is 1, the block takes the ECN flag of every ACK event (``ack_data[121]``) as 0
from the ACK port on.
The flag then makes no CUBIC congestion event and no cube-root reservation at issue, and the
update record carries 0 in its ECN bit.
The outputs for any sequence of events are those of the reference model for the same events
with the ECN flag cleared, so the model is used as it is.
With ``ECN_OFF`` at 0 the function is that of release 1.3, bit for bit.

An ACK accepted after the response to the write that changes ``ECN_OFF`` uses the new value, and
one accepted while the write is in progress uses either value.
A ``CONTROL`` write whose response a control reset drops may or may not have loaded the bit.
The interface specification, section ECN response control (revision B), gives these rules at the
ports.

Netlist points
--------------

Each part of the change goes where its path has slack.
The threshold plan leaves many paths near its last margin of 20 ps (section Threshold flavours),
and the grade ends at +18.2 ps of setup at sign-off.
Two RVT spare gates and the detour to a fixed spare site up to 16 um away add more than that at
SS, and the lost time cannot be bought back with a faster flavour.
The flavours differ only in their implant layers, and the sign-off configuration of each
revision-B layout holds the base layers of the released layout unchanged (``[frozen]``), so a
cell can change neither its flavour nor its size.

.. table:: Netlist points of revision B

   =========  ==========================================  ==========================================
   point      function                                    reason for the place
   =========  ==========================================  ==========================================
   mask       ECN flag = ``ack_data[121]`` AND NOT        the ACK inputs kept at least +200.0 ps at
              ``ECN_OFF``, ahead of the ACK port          1.111 ns (record of the grade's trial,
              register in ``cce_ingress``                 table Port paths of ``6_cts``); behind
                                                          the register the flag fans out to the
                                                          eight queue entries on paths near the
                                                          plan's margin
   read-back  bit 1 of the AXI read data OR               the core answers a ``CONTROL`` read with
              ``ECN_OFF`` when the held read address      0, and the capture's inputs are registers
              is ``CONTROL``, at the capture of           held through the read; the core-domain
              ``axi_rdata`` in ``cce_axi``                read multiplexer ahead of ``read_data``
                                                          has paths at the plan's margin
   register   ``ECN_OFF`` on a spare flop (DFFHQN),       the gate's enable holds the core reset
              clocked from a leaf of the control gate     and every AXI request, so the leaf clocks
              ``u_csr.u_control_gate``; next state 0      the flop in every cycle in which it must
              in a core reset cycle, bit 1 of the         load; the flop has no reset or enable
              write data at the start of a ``CONTROL``    pin, so both are in its next state
              write with ``SWAP`` at 0, else its own
              value
   =========  ==========================================  ==========================================

The spare groups hold no multiplexer (section Spare cells), so the next state is built from the
gates of the nearest groups: the load condition (a write start to ``CONTROL`` with ``SWAP`` at 0)
from one or two NAND2 and a NOR2, the multiplexer of write data bit 1 and the flop's own value
from a NAND2 and an OAI21, and the reset term from an inverter and a NOR2.
The spares that each part uses are listed in its change file (``eco/ecn_800.change`` and
``eco/ecn_900.change``), which is made from that part's routed netlist, since the synthesized
gates and nets of the two parts differ.
Repeaters on the new wires come from spares too.
The new paths are timed as any others, with no multicycle or false path inside ``clk``.
The read-back adds a path from ``ECN_OFF`` on ``clk`` to ``axi_rdata[1]`` on ``ctl_clk``, a
one-core-cycle path like every crossing between the two clocks (section Clocking).

The patched RTL (``eco/rtl.patch``) writes revision B at the same points and in the same
structure: the mask before the port register, the read-back at the same capture, and the register
on the control gate's clock with its reset in the next state.
Both equivalence checks of a revision-B layout can therefore match every point of the change.
The RTL and bench of revision A stay in ``rtl/`` and ``tb/``, so that ``make`` rebuilds both
released layouts byte for byte, and ``make ecn-src`` applies the patches in ``eco/`` to copies in
``build/ecn/``.
The sign-off configurations of revision B, ``signoff/gharial_cce_ecn.toml`` and
``signoff/gharial_cce_900_ecn.toml``, take each part's locked limits, goals, modes and port
budgets, name the patched RTL and bench in their own design files, take the patched RTL
synthesized at the part's period as the reference of the equivalence check, and hold the result
to the released DEF with ``[frozen]`` (base layers, pins, pin order and outline).

Clock and reset of ``ECN_OFF``
------------------------------

``ECN_OFF`` is a core-domain register on ``clk``, behind the control gate of ``cce_csr``, the
same gate as ``core_ready``, ``active_bank``, ``swap_pending`` and the access and write-response
state.
The gate opens in every cycle of the core reset and while any AXI write or read request is open,
and a ``CONTROL`` write can start only in such a cycle.
In the cycles in which the gate opens for other requests, the hold term of the next state keeps
the value.
The reset is synchronous, from the core reset after its synchronizer and two further stages
(section Resets), like that of every other register of the block, and the control reset does not
reach it.
After the core reset is released, ``ECN_OFF`` is 0 before the sweep ends and the ports take
their first transfer.

A spare clock gate on a trunk net of ``clk`` would also clock the flop, but its branch is not
balanced by the tree builder, so it is the fallback only, with its insertion and skew measured.

The flop's clock pin joins a leaf net of the control gate.
The change file declares that net with its reason, because the ECO route and ``make eco-nets``
accept a changed clock net only when it is declared.
Routing the leaf again moves the clock arrival of every register on it, and a metal-only change
cannot add a hold cell while the worst hold slack of the released layouts is +7.0 ps (800 MHz)
and +7.2 ps (900 MHz).
The ECO record of each part therefore gives setup at SS and hold at FF in both modes, before and
after the change, for every sink of that leaf and every endpoint that the change touches.
The new path from the AXI write data (``write_data``, launched on ``ctl_clk``) through the spare
gates into the flop is short and is checked for hold at FF first.

Tests of revision B
-------------------

The bench of revision B is the locked bench with one more run, ``+test=ecn_off``, added by a
patch in ``eco/`` to a copy, and it calls the reference model as it is.
The run sets ``ECN_OFF`` and reads it back, sends ECN-marked CUBIC and BBR events and checks them
against the model on the same events with the flag cleared, clears the bit and checks that the
response returns, and checks that a core reset clears the bit, that a control reset alone keeps
it and that a ``SWAP`` write leaves it.
It also sends events that are in flight across the write's response.
The design files of revision B list the run with the locked runs, so that the sign-off command
runs it on the patched RTL and, in its gate simulation, on both revision-B netlists, and counts
it for coverage and mutants at a release.
The mutants of the new logic (the mask stuck off, the bit stuck at 0, the read-back lost) must be
caught by it.
The locked runs on the same RTL and netlists check that with ``ECN_OFF`` at 0 nothing else has
changed.

What scan does not test
-----------------------

The spare flops are in no scan chain (section Spare cells), and the one that holds ``ECN_OFF``
stays out of them, since it is a plain DFFHQN without a scan input.
Scan can neither load nor unload ``ECN_OFF``, so neither the flop nor the faults of the new gates
whose effect reaches only its D pin are covered by scan.
The mask and the read-back terms that it drives are covered only in patterns in which the test
program knows its value.
The bench runs above cover the function of these gates.

Figures of revision B
---------------------

The figures are measured on each part's revision-B layout against its release 1.3 layout: the
sign-off runs of ``gharial_cce-ecn`` and ``gharial_cce_900-ecn``, the endpoint tables of
``make ecn-endpoints`` and the measurements of ``make ecn-measure`` (run records
``runs/ecn-800.rst`` and ``runs/ecn-900.rst``; release notes, section Release 1.4).

.. list-table:: Targets and results of revision B, for each part
   :header-rows: 1
   :widths: 24 28 24 24

   * - figure
     - target
     - 800 MHz part
     - 900 MHz grade
   * - spares used
     - as listed in the part's change file
     - 15 in 6 groups
     - 16 in 7 groups
   * - cells added, removed, resized or moved
     - 0; base layers, pins, pin order and outline kept
     - 0 in the layout: every cell of the base at its place; ``frozen`` passes (the command
       counts the 5 tie cells left open as removed)
     - 0 in the layout: every cell of the base at its place; ``frozen`` passes (the command
       counts the 6 tie cells left open as removed)
   * - nets routed again
     - exactly the change file's nets, and as clock nets only those that it declares
     - 30 (15 new) and 6 removed; clock net ``u_csr._0042_``, declared
     - 33 (16 new) and 7 removed; clock net ``u_csr._0042_``, declared
   * - setup at SS, touched endpoints and leaf sinks, before and after
     - at least 0 in both modes
     - worst +93.7 ps before, +95.0 ps after
     - worst +153.7 ps before, +151.7 ps after
   * - hold at FF, touched endpoints and leaf sinks, before and after
     - at least 0 in both modes
     - worst +20.6 ps before, +23.2 ps after
     - worst +18.3 ps before, +19.1 ps after
   * - ``clk`` insertion and skew, with ``ECN_OFF`` among the sinks
     - at most 350 ps and 80 ps
     - 234.0 to 289.6 ps, 55.6 ps (16,556 sinks)
     - 248.6 to 302.0 ps, 53.4 ps (16,556 sinks)
   * - undecided compare points
     - none
     - none
     - none
   * - power at TT and SS
     - the part's release 1.3 targets
     - 12.345 mW at TT; ratios 0.112 and 0.384 at SS, 0.081 and 0.362 at TT
     - 14.204 mW at TT; ratios 0.124 and 0.391 at SS, 0.092 and 0.369 at TT
   * - sign-off
     - SIGNOFF PASS of the part's revision-B configuration
     - SIGNOFF PASS, setup +24.5 ps, hold +7.0 ps
     - SIGNOFF PASS, setup +20.9 ps, hold +7.2 ps

Floorplan of the tall derivative
================================

Release 1.5 lays the 800 MHz part out again for a second NIC, whose floorplan gives the engine a
slot between its transport engine (south) and its packet scheduler (north), with the control bus
on the west and clock, reset and test signals arriving from the east.
The derivative, level ``gharial_cce_tall``, has the function of revision B: it is synthesized from
the revision-B RTL (``make tall-src``, a copy of rtl/ and tb/ with ``eco/rtl.patch`` and
``eco/tb.patch`` named explicitly, in ``build/tall_src`` with its own stamps) and verified with the
revision-B bench.
Its ``ECN_OFF`` register is an ordinary flop behind ``u_csr.u_control_gate``, swapped to its scan
twin and stitched into chain 4, so it is scan-testable.
It keeps every port, both clocks, both modes and every target of the 800 MHz part, with the die
at most 47,000 um2; its settings over ``flow/settings.tcl`` are ``flow/settings_tall.tcl``, its
floorplan, pin order and first placement ``flow/floorplan_tall.tcl``, ``flow/pin_order_tall.txt``
and ``flow/global_place_tall.tcl``, and its sign-off configuration
``signoff/gharial_cce_tall.toml``.
The figures in this section are from layout run 4 of the derivative (``runs/layout-tall.rst``),
except where a sentence names the trial (``runs/trial-tall.rst``).

Outline
-------

The derivative's own synthesis (revision B at 1.25 ns) gives 12,150 um2 of cells with the chained
flops at the size of their scan twins; with the 11,236 um2 of SRAMs a 2:3 rectangle at 53.0% is
953 rows of 3,177 sites, 171.558 x 257.310 um, frozen as ``core_size``.
With the margin of 2.16 um the die is 175.878 x 261.630 um, 46,015 um2.
At the first global placement the cells, with the 111 spare groups, fill 53.32% of the core
(``make check-floorplan-tall``: 12,303 um2 of cells).
Its half-perimeter, 437.5 um, is the 800 MHz part's, so its longest wire is no longer.

SRAM blocks
-----------

One row of eight SRAMs no longer fits: 8 x 16.72 + 4 x 14 = 189.8 um against 171.6 um of core.
Each lane's four SRAMs therefore form a block in its north corner, lane 0 in the north-west and
lane 1 mirrored in the north-east.
Bank 0 stands along the north edge and bank 1 below it; in each bank the state SRAM stands at the
outer edge and the filter SRAM faces it across a pin channel of 14.0 um, the narrowest that the
specification's track count allows (section SRAM row), which leaves the corridor between the
blocks widest.
The macros are in S and FS orientation only, so every clock pin is at the south end: bank 1's
channel opens south onto the logic strip, and bank 0's onto the bank channel of 15.0 um between
the banks, which leads to the corridor (about 720 tracks on M2, M4 and M6 for bank 0's 524 nets,
with a quarter held back).

.. table:: Blocks, channels and logic of the derivative (um)

   ==========================  =====================================================
   item                        size
   ==========================  =====================================================
   SRAM block                  47.44 wide (two SRAMs and a pin channel), 183.1 tall
   pin channel                 14.00 (11.84 of rows between the halos)
   bank channel                15.02 (11.76 of rows)
   corridor                    76.68 between the blocks (74.52 between the halos)
   logic strip                 72.59 high, along the south edge under both blocks
   rows of strip and corridor  26,220 um2 (12,029 um2 of cells in units: 45.9%)
   ==========================  =====================================================

Global placement keeps out of the pin and bank channels (soft blockages), as in the row.

Units and pins
--------------

The units are arranged along the data flow from south to north.
The first global placement is bounded by regions that share the strip and the corridor in
proportion to the units' cell area:

.. table:: Regions of the first global placement in layout run 4 (um from the south-west corner; density of the cells in each region at the first placement and after the repair of ``5_place``, ``scripts/region_density.tcl``)

   ========================================  ==========================================  ======  ========
   region                                    boxes                                       first   repaired
   ========================================  ==========================================  ======  ========
   ``cce_ingress``                           66.2 to 109.7, 2.2 to 23.5                  0.472   0.505
   ``cce_csr``, ``cce_axi``, ``cce_cbrt``    66.2 to 109.7, 23.5 to 74.8                 0.471   0.499
   lane 0 with its ``cce_credit``            2.2 to 66.2, 2.2 to 74.8; 50.7 to 83.9,     0.491   0.489
                                             74.8 to 232.6
   lane 1 with its ``cce_credit``            109.7 to 173.7, 2.2 to 74.8; 91.9 to        0.490   0.487
                                             125.2, 74.8 to 232.6
   ``cce_egress``                            50.7 to 125.2, 232.6 to 259.5               0.463   0.487
   ========================================  ==========================================  ======  ========

Every region stays below the placement density of 0.60.
The ingress sits above the ACK pins in the middle of the south edge; the control registers, the
AXI slave and the cube root above it, in the middle of the strip where both lanes reach them;
each lane in its half of the strip and of the corridor, with bank 1's channel opening onto its
strip half and bank 0's bank channel onto its corridor half; and the egress at the top of the
corridor under the update pins.
The channel of 8 um between the lanes' corridor halves takes the cells of no unit and the clock
root.

.. table:: Pin groups of the derivative (the derivative's integration notes publish the order)

   ======  ====================================  ====  =====  ==========  ==========================
   edge    ports                                 pins  layer  pitch (um)  place
   ======  ====================================  ====  =====  ==========  ==========================
   south   ACK link                              130   M5     0.192       around the edge's middle
   north   update link                           98    M5     0.192       around the edge's middle
   west    AXI4-Lite and ``axi_phase``           113   M4     0.384       around the strip's middle
   east    ``scan_in``, ``scan_out``             32    M6     0.384       a pair at each chain's
                                                                          height
   east    ``rst_n``, ``ctl_rst_n``, ``clk``,    5     M6     0.384       around y 105 um
           ``test_mode``, ``scan_en``
   ======  ====================================  ====  =====  ==========  ==========================

The east pins are on M6, which may cross the SRAMs (their obstruction stops at M4), so the clock
group can enter at mid-height across lane 1's bank-1 SRAMs.

Clock and scan enable
---------------------

Insertion is set by the longest run from the pin to a register.
From a pin on the east edge's strip segment the farthest registers (the north-west top of the
corridor) lie 300 to 345 um away, about 365 to 415 ps at layout run 11's rate; from y 105 um the
farthest lies about 280 um away.
``clk``, ``scan_en`` and ``test_mode`` therefore enter near y 105 um, and the clock runs on M6
across lane 1's SRAMs to the root.
The tree builder puts its first repeater at the nearest row, in lane 1's bank-1 pin channel
(154.6, 102.1 um), and the root buffer stands in the channel between the lanes' corridor halves
at the pin's height (87.8, 104.8 um), with the divider gate east of it.
In the trial the root stood at the corridor's east edge, 42 um east of the registers' centroid,
where the tree's first buffer went, so every path crossed back; with the root at the centroid the
run from the pin to the root is longer (89.5 ps against 73.8), and the longest path shorter.
The run from the pin to the root buffer's output was budgeted at 75 ps before the trial as its
own row; it is 89.5 ps in layout run 4 with the root moved, and the insertion stays within
350 ps, so the wider routing rule that the plan held in reserve for it is not used.

.. table:: Clock arrival by level in layout run 4, SS with derates, late, rising edge (ps; ``make clock-report-tall``)

   ============================  ===================  ===================  ========
   level                         ``clk`` min, mean,   ``ctl_clk`` min,     target
                                 max                  mean, max
   ============================  ===================  ===================  ========
   pin to root buffer output     89.5                 89.5
   pin to first repeater output  45.3                 45.3
   trunk                         94.4, 155.2, 212.4   125.2
   gate                          26.5, 38.0, 52.1     39.6
   leaf buffers                  0.1, 60.4, 125.8     74.8, 81.3, 82.4
   insertion, registers          272.1, 298.8, 325.0  284.8, 291.3, 292.5  350, 420
   insertion, SRAM clock pins    273.1, 278.4, 284.0
   skew                          52.9                 7.7                  80
   ============================  ===================  ===================  ========

The clock report of layout run 11 now gives the same pin-to-root row for the 800 MHz part: 66.4
ps from the south pin to the root buffer's output, of which 31.9 ps to the first repeater (the
Clocking table's first row).

``scan_en`` is a port tree to 16,645 scan enables and 267 clock-gate test enables, held in the
functional mode to the scan ports' budget of half the period, as on the 800 MHz part; from the
mid-height pin its tree meets it with 19.9 ps to spare at the farthest gate test enable and 25.3
ps at the farthest scan flop (layout run 4, extracted, SS; 35.0 ps in the trial after the tree).

The chains are stitched after the first placement in horizontal strips of equal flop count from
south to north; each runs west through the south half of its strip and back east through the north
half, so that both of its ends face its pins on the east edge.
The pins of chain ``i`` stand where the rows' length, counted from the south, reaches
(i + 1/2) / 16 of the total, since the flops spread as the rows do.

Spare cells
-----------

The 1.2 plan on the derivative's rows: a grid of 11 columns and 13 rows (15.60 x 19.79 um), a
group where a point falls on a row, 111 groups (44 in the strip, 55 in the corridor, 12 in the
channels), 153.7 um2, 1.18% of the logic area.
One row of points lies 9.5 um below the strip's top, so that the strip's top edge under the SRAM
blocks keeps its groups near; ``make spare-report-tall`` reads at most 15.28 um from a logic cell
of the strip or the corridor to its nearest group (plan 16 um) and 12.72 um in the channels (plan
22 um).
The 10 x 15 grid of layout run 3 had the 800 MHz part's count (110) but no points near the
strip's top, where 16 cells lay up to 17.12 um away.

Power
-----

Full load at TT reads 12.855 mW in layout run 4, 0.045 mW within 12.9 mW, against 12.345 mW on the
800 MHz part.
The difference lies in the clock tree (about 0.28 mW: about 900 leaf buffers against 693) and in
longer logic and flop wires (about 0.2 mW): each lane joins two banks whose channels open about
100 um apart, so the registers behind one gate spread along the corridor (a slot-buffer entry of
48 registers spans 28 x 130 um against 38 x 12 um in the row), and the tree builder drives them
with more buffers.
The idle and quarter ratios stay within their limits (0.114 and 0.384 at SS, 0.083 and 0.363 at
TT).
Copying the clock gates to their registers (the tree builder's ``-clone_clock_gates``) made 1,130
copies whose clock pins toggle at idle, and read 15.06 mW at full load and an idle ratio of 0.22
on the tree's estimate: it is not used.
