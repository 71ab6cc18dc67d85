// Egress credits of one lane, kept beside the lane's issue decision. A credit is taken when
// the lane issues an ACK event and comes back when the event's record leaves the lane's output
// FIFO at the east edge. The pop crosses the die into the return register, so the counter and
// the issue decision see only local paths; the credit is usable one cycle later than the pop.
module cce_credit (
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic credit_take,
  input  logic fifo_pop,
  output logic credit_available
);

  import cce_pkg::*;

  localparam int COUNT_BITS = $clog2(EGRESS_CREDITS + 1);

  // credit return register
  logic credit_return;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= fifo_pop;
    end
  end

  // free credits, clocked only when one is taken or comes back
  logic [COUNT_BITS-1:0] credits;
  logic                  count_enable;
  logic                  count_clk;

  assign count_enable = core_rst | credit_take | credit_return;

  cce_icg #(.DRIVE(1)) u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      credits <= COUNT_BITS'(EGRESS_CREDITS);
    end else begin
      credits <= credits - COUNT_BITS'(credit_take) + COUNT_BITS'(credit_return);
    end
  end

  assign credit_available = (credits != '0);

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(credit_take && credits == '0)) else $error("egress credit taken while none is free");
      assert (credits <= COUNT_BITS'(EGRESS_CREDITS)) else $error("more egress credits than FIFO entries");
    end
  end

endmodule
