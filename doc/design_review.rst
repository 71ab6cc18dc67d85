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
     - bench run ``resets``; four-state simulation of the reset sequence: passes; the four-state reset simulation of the RTL has every control output known from cycle 5 and so has the routed netlist of layout run 6 (``make reset-x-netlist``)
   * - L2
     - Case (a): a state read queued in lane 0 when the core reset asserts: ``axi_rvalid`` never
       rises. Case (b): a control reset while a read waits behind ``upd_ready`` low: stale data is returned for
       the next read.
     - high
     - Core reset answers an outstanding request with SLVERR; control reset orphans the pending
       core access and drops its response; AW and AR ready stay low until no access or bank swap
       is pending.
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
     - Fixed. The elapsed time since the epoch is a 32-bit count in the filter word that
       saturates at 2^32 - 1 us, advanced by the 20-bit step from the connection's last event on
       each ACK; K has 22 bits and covers the largest reduction of the format (specification,
       Arithmetic, CUBIC).
     - the sequence on connection 6 of tests/cases (a loss at 100 segments, then ACKs 0.5 s
       apart for 10 s: the window passes W_max at 4.5 s) and vectors 42 to 55 (targets at 0, 1,
       2 s, K and 6 s; the largest reduction with C = 1; a gap of more than 2^20 - 1 us; the
       saturation) through the model (make model-check) and the design (bench run vectors): pass
   * - R2
     - The cube root might leave out the shift of the cubic term, making K far too small.
     - high
     - Fixed. The scale is cs = 421 c with a shift of 38 and a time unit of 1,024 us, so
       ``CUBIC_C`` = 410 means C = 0.4 segments of 1,460 bytes per second cubed, and the cube
       root uses the same scale (cs q^3 <= dW 2^38), so that the term equals the reduction at K
       (specification, Arithmetic, CUBIC).
     - make model-check compares the model with W(t) = C (t - K)^3 + W_max and
       K = cbrt(W_max (1 - beta) / C) over a range of windows and times within the stated
       truncation bound (6,476 checks pass); a copy of the model with the old shift of 29 fails
       4,101 of them. Vector 42 (a loss at 100 segments) gives k = 4,115 units, 4.214 s,
       against 4.215 s from the formula.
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
     - Fixed. The functional SDC gives ``axi_phase`` the update link's output budget of 650 ps
       against the mean ``clk`` arrival as well, and the interface names the capturing edge: the
       first core edge after the control edge that toggles the pin. The +134 ps once estimated
       for run 4 left out the mean-arrival reference of the budget.
     - static timing of layout run 4 with the new SDC (sign-off parasitics): +407.1 ps setup at
       SS, +54.5 ps hold at FF; the sign-off sdc, constrained, exceptions and slack checks pass on
       layout run 4 with the new SDC and in the whole sign-off run of layout run 6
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

Findings of the closure
=======================

