module cce_icg #(parameter int DRIVE = 2) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  import cce_pkg::*;

  // kit integrated clock gate by drive strength
  if (DRIVE >= 4) begin : g_cell
    ICGx4_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (DRIVE >= 2) begin : g_cell
    ICGx2_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
