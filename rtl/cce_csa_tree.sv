// Carry-save tree: reduces ROWS rows to a sum row and a carry row, whose sum equals the
// sum of the rows modulo 2^WIDTH. Each level takes the rows three at a time through a
// carry-save adder and passes the one or two left over to the next level unchanged.
// The rows of all levels sit in one array, level after level.
module cce_csa_tree #(
  parameter int ROWS = 4,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int first_row(input int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + rows_at(step);
    end
    return offset;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL_ROWS = first_row(LEVELS) + rows_at(LEVELS);

  logic [WIDTH-1:0] level_rows [TOTAL_ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_BASE = first_row(level);
    localparam int OUT_BASE = first_row(level + 1);
    localparam int GROUPS = rows_at(level) / 3;
    localparam int LEFT = rows_at(level) - 3 * GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      cce_csa #(.WIDTH(WIDTH)) u_csa (
        .x(level_rows[IN_BASE + 3 * group]),
        .y(level_rows[IN_BASE + 3 * group + 1]),
        .z(level_rows[IN_BASE + 3 * group + 2]),
        .sum(level_rows[OUT_BASE + 2 * group]),
        .carry(level_rows[OUT_BASE + 2 * group + 1])
      );
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign level_rows[OUT_BASE + 2 * GROUPS + row] = level_rows[IN_BASE + 3 * GROUPS + row];
    end
  end

  // final two rows
  localparam int LAST_BASE = first_row(LEVELS);

  assign sum = level_rows[LAST_BASE];

  if (rows_at(LEVELS) > 1) begin : g_two_left
    assign carry = level_rows[LAST_BASE + 1];
  end else begin : g_one_left
    assign carry = '0;
  end

endmodule