Reading layout run 4 and the second review gave these further cases, each settled on layout
run 6 (records in runs/).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - C1
     - Run 4 carried 3,991 hold cells, most of them on the BBR carried banks, while the SRAM
       clock pins arrived 37 ps before the mean of the flops.
     - medium
     - The SRAM clock arrival was not the cause: the read paths meet hold at FF by about 160 ps
       before repair. Hold repair padded ends that already met hold. It now repairs only ends
       that miss an 8 ps margin (layout settings and tool options).
     - layout run 5 (run 4's placement) and layout run 6: 1,354 hold cells against 3,991; clk
       skew with the SRAM pins 60.7 ps against 74.2; FF hold slack at sign-off +3.9 ps against
       +3.7; sign-off slack and clocks checks pass
   * - C2
     - The credit path from the lane's issue decision to the egress credit counters was one
       cycle across the die (about 230 um).
     - low
     - Each lane counts its credits in ``cce_credit`` beside it, and the FIFO pop reaches it
       through a register; 14 credits still cover the loop (specification, Credits and the cube
       root).
     - bench runs ``workload`` and ``latency`` on the closure RTL: 800 events per us, latency 29,
       repeat gap 22; with 13 credits the rate falls to 742 per us
   * - C3
     - Quarter load was 0.387 of full load against a limit of 0.40; the wider CUBIC datapath
       could take the margin.
     - medium
     - Measured again on the closure layout, with a table by component (record of layout run 6).
     - ``make power`` on layout run 6: idle 0.102, quarter 0.373 of full load (1.462, 5.368,
       14.390 mW); the clock tree is 32% and the flops 39% of the quarter-load power
   * - C4
     - 84,334 placed cells against a plan of 50,000, mostly operands carried through the
       pipeline.
     - low
     - The specification's Budgets section now states the planned size from the closure
       synthesis (78,207 cells, 23,804 flops) with its breakdown by unit; no function was padded
       or cut.
     - synthesis and layout run 6: 88,657 placed cells, within the ceiling of 100,000
   * - C5
     - The run records did not name the worst paths of each mode.
     - low
     - ``make worst-paths`` writes the worst setup path at SS and hold path at FF of each mode,
       with their start and end points, slack, depth and unit.
     - record of layout run 6 (four paths, each with a line on what limits it)
   * - C6
     - The sign-off mutant check leaves two control mutants alive (101, the valid-chain term of
       the CUBIC clock gate's enable; 105, the cube root's step counter reloaded whenever no root
       starts). Both only open clock gates more often and change no port.
     - low
     - The sign-off command proves both equivalent at the ports, and the main bench may not
       reach inside the design. The project's own test ``gate-check`` probes the clock gates
       of the lanes and the cube root.
     - ``make gate-check``: passes on the RTL, fails on each of the two mutants (scripts
       README); on the release 1.1 RTL the draw leaves one survivor, the cube root's step
       counter (108), and ``make gate-check`` passes on that RTL

Findings of release 1.0.1
=========================

Measuring release 1.0 at the corner of the targets gave these cases, each settled on layout
run 7 (records in runs/). The RTL was not changed: the report by clock level shows 0.064 mW
at idle at SS in the flops whose clocks run at idle, each of them for a reason that the
specification states (Clocking).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - P1
     - The power targets hold at SS 0.63 V 100 C, and release 1.0 measured them at TT only. At
       SS it misses two of them: idle 0.158 and quarter load 0.412 of full load (1.941, 5.072,
       12.305 mW).
     - high
     - ``make power`` measures and judges both ratios at SS and at TT, with leakage apart and a
       breakdown by threshold flavour, unit and clock level; it fails on release 1.0 at SS.
     - ``runs/power-run6.txt`` (fails at SS); layout run 7: idle 0.105 and quarter load 0.376 at
       SS (1.200, 4.290, 11.409 mW), 0.077 and 0.356 at TT; ``make power`` passes
   * - P2
     - At SS leakage is 0.878 mW of the 1.941 mW at idle, and the 5,987 SLVT cells (6.8%) leak
       0.536 mW of it; the timing repair had left low-threshold cells on paths with slack.
     - high
     - A threshold plan by slack after the repair of the tree and the global routes and on the
       extracted wires of the ECO stage (specification, Threshold flavours).
     - layout run 7: 1,540 SLVT and 4,944 LVT cells, leakage at SS 0.381 mW; sign-off setup
       +24.4 ps, hold +6.7 ps
   * - P3
     - The trunk above the clock gates, which toggles at idle, took 0.861 mW at SS in 82 buffers;
       the tree builder had sized 119 of the 275 activity gates to two clock pins (5.75 fF) and
       122 to SLVT.
     - medium
     - Every activity gate held as ICGx5 in LVT (2.13 fF) before the tree is built; a slew aim of
       60 ps at SS (specification, Clocking).
     - layout run 7: 63 trunk buffers, 0.637 mW; activity gates 0.101 mW against 0.192 mW at idle at SS (with leakage);
       clk insertion up to 336.7 ps (limit 350), skew 60.3 ps
   * - P4
     - Layout run 7 carries 1,983 hold cells against 1,356 in run 6 (cells of the HB kinds in
       the final netlist; the hold repair inserted 2,043 in run 7 and 1,354 in run 6).
     - low
     - Traced by layout runs that leave out one change each: the held activity gates add the
       cells (1,296 without them, 1,979 and 1,983 with them at either slew aim), on the data
       inputs of lane 0's BBR unit and the ingress registers; the threshold plan adds none (43
       fewer without it). Kept, since the held gates serve the idle power at SS and hold and
       every power target are met with the cells.
     - ``runs/hold-cause.rst`` (flow analysis of four runs, ``make hold-cells``); layout run 7:
       hold at FF +6.7 ps at sign-off

Release 1.1 plan
================

