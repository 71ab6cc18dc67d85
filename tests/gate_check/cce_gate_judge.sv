// Judges the clock gates of gharial_cce from what the probes on the kit's clock-gate cells report
// (cce_gate_probe), for the clock-gate check (tests/gate_check/run.sh). It is bound into the
// bench (cce_gate_bind.sv) and reads the bench's ports and its idle_window flag.
//
// Idle: in every cycle of an idle window no datapath gate (a gate of a lane or of the cube root)
// gives a gated-clock edge, and no port carries traffic or a reset. A window is at least 64
// cycles long, and a run has as many windows as +gate_windows=N says (1 by default).
// Cube root: the step gate's enable is low from the twelfth cycle after the last start on, since
// a root takes eleven steps after its start (specification, section Credits and the cube root).
// The check is armed once rst_n has been low for 8 rising edges of clk, because before the
// first core reset the step counter holds no known value.
module cce_gate_judge (
  input wire clk,
  input wire rst_n,
  input wire ctl_rst_n,
  input wire test_mode,
  input wire scan_en,
  input wire ack_valid,
  input wire upd_valid,
  input wire axi_awvalid,
  input wire axi_wvalid,
  input wire axi_bvalid,
  input wire axi_arvalid,
  input wire axi_rvalid,
  input wire idle_window
);

  import cce_gate_check_pkg::*;
  import cce_tb_pkg::*;

  localparam int ROOT_STEPS = 11;
  localparam int WINDOW_MIN = 64;
  localparam int RESET_ARM = 8;

  int     expected_windows = 1;
  int     errors = 0;
  bit     gates_counted = 1'b0;
  // idle windows
  bit     in_window = 1'b0;
  int     windows = 0;
  longint window_cycles = 0;
  longint judged_cycles = 0;
  string  window_traffic = "";
  bit     edge_reported = 1'b0;
  // cube root
  int     reset_low_edges = 0;
  bit     armed = 1'b0;
  int     since_start = ROOT_STEPS + 1;
  longint starts = 0;
  bit     step_failed = 1'b0;

  initial begin
    void'($value$plusargs("gate_windows=%d", expected_windows));
  end

  function automatic void gate_error(input string text);
    errors++;
    bench_report::fail($sformatf("gate check: %s", text));
  endfunction

  // The first port found carrying traffic or a reset, or "" when there is none.
  function automatic string traffic();
    if (ack_valid !== 1'b0) begin
      return "ack_valid";
    end
    if (upd_valid !== 1'b0) begin
      return "upd_valid";
    end
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bvalid !== 1'b0) begin
      return "an AXI write";
    end
    if (axi_arvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      return "an AXI read";
    end
    if (rst_n !== 1'b1 || ctl_rst_n !== 1'b1) begin
      return "a reset";
    end
    if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
      return "test mode";
    end
    return "";
  endfunction

  // The bench may end the run in the cycle in which it closes the window, so the window is also
  // closed by the final block.
  function automatic void close_window();
    in_window = 1'b0;
    judging = 1'b0;
    if (window_cycles < WINDOW_MIN) begin
      gate_error($sformatf("idle window %0d has %0d cycles, fewer than %0d", windows, window_cycles, WINDOW_MIN));
    end
    if (window_edges != 0) begin
      $display("gate check: %0d gated-clock edges of datapath gates in idle window %0d of %0d cycles", window_edges,
               windows, window_cycles);
    end
  endfunction

  // The probes enrol in their initial blocks, so the gates are counted at the first falling edge.
  always @(negedge clk) begin
    if (!gates_counted) begin
      gates_counted = 1'b1;
      $display("gate check: %0d clock gates found, %0d in lane 0, %0d in lane 1, %0d in the cube root (%0d start, %0d step), %0d elsewhere",
               datapath_gates() + gates[GATE_OTHER], gates[GATE_LANE0], gates[GATE_LANE1],
               gates[GATE_ROOT] + gates[GATE_ROOT_START] + gates[GATE_ROOT_STEP], gates[GATE_ROOT_START],
               gates[GATE_ROOT_STEP], gates[GATE_OTHER]);
      if (gates[GATE_LANE0] == 0 || gates[GATE_LANE1] == 0) begin
        gate_error("no clock gate found in a lane");
      end
      if (gates[GATE_ROOT_START] != 1 || gates[GATE_ROOT_STEP] != 1) begin
        gate_error($sformatf("%0d cube root start gates and %0d step gates found, one of each expected",
                             gates[GATE_ROOT_START], gates[GATE_ROOT_STEP]));
      end
    end
  end

  // Idle windows. The bench moves idle_window at rising edges only, and the flag that the probes
  // read moves at falling edges, so each rising edge inside a window is judged. The first gated
  // edge and the first traffic of a window are reported at the falling edge after them.
  always @(negedge clk) begin
    if (in_window && window_edges != 0 && !edge_reported) begin
      edge_reported = 1'b1;
      gate_error($sformatf("gated-clock edge of a datapath gate in cycle %0d of idle window %0d, at %s", window_cycles,
                           windows, first_edge));
    end
    if (idle_window === 1'b1) begin
      if (!in_window) begin
        in_window = 1'b1;
        windows++;
        window_cycles = 0;
        window_traffic = "";
        window_edges = 0;
        first_edge = "";
        edge_reported = 1'b0;
        judging = 1'b1;
      end
      window_cycles++;
      judged_cycles++;
      if (window_traffic == "") begin
        window_traffic = traffic();
        if (window_traffic != "") begin
          gate_error($sformatf("traffic (%s) in cycle %0d of idle window %0d", window_traffic, window_cycles, windows));
        end
      end
    end else if (in_window) begin
      close_window();
    end
  end

  // The cube root's step gate
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reset_low_edges = 0;
    end else begin
      reset_low_edges++;
    end
    if (reset_low_edges >= RESET_ARM) begin
      armed = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (start_enable) begin
      since_start = 0;
      starts++;
    end else if (since_start <= ROOT_STEPS) begin
      since_start++;
    end
    if (armed && step_enable && since_start > ROOT_STEPS && !step_failed) begin
      step_failed = 1'b1;
      gate_error($sformatf("the cube root's step gate is open more than %0d cycles after the last start", ROOT_STEPS));
    end
  end

  final begin
    if (in_window) begin
      if (window_edges != 0 && !edge_reported) begin
        edge_reported = 1'b1;
        gate_error($sformatf("gated-clock edge of a datapath gate in the last cycle of idle window %0d, at %s", windows,
                             first_edge));
      end
      close_window();
    end
    if (windows != expected_windows) begin
      errors++;
      $display("ERROR: gate check: %0d idle windows, %0d expected", windows, expected_windows);
    end
    if (!armed) begin
      errors++;
      $display("ERROR: gate check: no core reset held for %0d edges, so the cube root was not judged", RESET_ARM);
    end
    $display("gate check: %0d datapath clock gates judged, %0d idle windows, %0d idle cycles, %0d cube root starts",
             datapath_gates(), windows, judged_cycles, starts);
    if (errors == 0 && gates_counted) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL");
    end
  end

endmodule
