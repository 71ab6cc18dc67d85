// Partial products of an unsigned product a * b in radix-4 digits of b. Each pair of bits
// of b selects 0, a, 2a or 3a for its row, so the rows need no signs and no correction.
// The caller forms 3a once, with one add, and shares it between products of the same a.
module cce_digit_rows #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  localparam int WIDTH = A_WIDTH + B_WIDTH,
  localparam int ROWS = (B_WIDTH + 1) / 2
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [A_WIDTH+1:0]         a_three,
  input  logic [B_WIDTH-1:0]         b,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  logic [2*ROWS-1:0] b_padded;
  logic [A_WIDTH+1:0] a_once;
  logic [A_WIDTH+1:0] a_twice;

  assign b_padded = (2 * ROWS)'(b);
  assign a_once = (A_WIDTH + 2)'(a);
  assign a_twice = (A_WIDTH + 2)'({a, 1'b0});

  for (genvar digit = 0; digit < ROWS; digit++) begin : g_digit
    logic [1:0]         bits;
    logic               once;
    logic               twice;
    logic               thrice;
    logic [A_WIDTH+1:0] multiple;
    logic [WIDTH+1:0]   row;

    assign bits = b_padded[2*digit+1:2*digit];
    assign once = (bits == 2'd1);
    assign twice = (bits == 2'd2);
    assign thrice = (bits == 2'd3);
    assign multiple = ({(A_WIDTH + 2){once}} & a_once) | ({(A_WIDTH + 2){twice}} & a_twice) | ({(A_WIDTH + 2){thrice}} & a_three);
    assign row = (WIDTH + 2)'(multiple) << (2 * digit);
    assign rows[digit] = row[WIDTH-1:0];
  end

endmodule