The plan of release 1.1 (specification, sections Slot buffer and stage plan and Budgets) was
reviewed before its RTL was written. The reason to reopen the frozen RTL is the size of release
1.0 and 1.0.1: 23,804 flops, of which a lane's ``cce_cubic``, ``cce_bbr``, ``cce_div`` and slot
buffer held 8,472 of its 9,759 (synthesis table by unit of release 1.0), and three register
banks that carried an event's fields side by side (the lane's slot buffer, the CUBIC slot file
and the BBR carried banks). Each finding gives its failing case, the fix in the plan and the
test or run that covers it, with its result on the release 1.1 RTL (commit 447b075) and layout
run 9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - A1
     - Two-cycle stages or reuse cannot apply to the lane's divider, whose stages take a new
       event in any cycle: CUBIC enters it at s12 and BBR at s3. CUBIC A issued at 0 and BBR B
       at 10 reach the normalize register in cycles 13 and 14; with registers at every second
       digit stage, B overwrites A one cycle into A's two-cycle window.
     - high
     - The divider keeps a register at every stage and is left out of the two-stage registers,
       which only values that one algorithm carries at a fixed offset use.
     - bench runs ``workload``, ``random`` (two seeds) and ``arith``: pass on the 1.1 RTL; the
       assertion that the divider never takes two entries in one cycle fires on a copy with the
       CUBIC entry moved to s13 (``make assertion-check``, ``divider_cubic_s13``); synthesis:
       ``cce_div`` 1,332 flops, unchanged
   * - A2
     - Reusing a unit on the CUBIC chain moves the divide entry or the commit: sharing the square
       and scale multipliers moves the entry to s13, where CUBIC at 0 and BBR at 10 enter
       together; a commit at s25 writes on the edge on which the event issued at 24 reads, and at
       s26 the latency is 31 cycles and needs a 15th credit.
     - high
     - No unit is used twice: issue to commit stays 24 cycles and the CUBIC divide entry s12;
       the BBR multiplies move one stage later inside the 24 cycles (stage plan).
     - bench runs ``latency`` (29 cycles and a repeat gap of 22) and ``forward``: pass on the
       RTL, and on the synthesized and final netlists in the sign-off gate simulation; the SRAM
       read-write assertion fires on a copy that reads at the issue cycle (``sram_read_at_pop``)
   * - A3
     - The power ratios of 1.0 were shown at TT only; at SS 100 C leakage is several times the
       TT figure per cell, and recovering switching power alone raises the ratios.
     - high
     - Measure 1.0 at SS first; close the ratios at SS in 1.0.1 (findings P1 to P3); judge every
       1.1 candidate by both ratios at both corners, with leakage and the idle clock tree apart.
     - layout run 9 (``make power``): idle and quarter load 0.112 and 0.383 of full load at SS
       (1.141, 3.908, 10.211 mW), 0.084 and 0.364 at TT (1.043, 4.528, 12.445 mW); layout run 8,
       with the tree of 1.0.1, had 0.130 and 0.395 at SS (``runs/layout-8.rst``)
   * - A4
     - Shared carried banks between the algorithms remove operand isolation: a CUBIC event that
       loads a shared register toggles BBR's multiplier arrays behind it, and the added
       switching can cancel the saving; an AND gate for isolation lands on the multiply-divide
       chain.
     - medium
     - Only fields that feed the commit, the CUBIC target and the BBR filter update share the
       slot buffer; every multiplier and divider operand comes from a register that loads only
       for its own algorithm's events, or from the constants.
     - full load at SS by component, run 7 against run 9: flops 4.97 to 3.90 mW, logic 3.76 to
       4.16 mW, clock below and at the gates 1.64 to 1.16 mW, in all 11.41 to 10.21 mW (TT
       13.92 to 12.45 mW). Logic rose with the slot reads, whose outputs change with their
       pointers for events of either algorithm; a candidate that reads the s8 and s14 fields
       only for an event of its own kind, judged at synthesis, saved 0.08 mW at SS and 0.13 mW
       at TT of full load and raised the quarter-load ratio, and was not taken
   * - A5
     - The plan's per-lane flop sum was wrong: 2,668 + 2,877 + 1,332 + 1,595 is 8,472, not
       9,759.
     - low
     - Corrected in the plan: 8,472 of the lane's 9,759.
     - specification, synthesis table by unit of the 1.1 netlist: a lane has 6,183 flops, of
       which ``cce_cubic`` 1,020, ``cce_bbr`` 694, ``cce_div`` 1,332 and the slot buffer 2,000
       (5,046 of 6,183)

Release 1.2 plan
================

