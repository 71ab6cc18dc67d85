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
     - bench run ``forward``: passes; forwarding at every issue distance from 1 to 14 lane slots with empty, half and full slots, also with the update port stopped and with loss events
   * - O2
     - With issue-to-commit even and writes driven at commit, A writes bank 0 on the edge where
       C (connection 4, same bank) reads.
     - high
     - Reads and writes stated as offsets from issue with opposite parity (specification,
       Pipeline).
     - RTL assertion in ``cce_sram`` (no read and write on one edge), active in every bench run:
       never fired in any bench run, on RTL or netlists
   * - O3
     - ``upd_ready`` low for one cycle at full rate: both FIFO heads are valid together every
       cycle after.
     - medium
     - Round-robin merge, one pop per cycle, credit returned through a register one cycle after
       the pop; 14 credits still cover the loop at full rate (specification, Credits and the cube
       root).
     - bench run ``random`` with backpressure; RTL assertion in ``cce_egress``: passes, and the output FIFOs are filled and drained at every pointer position in run ``forward``
   * - O4, L4
     - BBR event issued on bank 0 just before a swap; the master rewrites bank 0 8 to 12 core
       cycles later; the event reads new gains with old constants.
     - high
     - SWAP response held, and so the next write, until every event issued under the old bank
       has committed.
     - bench run ``axi``: passes; events near a swap are predicted with both banks, and no event of a lane may use the old bank after one has used the new
   * - O5
     - The loss event's K needs a divide by C, and the divider's slots are taken.
     - high
     - C folded into the cube-root digit test; C = 0 refused with SLVERR.
     - bench run ``cbrt``; directed vectors in tests/cases: passes, including dW at exact root thresholds for eight values of C
   * - L1
     - Power-up: the control clock stopped while both resets were held, so the AXI state machine
       and ``axi_bvalid`` stay unknown; a written C survives a core reset.
     - high
     - ``ctl_clk`` runs through every reset (at the core rate while both are held); a gated
       register's enable includes its reset.
     - bench run ``resets``; four-state simulation of the reset sequence: passes; the four-state reset simulation of the RTL has every control output known from cycle 5 (cycle 4 on the routed netlist of layout run 4, which predates the added core reset stages)
   * - L2
     - (a) State read queued in lane 0 when the core reset asserts: ``axi_rvalid`` never rises.
       (b) Control reset while a read waits behind ``upd_ready`` low: stale data is returned for
       the next read.
     - high
     - Core reset answers an outstanding request with SLVERR; control reset orphans the pending
       core access and drops its response; AW and AR ready stay low until no access is pending.
     - bench run ``resets``: passes, both cases
   * - L5
     - CUBIC: cwnd 14,600, bytes 65,536, difference 2^31: quotient 9,639,553,996 truncated to
       1,049,619,404. BBR: two ACKs in the same microsecond give an interval of 0.
     - medium
     - Quotients of 2^32 or more and a zero divisor saturate; an RTT sample of 0 takes no rate
       sample (specification, Arithmetic).
     - directed vectors in tests/cases; bench run ``random`` with zero RTT samples: 168 hand-checked vectors pass in the model and through the design (run ``vectors``)
   * - B1
     - A restoring divider of 4 bits per stage needs about 1,120 ps against 1,050 ps in LVT, and
       in SLVT it breaks the 25% cap.
     - high
     - Radix-4 SRT with a carry-save remainder, two digits per stage.
     - placed timing of the divider stages and the SLVT share: layout run 4 meets 1.25 ns at SS with +44 ps at sign-off, SLVT 7.1% of cells
   * - B2
     - A control clock made by a register and a mux exceeded 420 ps of insertion; ICGx1 on large
       banks pushed core insertion past 350 ps.
     - high
     - Control clock made by one gate beside the root; gates x2 or x4 for banks over about 12
       flops; insertion table per tree level.
     - clock report per domain after the clock tree: layout run 4: clk 257 to 312 ps, skew 74 ps; ctl_clk 251 to 269 ps (specification, Clocking)
   * - B3
     - Idle power near 16% of full with about 750 gate clock pins always running.
     - medium
     - Gates at subtree roots, one per bank, buffers after the gate.
     - power figures from the bench's idle, quarter and full activity: layout run 4: idle 12.3% and quarter load 38.7% of full load; run 1 had 15.4% before the valid chains were gated
   * - B4
     - Cell count and area set low: about 24,000 cells a lane, 9,400 um2 of standard cells.
     - medium
     - Flop and cell table per unit from the first synthesis; outline sized from it.
     - first synthesis report: 72,311 cells and 23,577 flops in the first synthesis, above the plan's estimate; two lanes are kept, since one lane issues at most every second cycle (specification, Budgets)
   * - B5
     - Ungated port valid and ready registers sit a gate delay away from the gated data registers
       of the same port: 50 to 117 ps from the mean arrival.
     - medium
     - All registers of one port share one gating structure.
     - sign-off clocks check on port registers, every layout: sign-off clocks check passes on layout run 4 (port registers within 32 ps of the mean arrival)

