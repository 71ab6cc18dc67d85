// Shared integer cube root: the largest q in 0..2^22-1 with cs * q^3 <= dw * 2^38, two bits
// per cycle in eleven cycles after start. The bound dw * 2^38 is consumed from the top, six
// bits per cycle, so each trial is compared with the bound shifted right by the weight of the
// remaining digits. We keep that shifted bound less cs*Q^3 (the remainder), 3cs*Q^2 and 3cs*Q
// for the root Q found so far. The next six bits of the bound extend the remainder to
// V = 64 remainder + bits, and the trial of digit d = 1, 2, 3 passes when V is at least
// cs*(4Q+d)^3 - 64 cs*Q^3 = 16d 3cs*Q^2 + 4d^2 3cs*Q + d^3 cs, a sum of shifted registers.
// The scale cs is 421 times the constant c. For c >= 1 the remainder and 3cs*Q^2 stay below
// 2^51 and 3cs*Q below 2^36 in every step whose values are used again (the values after the
// last step are not), so the registers hold them exactly. For cs = 0 every trial subtracts 0
// and passes, whatever the remainder wraps to, so the root is 2^22 - 1.
// A reservation counter tells the lanes when a congestion event may issue.
module cce_cbrt (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [1:0]  reserve,
  output logic        free,
  input  logic        start,
  input  logic [18:0] scale,
  input  logic [31:0] dw,
  output logic [21:0] root
);

  import cce_pkg::*;

  // reservation and step counters, clocked only while a root is reserved or running
  logic [3:0] reserve_count;
  logic [3:0] steps_left;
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
  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= 4'(CBRT_STEPS);
    end else if (running) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign running = (steps_left != '0);

  // multiples of cs, fixed for one root
  logic        multiple_clk;
  logic [18:0] scale_one;
  logic [20:0] scale_three;
  logic [22:0] scale_nine;
  logic [23:0] scale_twenty_seven;
  logic [23:0] twenty_seven_sum;

  // 27 cs = 16 cs + 8 cs + 2 cs + cs
  cce_row_sum #(.ROWS(4), .WIDTH(24)) u_twenty_seven (
    .rows({24'({scale, 4'd0}), 24'({scale, 3'd0}), 24'({scale, 1'b0}), 24'(scale)}),
    .total(twenty_seven_sum)
  );

  cce_icg #(.DRIVE(2)) u_multiple_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    scale_one <= scale;
    scale_three <= {1'b0, scale, 1'b0} + 21'(scale);
    scale_nine <= {1'b0, scale, 3'b000} + 23'(scale);
    scale_twenty_seven <= twenty_seven_sum;
  end

  // iteration registers
  logic        iterate_clk;
  logic [21:0] root_partial;
  logic [50:0] remainder;
  logic [50:0] square_three;
  logic [35:0] linear_three;
  logic [27:0] bound_low;

  // V and its margins over the three trials, each in one sum so that the sign comes from one
  // carry chain; V and every subtrahend are below 2^57
  logic [56:0] extended;
  logic [57:0] margin_one;
  logic [57:0] margin_two;
  logic [57:0] margin_three;
  logic        accept_one;
  logic        accept_two;
  logic        accept_three;

  assign extended = {remainder, bound_low[27:22]};

  // Each margin is V plus the inverted subtrahends plus one for each of them, which is
  // V less the subtrahends modulo 2^58.
  cce_row_sum #(.ROWS(5), .WIDTH(58)) u_margin_one (
    .rows({58'(extended), ~58'({square_three, 4'd0}), ~58'({linear_three, 2'd0}), ~58'(scale_one), 58'd3}),
    .total(margin_one)
  );

  cce_row_sum #(.ROWS(5), .WIDTH(58)) u_margin_two (
    .rows({58'(extended), ~58'({square_three, 5'd0}), ~58'({linear_three, 4'd0}), ~58'({scale_one, 3'd0}), 58'd3}),
    .total(margin_two)
  );

  cce_row_sum #(.ROWS(7), .WIDTH(58)) u_margin_three (
    .rows({58'(extended), ~58'({square_three, 5'd0}), ~58'({square_three, 4'd0}), ~58'({linear_three, 5'd0}), ~58'({linear_three, 2'd0}), ~58'(scale_twenty_seven), 58'd5}),
    .total(margin_three)
  );

  assign accept_one = !margin_one[57];
  assign accept_two = !margin_two[57];
  assign accept_three = !margin_three[57];

  // Next values for each digit, kept to the widths of the registers. They are formed beside
  // the margins, from the registers alone, so that the chosen digit only selects among them.
  logic [50:0] square_three_one;
  logic [50:0] square_three_two;
  logic [50:0] square_three_three;
  logic [35:0] linear_three_one;
  logic [35:0] linear_three_two;
  logic [35:0] linear_three_three;

  cce_row_sum #(.ROWS(3), .WIDTH(51)) u_square_three_one (
    .rows({{square_three[46:0], 4'd0}, 51'({linear_three, 3'd0}), 51'(scale_three)}),
    .total(square_three_one)
  );

  cce_row_sum #(.ROWS(3), .WIDTH(51)) u_square_three_two (
    .rows({{square_three[46:0], 4'd0}, 51'({linear_three, 4'd0}), 51'({scale_three, 2'd0})}),
    .total(square_three_two)
  );

  cce_row_sum #(.ROWS(4), .WIDTH(51)) u_square_three_three (
    .rows({{square_three[46:0], 4'd0}, 51'({linear_three, 4'd0}), 51'({linear_three, 3'd0}), 51'(scale_twenty_seven)}),
    .total(square_three_three)
  );

  assign linear_three_one = {linear_three[33:0], 2'd0} + 36'(scale_three);
  assign linear_three_two = {linear_three[33:0], 2'd0} + 36'({scale_three, 1'b0});
  assign linear_three_three = {linear_three[33:0], 2'd0} + 36'(scale_nine);

  // The largest digit whose trial passes, one-hot. The subtrahend grows with d, so a trial
  // that passes for d also passes for every smaller d.
  logic        take_zero;
  logic        take_one;
  logic        take_two;
  logic        take_three;
  logic [1:0]  digit;
  logic [50:0] next_remainder;
  logic [50:0] next_square_three;
  logic [35:0] next_linear_three;

  assign take_three = accept_three;
  assign take_two = accept_two & ~accept_three;
  assign take_one = accept_one & ~accept_two;
  assign take_zero = ~accept_one;
  assign digit = {accept_two, accept_three | take_one};

  assign next_remainder = ({51{take_three}} & margin_three[50:0])
                        | ({51{take_two}} & margin_two[50:0])
                        | ({51{take_one}} & margin_one[50:0])
                        | ({51{take_zero}} & extended[50:0]);
  assign next_square_three = ({51{take_three}} & square_three_three)
                           | ({51{take_two}} & square_three_two)
                           | ({51{take_one}} & square_three_one)
                           | ({51{take_zero}} & {square_three[46:0], 4'd0});
  assign next_linear_three = ({36{take_three}} & linear_three_three)
                           | ({36{take_two}} & linear_three_two)
                           | ({36{take_one}} & linear_three_one)
                           | ({36{take_zero}} & {linear_three[33:0], 2'd0});

  cce_icg #(.DRIVE(4)) u_iterate_gate (
    .clk(clk),
    .enable(start || running),
    .test_enable(scan_en),
    .gated_clk(iterate_clk)
  );

  // The start takes dw[31:28] as the first remainder, since no digit has been found yet, and
  // keeps dw[27:0] to be consumed six bits per step; after the fifth step only zeros follow.
  always_ff @(posedge iterate_clk) begin
    if (start) begin
      root_partial <= '0;
      remainder <= 51'(dw[31:28]);
      square_three <= '0;
      linear_three <= '0;
      bound_low <= dw[27:0];
    end else begin
      root_partial <= {root_partial[19:0], digit};
      remainder <= next_remainder;
      square_three <= next_square_three;
      linear_three <= next_linear_three;
      bound_low <= {bound_low[21:0], 6'd0};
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
