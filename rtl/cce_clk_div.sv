module cce_clk_div (
  input  logic clk,
  input  logic joint_rst,
  input  logic test_mode,
  output logic ctl_clk
);

  import cce_pkg::*;

  logic phase;

  // The phase register is set while both resets are held, so the gate passes
  // every core edge and the control flops load their reset values even from an
  // unknown start. Otherwise it toggles and passes every second edge; a reset of
  // one domain alone does not move the control-clock phase.
  always_ff @(posedge clk) begin
    if (joint_rst) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  // control clock gate beside the clock root
  cce_icg #(.DRIVE(4)) u_icg (
    .clk(clk),
    .enable(phase),
    .test_enable(test_mode),
    .gated_clk(ctl_clk)
  );

endmodule
