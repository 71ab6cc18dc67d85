// Sum of several rows modulo 2^WIDTH, as a carry-save tree and one final add
module cce_row_sum #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           total
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  cce_csa_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign total = sum + carry;

endmodule