The plan of release 1.2 (spare cells, a metal-only ECO stage, DRC beyond the default draw,
equivalence with the RTL at every compare point, the hold margin held to the end and timing
models of the shift mode) was reviewed before the work began. Each finding gives its failing
case, the fix in the plan and the test or run that covers it, with its result on layout run 11
(the base of release 1.2) and on the metal-only ECO built on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - E1
     - Spare flops fail the project's own flop checks: the floorplan check's chain check wants
       every flop outside the reset synchronizers and the divider to be a scan flop in a chain,
       and the cell mix wants every flop reached from ``clk``; a spare flop is neither.
     - high
     - All spares match one name pattern (``spare_<cc>_<rr>_<kind>``) and are made at one fixed
       stage, the end of the first global placement (``flow/spares.tcl``). The floorplan check,
       the check of the placed design and the cell mix leave exactly ``spare_<cc>_<rr>_dff``
       out, each with its reason beside it, and fail if a spare flop is a scan flop or is
       reached from ``clk``. The gated-flop share is given with and without the spares.
     - layout run 11: floorplan check PASS (110 spare flops left out, 16 chains of 1,040 and
       1,041 flops), cell mix PASS (99.21% gated without the spares, 98.56% with them counted as
       ungated). ``make spare-checks`` renames ``spare_00_00_dff`` in copies of the layout: the
       floorplan check (not a scan flop), the check of the placed design (clock pin unclocked)
       and the cell mix (not reached from ``clk``) each fail on it, and each passes the layout.
   * - E2
     - A spare flop hung on the nearest leaf net is clocked by an unrelated activity gate: 16,520
       of 16,652 flops sit behind 267 gates, a flop on a BBR stage's leaf loads only for BBR
       events, a metal-only change cannot add a gate, and the shift mode opens every gate, so
       the scan simulation would not show it.
     - high
     - Each spare group holds a clock gate (clock pin, enable and test enable tied low). A used
       spare flop is clocked from a leaf whose enable covers every cycle in which it must load,
       reset included, or from its group's spare gate on the trunk; the integration notes,
       section Spare cells, say so, and the record of a fix gives the skew after it.
     - ECO run 2 uses no spare flop, so no clock net changes; its clock report gives 55.6 ps of
       skew with the SRAM pins, as the base (1.1: 66.1 ps, limit 80). Not shown: a fix that
       clocks a spare flop. ``make eco-nets`` fails on any clock net among the rerouted nets,
       so such a fix must also name the clock net it joins; that change to the check is not made
       (release notes, Open items).
   * - E3
     - The metal-only stage, done like the timing ECO, removes fill and places again, which
       fails ``[frozen]`` base layers; the router also moves neighbouring nets and clock trunks;
       and the worst hold end of 1.1 (+3.8 ps) leaves no room, since a metal-only change cannot
       add a hold cell.
     - high
     - No filler removal or placement; only the changed nets routed, in a session from the DEF
       with every other net held as special wiring, and spliced back into the base DEF; the
       stage checks that no cell moved and no other net changed; ``nets_rerouted`` of the ECO
       sign-off is compared with the changed set, and no clock net may be in it; the base's hold
       margin is held by every repair stage first (plan item 5).
     - ECO run 2 on layout run 11 (``runs/eco-2.rst``): the stage held 83,798 nets as special
       wiring and routed the 8 of the change; ``signoff run signoff/gharial_cce_eco.toml`` ended
       in SIGNOFF PASS, with ``frozen`` 4 of 4 (base layers, pins, pin order, outline; 0 cells
       added, removed, resized or moved, 8 nets rerouted), ``make eco-nets`` PASS (the 8 nets
       of the change, no clock net), and hold at FF +7.0 ps as on the base, where every repair
       stage holds 8 ps on the flow's extraction. The stage's own check fails on a moved spare
       and on a changed wire outside the change (``runs/eco-1.rst``).
   * - E4
     - "Draw until the die is covered" does not end: the draw favours windows with signal
       wiring, a uniform draw of 98 windows would need about 31 draws to leave less than half a
       window, and the SRAM row is drawn far more rarely. On the ECO layout the default draw may
       leave the changed windows unchecked while the run passes.
     - medium
     - A draw budget fixed beforehand, the union reported for the logic strip and the SRAM row
       apart, the unchecked windows listed; on the ECO layout, draws until every window that
       holds a changed wire has been checked.
     - Budget fixed before the first draw: the default draw and seeds 1 to 4 (``make
       drc-draws``). On layout run 11 all five passed and took 259 of 486 windows: 210 of 243 in
       the logic strip, 24 of 27 in the AXI gap, 25 of 216 in the SRAM row; the 227 left are
       listed (release notes, DRC beyond the default draw). On the ECO layout the changed wires
       touch 11 windows; seeds 1, 2, 3 and 5, chosen from their cuts, take all of them, and
       their full draws, run after the release commit, passed and checked all 11 (``runs/drc-eco-2.rst``). Not met in full: most of the SRAM row
       is in no draw.
   * - E5
     - Timing models as first planned would be untrue: with the configuration's drivers the model
       counts the ``clk`` driver into every arc, and the shift constraints hold the clock gates'
       test enable at 1, under which OpenSTA passes no rising edge through a gate, so the model
       would lack the arcs of chains that start or end on gated flops.
     - medium
     - Models stay free of drivers, stated in the integration notes. The shift model's session
       moves the two constants from the ports to the pins their buffer trees reach and leaves the
       gates' test enables free (``constraints/gharial_cce_shift_view.sdc``), stated in the
       integration notes, section Hand-off.
     - layout run 11: the shift models at SS and FF have arcs on all 32 scan ports, 128 of 128,
       and ``make scan-arcs`` sets them beside the sign-off run's shift-mode slacks (release
       notes); it fails on a copy of a model with one arc removed. In an OpenROAD session without
       the addition, 35 of 16,660 registers saw a rising edge (``runs/shift-views.rst``).

