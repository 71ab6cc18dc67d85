=============
Design review
=============

The plan was reviewed once, before any design work, by reading the statement of work and the
plan in three independent parts: ordinary operation (O), limits, errors and mode changes (L) and
budgets (B).
Each finding below gives the failing case that the review worked through, its severity, the fix
taken into the plan, and the test or run that covers it in this repository with its latest
result.
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - O1, L3
     - Lane 0 at full rate: A (connection 0) issues at 0, ten other connections at 2 to 20,
       B (connection 0) waits; A commits at 22, B issues at 24 and its forward multiplexer takes
       connection 2's word from a single commit output, then writes it to connection 0.
     - high
     - The waiter issues only when the match commits in its s2 (forward from the commit
       register) or after the commit (the SRAM then holds the word); the forward source is never
       another connection's commit (specification, Hazards and forwarding).
     - bench run ``forward``: RESULT_O1
   * - O2
     - With issue-to-commit even and writes driven at commit, A writes bank 0 on the edge where
       C (connection 4, same bank) reads.
     - high
     - Reads and writes stated as offsets from issue with opposite parity (specification,
       Pipeline).
     - RTL assertion in ``cce_sram`` (no read and write on one edge), active in every bench run:
       RESULT_O2
   * - O3
     - ``upd_ready`` low for one cycle at full rate: both FIFO heads are valid together every
       cycle after.
     - medium
     - Round-robin merge, one pop per cycle, credit returned on the pop.
     - bench run ``random`` with backpressure; RTL assertion in ``cce_egress``: RESULT_O3
   * - O4, L4
     - BBR event issued on bank 0 just before a swap; the master rewrites bank 0 8 to 12 core
       cycles later; the event reads new gains with old constants.
     - high
     - SWAP response held, and so the next write, until every event issued under the old bank
       has committed.
     - bench run ``axi``: RESULT_O4
   * - O5
     - The loss event's K needs a divide by C, and the divider's slots are taken.
     - high
     - C folded into the cube-root digit test; C = 0 refused with SLVERR.
     - bench run ``cbrt``; directed vectors in tests/cases: RESULT_O5
   * - L1
     - Power-up: the control clock stopped while both resets were held, so the AXI state machine
       and ``axi_bvalid`` stay unknown; a written C survives a core reset.
     - high
     - ``ctl_clk`` runs through every reset (at the core rate while both are held); a gated
       register's enable includes its reset.
     - bench run ``resets``; four-state simulation of the reset sequence: RESULT_L1
   * - L2
     - (a) State read queued in lane 0 when the core reset asserts: ``axi_rvalid`` never rises.
       (b) Control reset while a read waits behind ``upd_ready`` low: stale data is returned for
       the next read.
     - high
     - Core reset answers an outstanding request with SLVERR; control reset orphans the pending
       core access and drops its response; AW and AR ready stay low until no access is pending.
     - bench run ``resets``: RESULT_L2
   * - L5
     - CUBIC: cwnd 14,600, bytes 65,536, difference 2^31: quotient 9,639,553,996 truncated to
       1,049,619,404. BBR: two ACKs in the same microsecond give an interval of 0.
     - medium
     - Quotients of 2^32 or more and a zero divisor saturate; an RTT sample of 0 takes no rate
       sample (specification, Arithmetic).
     - directed vectors in tests/cases; bench run ``random`` with zero RTT samples: RESULT_L5
   * - B1
     - A restoring divider of 4 bits per stage needs about 1,120 ps against 1,050 ps in LVT, and
       in SLVT it breaks the 25% cap.
     - high
     - Radix-4 SRT with a carry-save remainder, two digits per stage.
     - placed timing of the divider stages and the SLVT share: RESULT_B1
   * - B2
     - A control clock made by a register and a mux exceeded 420 ps of insertion; ICGx1 on large
       banks pushed core insertion past 350 ps.
     - high
     - Control clock made by one gate beside the root; gates x2 or x4 for banks over about 12
       flops; insertion table per tree level.
     - clock report per domain after the clock tree: RESULT_B2
   * - B3
     - Idle power near 16% of full with about 750 gate clock pins always running.
     - medium
     - Gates at subtree roots, one per bank, buffers after the gate.
     - power figures from the bench's idle, quarter and full activity: RESULT_B3
   * - B4
     - Cell count and area set low: about 24,000 cells a lane, 9,400 um2 of standard cells.
     - medium
     - Flop and cell table per unit from the first synthesis; outline sized from it.
     - first synthesis report: RESULT_B4
   * - B5
     - Ungated port valid and ready registers sit a gate delay away from the gated data registers
       of the same port: 50 to 117 ps from the mean arrival.
     - medium
     - All registers of one port share one gating structure.
     - sign-off clocks check on port registers, every layout: RESULT_B5