Second review
=============

A second reading of the plan and the requirements, with nothing run, gave five more cases.
Each was checked on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run, result
   * - R1
     - The elapsed time wraps at 1.05 s: with the usual CUBIC constant a loss at 100 segments
       needs K of about 4.2 s, so the target would fall back at every wrap and never reach the
       old maximum.
     - high
     - Open. With the scaling as built (see R2) K stays within 1.05 s for a window reduction
       of up to about 837 KB, so the case does not arise; with the usual constant it would,
       and the fix is a wider elapsed time in the state word (specification, Arithmetic).
     - reasoning on the specification's formulas; no test, listed as open in the README
   * - R2
     - The cube root might leave out the shift of the cubic term, making K far too small.
     - high
     - The root uses the same 2^19 as the term (c q^3 <= dW 2^19), so K is consistent with the
       curve: at K the term equals the reduction. The case as stated does not occur. It did show
       that the shift of 19 makes ``CUBIC_C`` = 410 mean about 410 segments per second cubed,
       not 0.4; that is open (specification, Arithmetic).
     - vectors 5 and 6 of tests/cases (410 x 64^3 = 205 x 2^19): pass
   * - R3
     - Sixteen signed digits of -2..+2 hold at most 2,863,311,530, so a larger quotient (window
       1,000, target 4,294,967,295, 1,000 bytes) would come out wrong.
     - high
     - Already handled: ``cce_div`` gives exact quotients up to 2^32 - 1.
     - vector 41 of tests/cases through the model and the design (run ``vectors``): pass;
       a unit run of the divider on 4,294,966,295,000 / 1,000 and five more quotients above
       2,863,311,530: exact
   * - R4
     - ``axi_phase`` is timed only against ``ctl_clk`` with 1,250 ps, so a core-clock master
       could see its toggle one core edge late and take the wrong phase.
     - medium
     - Open. On layout run 4 the pin toggles 426 ps after the control edge at SS (358 ps
       at the earliest), so a budget of 650 ps against ``clk`` holds with 134 ps to spare; the
       SDC does not yet hold it there, and the interface does not name the sampling edge.
     - static timing of layout run 4 with that output delay added: +134 ps setup, +348 ps hold
   * - R5
     - In the cycle in which the synchronized core reset takes effect, ``ack_ready`` is still 1,
       so an event can be accepted at the edge that clears the port register. The AXI ready
       registers fall only after the core logic has taken the core reset, and the AXI ready and
       valid registers at the same edge as the control logic.
     - high
     - The core reset passes two more registers after its synchronizer, and a port reset from the
       synchronizer's output clears ``ack_ready`` two edges and the AXI ready registers at least
       one control edge before the core logic takes the reset. The AXI ready and valid registers
       are cleared from the control synchronizer's output, one control edge before the control
       logic (specification, Resets).
     - bench run ``resets``: an assertion in the testbench that no handshake completes at an edge
       at which the logic behind its port takes a reset, with the core reset in each cycle of ACK
       transfers and each reset in each cycle of an AXI write and read at both ``axi_phase``
       values. It passes, and on the RTL without the fix it fails on ACK, AW, W, AR, B and R
