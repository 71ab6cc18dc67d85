// Shared integer cube root: the largest q in 0..1023 with c * q^3 <= dw * 2^19, two bits
// per cycle in five cycles after start. We keep c*Q^3, 3c*Q^2 and 3c*Q for the root Q
// found so far, so the three trials c*(4Q+d)^3 for d = 1, 2, 3 and the next values are
// sums of shifted registers. The bound is consumed from the top, six bits per cycle, so
// each trial is compared with the bound shifted right by the weight of the remaining digits.
// A reservation counter tells the lanes when a congestion event may issue.
module cce_cbrt (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [1:0]  reserve,
  output logic        free,
  input  logic        start,
  input  logic [9:0]  c,
  input  logic [31:0] dw,
  output logic [9:0]  root
);

  import cce_pkg::*;

  localparam int STEPS = 5;

  // reservation and step counters, clocked only while a root is reserved or running
  logic [3:0] reserve_count;
  logic [2:0] steps_left;
  logic       running;
  logic       count_enable;
  logic       count_clk;

  assign count_enable = core_rst | (|reserve) | (|reserve_count) | start | running;

  cce_icg #(.DRIVE(1)) u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      reserve_count <= '0;
    end else if (reserve != 2'b00) begin
      reserve_count <= 4'(CBRT_RESERVE - 1);
    end else if (reserve_count != '0) begin
      reserve_count <= reserve_count - 4'd1;
    end
  end

  assign free = (reserve_count == '0);

  // step counter
  logic       first_step;

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= 3'(STEPS);
    end else if (running) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  assign running = (steps_left != '0);
  assign first_step = (steps_left == 3'(STEPS));

  // multiples of c, fixed for one root
  logic        multiple_clk;
  logic [9:0]  c_one;
  logic [11:0] c_three;
  logic [13:0] c_nine;
  logic [14:0] c_twenty_seven;

  cce_icg #(.DRIVE(2)) u_multiple_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    c_one <= c;
    c_three <= {1'b0, c, 1'b0} + 12'(c);
    c_nine <= {1'b0, c, 3'b000} + 14'(c);
    c_twenty_seven <= {1'b0, c, 4'b0000} + {2'b00, c, 3'b000} + {4'b0000, c, 1'b0} + 15'(c);
  end

  // iteration registers
  logic        iterate_clk;
  logic [9:0]  root_partial;
  logic [39:0] cube;
  logic [31:0] square_three;
  logic [21:0] linear_three;
  logic [39:0] window;
  logic        window_large;
  logic [4:0]  bound_low;

  // trials c*(4Q+d)^3 = 64 cube + 16 d square_three + 4 d^2 linear_three + d^3 c
  logic [39:0] cube_shifted;
  logic [39:0] trial_one;
  logic [39:0] trial_two;
  logic [39:0] trial_three;
  logic [41:0] margin_one;
  logic [41:0] margin_two;
  logic [41:0] margin_three;
  logic        accept_one;
  logic        accept_two;
  logic        accept_three;

  assign cube_shifted = {cube[33:0], 6'd0};
  assign trial_one = cube_shifted + 40'({square_three, 4'd0}) + 40'({linear_three, 2'd0}) + 40'(c_one);
  assign trial_two = cube_shifted + 40'({square_three, 5'd0}) + 40'({linear_three, 4'd0}) + 40'({c_one, 3'd0});
  assign trial_three = cube_shifted + 40'({square_three, 5'd0}) + 40'({square_three, 4'd0}) + 40'({linear_three, 5'd0}) + 40'({linear_three, 2'd0}) + 40'(c_twenty_seven);

  // window minus trial, all in one sum so the sign comes from one carry chain
  assign margin_one = 42'(window) - 42'(cube_shifted) - 42'({square_three, 4'd0}) - 42'({linear_three, 2'd0}) - 42'(c_one);
  assign margin_two = 42'(window) - 42'(cube_shifted) - 42'({square_three, 5'd0}) - 42'({linear_three, 4'd0}) - 42'({c_one, 3'd0});
  assign margin_three = 42'(window) - 42'(cube_shifted) - 42'({square_three, 5'd0}) - 42'({square_three, 4'd0}) - 42'({linear_three, 5'd0}) - 42'({linear_three, 2'd0}) - 42'(c_twenty_seven);

  assign accept_one = window_large || !margin_one[41];
  assign accept_two = window_large || !margin_two[41];
  assign accept_three = window_large || !margin_three[41];

  // next values for the chosen digit
  logic [1:0]  digit;
  logic [39:0] next_cube;
  logic [31:0] next_square_three;
  logic [21:0] next_linear_three;
  logic [39:0] next_window;

  always_comb begin
    if (accept_three) begin
      digit = 2'd3;
      next_cube = trial_three;
      next_square_three = {square_three[27:0], 4'd0} + 32'({linear_three, 4'd0}) + 32'({linear_three, 3'd0}) + 32'(c_twenty_seven);
      next_linear_three = {linear_three[19:0], 2'd0} + 22'(c_nine);
    end else if (accept_two) begin
      digit = 2'd2;
      next_cube = trial_two;
      next_square_three = {square_three[27:0], 4'd0} + 32'({linear_three, 4'd0}) + 32'({c_three, 2'd0});
      next_linear_three = {linear_three[19:0], 2'd0} + 22'({c_three, 1'b0});
    end else if (accept_one) begin
      digit = 2'd1;
      next_cube = trial_one;
      next_square_three = {square_three[27:0], 4'd0} + 32'({linear_three, 3'd0}) + 32'(c_three);
      next_linear_three = {linear_three[19:0], 2'd0} + 22'(c_three);
    end else begin
      digit = 2'd0;
      next_cube = cube_shifted;
      next_square_three = {square_three[27:0], 4'd0};
      next_linear_three = {linear_three[19:0], 2'd0};
    end
  end

  // The first step takes dw[4:0] as the next bound bits, later steps take zeros.
  assign next_window = {window[33:0], (first_step ? {bound_low, 1'b0} : 6'd0)};

  cce_icg #(.DRIVE(4)) u_iterate_gate (
    .clk(clk),
    .enable(start || running),
    .test_enable(scan_en),
    .gated_clk(iterate_clk)
  );

  always_ff @(posedge iterate_clk) begin
    if (start) begin
      root_partial <= '0;
      cube <= '0;
      square_three <= '0;
      linear_three <= '0;
      window <= 40'(dw[31:5]);
      window_large <= 1'b0;
      bound_low <= dw[4:0];
    end else begin
      root_partial <= {root_partial[7:0], digit};
      cube <= next_cube;
      square_three <= next_square_three;
      linear_three <= next_linear_three;
      window <= next_window;
      window_large <= window_large || (window[39:34] != 6'd0);
    end
  end

  assign root = root_partial;

  // sharing rules of the lanes
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (reserve != 2'b11) else $error("cube root reserved by both lanes in one cycle");
      assert (free || (reserve == 2'b00)) else $error("cube root reserved while busy");
      assert (!(start && running)) else $error("cube root started while running");
    end
  end

endmodule
