// Watches one kit clock-gate cell of gharial_cce for the clock-gate check. It is bound to the
// kit cells (cce_gate_bind.sv) rather than to cce_icg, so that it finds the same gates by their
// place in the RTL and in a flattened netlist.
module cce_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  import cce_gate_check_pkg::*;

  string place;
  int    kind = GATE_OTHER;

  initial begin
    place = $sformatf("%m");
    kind = enrol(place);
  end

  // An unknown enable of the step gate counts as open.
  always @(posedge CLK) begin
    if (kind == GATE_ROOT_START) begin
      start_enable = (ENA === 1'b1);
    end
    if (kind == GATE_ROOT_STEP) begin
      step_enable = (ENA !== 1'b0);
    end
  end

  always @(posedge GCLK) begin
    gated_edge(kind, place);
  end

endmodule
