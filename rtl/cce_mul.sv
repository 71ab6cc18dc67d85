// Two-stage unsigned multiplier. Operand b is cut into a low and a high half, and the
// first stage forms both partial products a * b_low and a * b_high, so each one is a
// multiplier of half the depth with its own final add. The second stage adds the high
// product, shifted by the width of the low half, to the low product.
// Each first-stage product is written out as rows of radix-4 digits, a carry-save tree and
// one final add, the form that synthesis builds for a product, so that the equivalence
// proof against the netlist finds the same inner nodes on both sides.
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

  localparam int LOW_ROWS = (LOW_WIDTH + 1) / 2;
  localparam int HIGH_ROWS = (HIGH_WIDTH + 1) / 2;

  logic [LOW_ROWS-1:0][A_WIDTH+LOW_WIDTH-1:0]   low_rows;
  logic [A_WIDTH+LOW_WIDTH-1:0]                 low_sum;
  logic [A_WIDTH+LOW_WIDTH-1:0]                 low_carry;
  logic [HIGH_ROWS-1:0][A_WIDTH+HIGH_WIDTH-1:0] high_rows;
  logic [A_WIDTH+HIGH_WIDTH-1:0]                high_sum;
  logic [A_WIDTH+HIGH_WIDTH-1:0]                high_carry;

  // partial products, with 3a shared by both halves
  logic [A_WIDTH+1:0] a_three;

  assign a_three = (A_WIDTH + 2)'({a, 1'b0}) + (A_WIDTH + 2)'(a);

  cce_digit_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(LOW_WIDTH)) u_low_rows (
    .a(a),
    .a_three(a_three),
    .b(b[LOW_WIDTH-1:0]),
    .rows(low_rows)
  );

  cce_csa_tree #(.ROWS(LOW_ROWS), .WIDTH(A_WIDTH + LOW_WIDTH)) u_low_tree (
    .rows(low_rows),
    .sum(low_sum),
    .carry(low_carry)
  );

  cce_digit_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(HIGH_WIDTH)) u_high_rows (
    .a(a),
    .a_three(a_three),
    .b(b[B_WIDTH-1:LOW_WIDTH]),
    .rows(high_rows)
  );

  cce_csa_tree #(.ROWS(HIGH_ROWS), .WIDTH(A_WIDTH + HIGH_WIDTH)) u_high_tree (
    .rows(high_rows),
    .sum(high_sum),
    .carry(high_carry)
  );

  cce_icg #(.DRIVE(PARTIAL_DRIVE)) u_partial_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_product <= low_sum + low_carry;
    high_product <= high_sum + high_carry;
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
