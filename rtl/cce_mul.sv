// Two-stage unsigned multiplier. Operand b is cut into a low and a high half, and the
// first stage forms both partial products a * b_low and a * b_high, so each one is a
// multiplier of half the depth with its own final add. The second stage adds the high
// product, shifted by the width of the low half, to the low product.
module cce_mul #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  import cce_pkg::*;

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PARTIAL_BITS = 2 * A_WIDTH + B_WIDTH;
  localparam int PARTIAL_DRIVE = (PARTIAL_BITS > 64) ? 4 : ((PARTIAL_BITS > 12) ? 2 : 1);
  localparam int PRODUCT_DRIVE = (A_WIDTH + B_WIDTH > 64) ? 4 : ((A_WIDTH + B_WIDTH > 12) ? 2 : 1);

  logic                          partial_valid;
  logic                          partial_clk;
  logic                          product_clk;
  logic [A_WIDTH+LOW_WIDTH-1:0]  low_product;
  logic [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic [A_WIDTH+HIGH_WIDTH-1:0] upper_sum;

  // partial products
  cce_icg #(.DRIVE(PARTIAL_DRIVE)) u_partial_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_product <= a * b[LOW_WIDTH-1:0];
    high_product <= a * b[B_WIDTH-1:LOW_WIDTH];
  end

  // The valid copy has no reset: it follows in_valid, which the caller resets.
  always_ff @(posedge clk) begin
    partial_valid <= in_valid;
  end

  // final add
  assign upper_sum = high_product + (A_WIDTH + HIGH_WIDTH)'(low_product[A_WIDTH+LOW_WIDTH-1:LOW_WIDTH]);

  cce_icg #(.DRIVE(PRODUCT_DRIVE)) u_product_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {upper_sum, low_product[LOW_WIDTH-1:0]};
  end

endmodule
