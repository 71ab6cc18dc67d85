// Clock gates of gharial_cce as the probes bound to the kit's clock-gate cells report them, for
// the clock-gate check (tests/gate_check/run.sh). A gate inside a lane or inside the cube root
// belongs to the datapath, which must not be clocked while the block is idle; the cube root's
// start and step gates are told apart by their instance names.
package cce_gate_check_pkg;

  localparam int GATE_OTHER = 0;
  localparam int GATE_LANE0 = 1;
  localparam int GATE_LANE1 = 2;
  localparam int GATE_ROOT = 3;
  localparam int GATE_ROOT_START = 4;
  localparam int GATE_ROOT_STEP = 5;
  localparam int GATE_KINDS = 6;

  // gates found, by kind
  int     gates[GATE_KINDS];
  // gated-clock edges of datapath gates in the current idle window, and where the first was
  bit     judging = 1'b0;
  longint window_edges = 0;
  string  first_edge = "";
  // enables of the cube root's start and step gates at the last rising edge of clk
  bit     start_enable = 1'b0;
  bit     step_enable = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int kind_of(input string place);
    if (contains(place, ".dut.u_cbrt.u_multiple_gate.")) begin
      return GATE_ROOT_START;
    end
    if (contains(place, ".dut.u_cbrt.u_iterate_gate.")) begin
      return GATE_ROOT_STEP;
    end
    if (contains(place, ".dut.u_cbrt.")) begin
      return GATE_ROOT;
    end
    if (contains(place, ".dut.u_lane0.")) begin
      return GATE_LANE0;
    end
    if (contains(place, ".dut.u_lane1.")) begin
      return GATE_LANE1;
    end
    return GATE_OTHER;
  endfunction

  function automatic int enrol(input string place);
    int kind;
    kind = kind_of(place);
    gates[kind]++;
    return kind;
  endfunction

  function automatic int datapath_gates();
    return gates[GATE_LANE0] + gates[GATE_LANE1] + gates[GATE_ROOT] + gates[GATE_ROOT_START] + gates[GATE_ROOT_STEP];
  endfunction

  function automatic void gated_edge(input int kind, input string place);
    if (kind != GATE_OTHER && judging) begin
      if (window_edges == 0) begin
        first_edge = place;
      end
      window_edges++;
    end
  endfunction

endpackage
