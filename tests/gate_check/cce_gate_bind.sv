// Binds the clock-gate check into the bench and the design: a probe on every kit clock-gate cell
// and the judge in the bench's top. The bench files themselves reach into nothing.
bind ICGx1_ASAP7_75t_L cce_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_L cce_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_L cce_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

bind gharial_cce_tb cce_gate_judge u_gate_judge (
  .clk         (clk),
  .rst_n       (rst_n),
  .ctl_rst_n   (ctl_rst_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .ack_valid   (ack_valid),
  .upd_valid   (upd_valid),
  .axi_awvalid (axi_awvalid),
  .axi_wvalid  (axi_wvalid),
  .axi_bvalid  (axi_bvalid),
  .axi_arvalid (axi_arvalid),
  .axi_rvalid  (axi_rvalid),
  .idle_window (idle_window)
);