Also raised, not counted among the five: the equivalence fix needs an RTL change to the
multipliers, which may add area, and the 1.1 outline could then conflict with sizing again.
The report that reopened the frozen RTL is the note of the sign-off ``rtl`` check on release 1.1
("not a full proof: 1182 of 51208 compare points rest on 20000 random cycles", ``runs/signoff-run9.txt``).
The multipliers, the cube root's trial margins and next values and the CUBIC scale were written in
carry-save form (specification, Arithmetic in carry-save form): the sign-off ``rtl`` check of
layout run 11 proves all 16,652 registers (1,182 of 51,208 points were undecided in 1.1),
synthesis grows by 130 um2 (1.2%), and the floorplan check reads 53.60%, within a point of the
53% of the outline, which is kept.

Release 1.3 plan
================

The plan of release 1.3, a 900 MHz speed grade of the same RTL (architecture plan, Release 1.3: a
900 MHz speed grade), was reviewed before the work began. Each finding gives its failing case,
the fix in the plan and the test or run that covers it, with its result on the trial
(``runs/trial-900.rst``) and on layout run 1 of the grade (``runs/layout-900-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - S1
     - Splitting a pipeline stage to buy time does not fit the pipeline: one added cycle moves
       CUBIC's divider entry from s12 to s13, the parity of BBR's s3, so a CUBIC event issued at
       cycle 0 and a BBR event issued at cycle 10 meet in the divider at cycle 13, and issue to
       commit becomes 25 cycles, putting lane 0's writes on its read edges; two added cycles take
       the latency from 29 to 31 (limit 30) and bring credits back at t+29 (about 840 events per
       us).
     - high
     - No stage is split; issue to commit stays 24 cycles with the divider entries and slot
       parities as specified; RTL may only move logic between the existing registers of
       neighbouring stages outside the divider, and a stage that neither flavours nor this close
       stays listed with its slack.
     - The trial's endpoint report (``make endpoint-report-900``, ``runs/trial-900.rst``): with
       every logic cell in RVT 8,087 ends fail at the tree stage, and every one closes with LVT
       or SLVT on its own cone; no stage stays short, so the RTL is unchanged (commit 9aa0eb6)
       and no stage moved. The locked bench's assertions and latency run on the grade: the
       sign-off bench of layout run 1 of the grade passes 15 of 15 with a latency of 29 cycles
       and a second event 22 cycles after the first, at 900.1 events per us.
   * - S2
     - The fixed outline leaves about 1.6% of growth at the first placement: the floorplan
       check fails above 54.00% of the core (12,499 um2 of cells), and a synthesis at 1.111 ns
       about 2% larger fails it and CI.
     - high
     - The grade's synthesis keeps the first-placement area within the check; the speed comes
       from flavours and from repair after placement, under the 14,000 um2 ceiling of the
       placed cells.
     - The trial's synthesis at the default effort grew by 203 um2 and its first placement read
       54.06%: the floorplan check failed. The grade synthesizes at the high effort
       (``SYNTH_OPTIONS`` in the Makefile): 10,971 um2, 12 um2 more than the 800 MHz part, and
       the first placement reads 53.63% (``make check-floorplan-900``, a CI step: PASS). Placed
       cells at sign-off: 13,071 um2 (goal 14,000).
   * - S3
     - At SS the quarter ratio, not the idle ratio, limits the faster flavours: with the 1.2
       activity scaled to 900 MHz the quarter ratio reaches 0.40 when the leakage at full load
       reaches about 0.79 mW; 12% SLVT would pass the SLVT cap and the idle ratio and fail the
       quarter ratio.
     - medium
     - A leakage budget at SS of about 0.75 mW at full load, the threshold plan judged against
       it, and the quarter ratio at SS read after each stage.
     - The threshold plan logs the leakage at SS at each stage of layout run 1 of the grade:
       521.3 uW after the tree, 471.3 after global routing, 429.3 after the final stage (in its
       own state). ``make power-900`` on the routed layout: leakage at SS 0.499 mW at full load,
       SLVT 4.22%; ratios 0.124 and 0.391 at SS, 0.092 and 0.369 at TT (limits 0.15 and 0.40).
       At the trial's tree stage, LVT or SLVT on the whole cones of the failing ends would have
       cost 617 and 2,735 uW: the plan's cell-by-cell choice is what keeps the budget. ``make
       power-stage-900`` read the ratios at SS on the saved stages, with estimated wires: after
       the tree 0.133 and 0.397 (leakage 0.60 mW at full load), after global routing 0.128 and
       0.394 (0.55 mW), and 0.124 and 0.391 (0.50 mW) on the routed layout; the quarter ratio
       is closest to its limit after the tree, before the later stages' threshold plans.
   * - S4
     - The grade would be measured and signed off at 1.25 ns: the sign-off bench takes its period
       from the design file's first clock, the common sign-off configuration set the 800 MHz
       design file and area goal, and the power script appended ``+period_ns=1.25``.
     - high
     - One period per grade in the grade's own design file, read by every bench, power, reset,
       gate and report script; the common configuration split so that each part includes only
       its own design file, goals and locked limits; the power measurement fails unless its
       window is 2,000 cycles of the grade's period.
     - ``design_900.json`` (``clk`` 1.111 ns); ``signoff/gharial_cce.common.toml`` holds no
       design file, goal, period or limit, ``signoff/gharial_cce.800mhz.toml`` and
       ``signoff/gharial_cce_900.toml`` each include their own. The grade's sign-off run: period
       1.111 ns in its timing report, 900.1 events per us, SIGNOFF PASS. ``make power-900``
       windows are 2,222.000 ns; ``make power-window-check`` (a CI step) passes only when the
       check fails on windows of 1.25 ns against ``design_900.json``. Limit: the locked bench
       runs at a time precision of 1 ps, so at 1.111 ns its clock is 1.112 ns and its windows
       2,224 ns; the sign-off run notes it (``power period/clk``), and the project's power
       measurement runs the bench at 100 fs.
   * - S5
     - Two port-driven paths lie outside the stage plan and fail at 1.111 ns: ``upd_ready`` to
       lane 0's credit return (537.4 ps of path and setup in layout run 11, about -26 ps), and
       ``scan_en`` to the scan and clock-gate enables under the 0.625 ns budget (about -126 ps).
     - high
     - Both named in the trial; ``upd_ready`` closed by placement, sizing and flavour, or by a
       register on the egress pop; the grade's functional budget on the scan ports set at a
       share of its period that the tree meets, with its reason, in the integration notes.
     - Trial at the tree stage: ``upd_ready`` to the credit return +29.4 ps (373.7 ps), ``scan_en``
       +30.2 ps. Layout run 1 of the grade, extracted, at SS (``make endpoint-report-900
       STAGE=final``): ``upd_ready`` to the credit return +54.1 ps (352.1 ps, 6 cells), to the
       egress count +18.2 ps at sign-off (the grade's worst end); ``scan_en`` to the clock-gate
       enables +21.5 ps and to the scan flops +35.0 ps under a budget of 40% of the period
       (integration notes, The 900 MHz grade). No register was added on the egress pop, so the
       workload run is unchanged.

Release 1.4 plan
================

The plan of release 1.4, revision B: the ``ECN_OFF`` bit added by a metal-only change on the
released layouts of both parts (architecture plan, Release 1.4: ECN response control, a
metal-only functional ECO on both parts), was reviewed before the work began. Each finding gives
its failing case, the fix in the plan and the test or run that covers it, with its result on the
revision-B layouts (``runs/ecn-800.rst``, ``runs/ecn-900.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - F1
     - The new test would not count at a release: a run in an ``[[extra_bench]]`` counts for
       coverage and mutants but not at a release, and gate simulation runs only the design
       file's runs. The locked bench never sends an ACK while ``ECN_OFF`` is set, so a mutant
       "mask stuck off", "bit stuck at 0" or "read-back lost" would survive and neither ECO
       netlist would run the new test.
     - high
     - The bench change is a patch in ``eco/`` (``eco/tb.patch``) applied to a copy of the
       locked bench; each revision-B configuration's own design file (``design_ecn.json``,
       ``design_900_ecn.json``) names the patched bench and runs the new run after
       ``+test=vectors`` in the same simulation (``+test=vectors +then=ecn_off``), since the
       sign-off command takes twelve runs at most; the mutant draw was run early.
     - Done. ``signoff run`` of ``gharial_cce-ecn`` (``runs/signoff-ecn-800.txt``) ran the bench
       with the new run on the patched RTL (bench 15 of 15 items) and on the revision-B netlist
       (gatesim 24 of 24), with coverage 100% of lines and 99.7% of branches and mutants 96.7%
       (29 of 30) and 95% (19 of 20), no survivor in the new logic; the grade's configuration
       the same (``runs/ecn-900.rst``). The draw took no mutant in the new logic, so
       ``make ecn-mutants`` plants the four named ones (mask stuck off, bit stuck at 0,
       read-back lost, ``SWAP`` write loading the bit) and the new run catches each
       (4 of 4 caught, the unmutated copy passing).
   * - F2
     - The ECO stage could not connect a clock pin, and rerouting the control gate's leaf moves
       the clock arrival of ``core_ready``, ``active_bank``, ``swap_pending`` and the access and
       response registers, with no room for a hold cell (worst hold +7.0 ps and +7.2 ps).
     - high
     - A ``clock NET REASON`` line in the change format (``eco/README.rst``), read by
       ``flow/eco_route.tcl``, ``flow/eco_def.py`` and ``scripts/eco_nets.py``: each accepts
       exactly the declared clock nets and fails on any other; ``make ecn-endpoints`` gives, for
       every register on the leaf and every touched end, setup at SS and hold at FF in both
       modes before and after, on both parts.
     - Done. ``make eco-nets`` passes on both parts with ``u_csr._0042_`` declared and fails on
       a copy whose change file leaves the clock line out (``make spare-checks``). The endpoint
       tables (``runs/ecn-800-endpoints.rst``, ``runs/ecn-900-endpoints.rst``): worst hold at FF
       of the eleven registers +20.6 ps before and +23.2 ps after (800 MHz), +18.3 and +19.1 ps
       (900 MHz); the leaf's sinks move by at most 2.0 and 4.2 ps in hold.
   * - F3
     - A read-back in the core-domain read multiplexer or a mask between the port register and
       the queues lands on paths left at about 20 ps by the threshold plan, and a flavour cannot
       be bought back under ``[frozen]`` base layers.
     - high
     - The mask ahead of the ACK port register on ``ack_data[121]``; the read-back at the AXI read
       data capture in ``cce_axi`` while the read address is held; the patched RTL written at the
       same points (``eco/rtl.patch``); each touched end's slack recorded on both parts.
     - Done. ``u_ingress.port_ack[0]``: setup at SS +93.7 to +95.0 ps (800 MHz) and +153.7 to
       +151.7 ps (900 MHz), hold at FF +20.6 to +36.3 ps and +18.3 to +33.5 ps;
       ``u_axi.axi_rdata[1]``: setup +166.5 to +167.9 ps and +253.8 to +251.5 ps, hold +41.8 to
       +47.4 ps and +19.1 to +19.1 ps. The spare flop's short path from the AXI write data holds
       at +72.6 and +71.4 ps at FF. ``equiv`` and ``rtl`` prove every compare point of both
       revision-B netlists.
   * - F4
     - Revision B in ``rtl/`` would make a clean ``make signoff`` synthesize a new base, so the
       change file's names and ``[frozen]`` would no longer start from the released layout.
     - high
     - ``rtl/``, ``tb/`` and the flow stay at release 1.3; revision B is ``eco/rtl.patch`` and
       ``eco/tb.patch``, applied to copies in ``build/ecn`` by ``make ecn-src`` (which stops on a
       patch that does not apply exactly); the revision-B configurations ``gharial_cce-ecn`` and
       ``gharial_cce_900-ecn`` include their parts' locked limits and a ``[frozen]`` table.
     - Done. On a fresh checkout ``make`` rebuilt layout run 11 (netlist 109c29ec..., SPEF
       ecce5a3e..., DEF 1a94f1e4...) and grade run 1 (aafa7f9d..., f90441a4..., 259f984c...)
       byte for byte; ``make ecn-src`` stops with ``FAIL ecn-src`` on a copy whose
       ``rtl/gharial_cce.sv`` differs in one line that the patch touches; both revision-B
       configurations end in SIGNOFF PASS with ``frozen`` passed (base layers, pins, pin order,
       outline).
   * - F5
     - The project's spare checks fail on an ECO layout: the cell mix on a spare flop reached from
       ``clk``, the spare report on each used spare's inputs and output.
     - medium
     - The cell mix, the spare report, the chain check and the reset simulation read the used
       spares from the change file (``ECO_CHANGE``): a used flop counts as an ordinary gated flop
       and joins the reset simulation, used gates leave the spare rules, unused spares keep them.
     - Done. On both revision-B layouts the cell mix (the used flop counted as gated, 98.56%),
       the spare report (15 and 16 used spares, every unused cell tied) and the reset simulation
       of the netlist pass with the change file; ``make spare-checks`` fails each on a connected
       spare flop that no change file lists, and the spare report on a tie cell that the change
       leaves open but the layout does not.

Also raised and taken into the plan: a plain ``SWAP`` write leaves ``ECN_OFF`` as it is (the new
run writes 0x1 and 0x3 with the bit at 0 and at 1); a ``CONTROL`` write whose response a control
reset drops may have loaded the bit (the new run cuts writes with a control reset in each cycle
around them, and checks that a control reset alone keeps the bit); the new short path from the
AXI write data into the register is in the endpoint table's hold columns at FF; ``make signoff``
now builds and signs off the revision-B layout of both parts.

Release 1.5 plan
================

The plan of release 1.5, a derivative of the 800 MHz part in a tall outline for a second NIC
(architecture plan, Release 1.5: a derivative in a tall outline for a second NIC), was reviewed
before the work began. Each finding gives its failing case, the fix in the plan and the test or
run that covers it, with its result on the derivative's layout run 4 (``runs/trial-tall.rst``,
``runs/layout-tall.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - finding
     - severity
     - fix or reason for none
     - test or run, result
   * - T1
     - A ``clk`` pin on the east edge below lane 1's block makes the longest run from the pin to a
       register a third to a half longer than in layout run 11 (about 365 to 415 ps against
       350 ps), and the clock report's root row stops at the first repeater of the run from the
       pin.
     - high
     - ``clk``, ``scan_en`` and ``test_mode`` enter near y 105 um of the east edge on M6, across
       lane 1's bank-1 SRAMs; ``scripts/clock_report.tcl`` gives the run from the pin to the root
       buffer's output as its own row (``pin_root``) for every part; the root buffer stands where
       the tree starts, at the registers' centroid (layout run 3).
     - Done. Trial: pin to root 73.8 ps (budget 75 ps), insertion 259.2 to 315.9 ps, skew 56.7 ps.
       Layout run 2 (spare grid changed, root at the corridor's east edge) missed 350 ps by
       1.0 ps; with the root at the centroid, layout run 4 reads pin to root 89.5 ps, insertion
       272.1 to 325.0 ps, skew 52.9 ps, ``ctl_clk`` 284.8 to 292.5 ps, within 350, 420 and 80 ps;
       the wider routing rule held in reserve is not used. The same row reads 66.4 ps on layout
       run 11. The report fails on a layout whose root buffer is renamed.
   * - T2
     - ``scan_en``, a die-wide port tree, is not in the plan and had 12.6 ps in the 800 MHz layout;
       from the east edge's south segment it would miss by 65 to 115 ps.
     - high
     - ``scan_en`` from the mid-height pin; the trial's port table lists ``scan_en`` to the scan
       flops and to the clock-gate test enables; a budget of the derivative's own only if the tree
       misses.
     - Done. Trial at the clock-tree stage: ``scan_en`` to the scan flops +35.0 ps, to the gate
       test enables +35.4 ps within half the period. On the routed layout run 4 (extracted, SS):
       +25.3 ps to the scan flops and +19.9 ps to the gate test enables (``runs/layout-tall.rst``),
       and the sign-off run passes every functional end (setup +20.1 ps), so the derivative keeps
       the 800 MHz part's scan-port budget of 625 ps.
   * - T3
     - CI would never check the derivative's floorplan, the only new one.
     - high
     - CI runs the derivative's synthesis, first placement with the placed-design check and its
       equivalence, the floorplan check with its failing cases, and the early check on that DEF,
       beside the other steps on at most 4 cores; the revision-B bench runs once for the
       derivative and ``gharial_cce-ecn``, after ``scripts/same_bench.py`` shows the two design
       files' benches equal byte for byte.
     - Done. ``make floorplan-checks-tall`` fails the floorplan check on 15 faulty copies (a pin on
       another edge, ``clk`` on another layer or height, a macro in R0 or R90, a channel narrowed,
       a 3:2 outline among them) and passes the layout; ``same_bench.py`` fails on a changed
       plusarg and on one changed source byte. ``.ci/run`` on a fresh clone of ba9a06b, alone
       on the machine: 15 passed, 0 failed, 20.0 minutes (release 1.4: 10 steps, 20.1 minutes);
       23.0 minutes on 9470f7e while the release run shared the machine.
   * - T4
     - The derivative's RTL would be whatever patches lie in ``eco/``.
     - high
     - Each revision copy names its patches: ``ECN_PATCHES`` and ``TALL_PATCHES`` in the Makefile,
       ``make ecn-src`` into ``build/ecn`` and ``make tall-src`` into ``build/tall_src``, each
       with its own stamps.
     - Done. ``make source-copy-checks``: in a scratch copy, a patch added to ``eco/`` and named
       for the parts changes ``build/ecn`` and leaves ``build/tall_src``, its stamps and the
       derivative's ``synth.v`` as they were; a patch named for the derivative alone changes only
       its copy and synthesizes it again; either list made a wildcard fails the test.
   * - T5
     - Publishing the derivative's pin order beside the parts' fails the released layouts'
       pin-order check, which stops on a port listed twice.
     - medium
     - The derivative's pin order is published in its own integration notes
       (``doc/integration_tall.rst``); ``scripts/check_pin_order.py --pin-order FILE`` reads only
       the part's own document, which must publish that file and no other.
     - Done. ``make check-pin-order`` passes on the 800 MHz part, the grade, both revision-B
       layouts and the derivative (378 pins each); ``make pin-order-checks`` fails it on a LEF
       with two pins exchanged, on a port listed twice, on the other floorplan's notes and on notes
       that publish the other pin-order file.

Also raised and taken into the plan: the derivative's configuration includes its own locked
limits and the common part, not the 800 MHz part's configuration, and states its modes, scan-port
budget and area goal; the trial gives each region's density against the placement density of
0.60 (at most 0.505 after repair); the chains are stitched so that their ends face the east-edge
scan pins; full load at TT is given at the trial (12.85 mW) since its margin is small (layout run
4: 12.855 mW, 0.045 mW within 12.9 mW).
