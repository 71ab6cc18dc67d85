module cce_rst_sync (
  input  logic clk,
  input  logic ctl_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ctl_rst_n,
  output logic core_rst,
  output logic core_port_rst,
  output logic ctl_rst,
  output logic ctl_port_rst,
  output logic joint_rst
);

  import cce_pkg::*;

  logic [1:0] core_sync_n;
  logic [1:0] core_delay_n;
  logic [1:0] control_sync_n;
  logic       control_retimed;
  logic       test_mode_n;
  logic       core_pin_n;
  logic       control_pin_n;

  // core reset synchronizer
  always_ff @(posedge clk) begin
    core_sync_n[0] <= rst_n;
    core_sync_n[1] <= core_sync_n[0];
  end

  // Two more stages delay the core logic's reset behind the ports' ready registers, which
  // are cleared from the synchronizer's output. The AXI ready registers move only at control
  // edges, so they need two core edges to fall in every phase of ctl_clk.
  always_ff @(posedge clk) begin
    core_delay_n[0] <= core_sync_n[1];
    core_delay_n[1] <= core_delay_n[0];
  end

  // control reset synchronizer, on the core clock, which runs through every reset
  always_ff @(posedge clk) begin
    control_sync_n[0] <= ctl_rst_n;
    control_sync_n[1] <= control_sync_n[0];
  end

  // control reset retimed into the control domain
  always_ff @(posedge ctl_clk) begin
    control_retimed <= ~control_sync_n[1];
  end

  // In test mode the resets come straight from the pins and act as plain
  // synchronous inputs, so that scan can control them. The pins pass through
  // kit gates that synthesis keeps: with test_mode at 0 their outputs are
  // constant, so in functional mode the raw pins reach only the synchronizers.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  OR2x2_ASAP7_75t_L u_core_pin_gate (
    .A(rst_n),
    .B(test_mode_n),
    .Y(core_pin_n)
  );

  OR2x2_ASAP7_75t_L u_control_pin_gate (
    .A(ctl_rst_n),
    .B(test_mode_n),
    .Y(control_pin_n)
  );

  // A port reset spans every stage from the synchronizer's output to the logic's reset,
  // so it has no gap from before the logic's reset to its end. The control ports' ready
  // and valid registers see the control reset one control edge before the control logic.
  assign core_rst = test_mode ? ~core_pin_n : ~core_delay_n[1];
  assign core_port_rst = test_mode ? ~core_pin_n : ~(core_sync_n[1] & core_delay_n[0] & core_delay_n[1]);
  assign ctl_rst = test_mode ? ~control_pin_n : control_retimed;
  assign ctl_port_rst = test_mode ? ~control_pin_n : (~control_sync_n[1] | control_retimed);
  assign joint_rst = test_mode ? ~(core_pin_n | control_pin_n) : ~(core_sync_n[1] | control_sync_n[1]);

endmodule
