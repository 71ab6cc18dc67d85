// Pipelined 64/32 divider with a 32-bit quotient, radix-4 SRT with a carry-save remainder.
// The first stage normalizes the divisor by its leading-zero count, shifts the dividend
// alike, and flags a quotient of 2^32 or more (which includes a zero divisor). Eight stages
// then retire two digits in -2..+2 each, chosen from a 7-bit estimate of the shifted
// remainder and three divisor bits, and build the quotient and the quotient minus one by
// on-the-fly conversion. We start from half the dividend so the 16 digits stay in range,
// so the last stage doubles the digit sum and adds floor(remainder / divisor), which is -2..1,
// from the signs of the remainder alone and with the divisor added and subtracted.
module cce_div (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_dividend,
  input  logic [31:0] in_divisor,
  output logic [31:0] out_quotient
);

  import cce_pkg::*;

  localparam int STAGES = 8;
  localparam int REMAINDER_BITS = 35;
  localparam int SHIFTED_BITS = 37;

  // stage boundaries, index 0 is the normalize register
  logic [STAGES:0]                          stage_valid;
  logic [STAGES:0][REMAINDER_BITS-1:0]      remainder_sum;
  logic [STAGES:0][REMAINDER_BITS-1:0]      remainder_carry;
  logic [STAGES:0][31:0]                    divisor;
  logic [STAGES:0]                          overflow;
  logic [STAGES:0][31:0]                    dividend_low;
  logic [STAGES:0][31:0]                    quotient;
  logic [STAGES:0][31:0]                    quotient_minus;

  // normalize
  logic [4:0]  leading_zeros;
  logic [31:0] divisor_normal;
  logic [63:0] dividend_normal;
  logic        overflow_detect;
  logic        normal_clk;
  logic [31:0] normal_divisor;
  logic [31:0] normal_dividend_high;
  logic [31:0] normal_dividend_low;
  logic        normal_overflow;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (in_divisor[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign divisor_normal = in_divisor << leading_zeros;
  assign dividend_normal = in_dividend << leading_zeros;
  assign overflow_detect = (in_dividend[63:32] >= in_divisor);

  cce_icg #(.DRIVE(4)) u_normal_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_divisor <= divisor_normal;
    normal_dividend_high <= dividend_normal[63:32];
    normal_dividend_low <= dividend_normal[31:0];
    normal_overflow <= overflow_detect;
  end

  // Half the dividend enters as the first remainder, with one fraction bit.
  assign remainder_sum[0] = {3'b000, normal_dividend_high};
  assign remainder_carry[0] = '0;
  assign divisor[0] = normal_divisor;
  assign overflow[0] = normal_overflow;
  assign dividend_low[0] = normal_dividend_low;
  assign quotient[0] = '0;
  assign quotient_minus[0] = '1;

  // valid bits, clocked while a division is in the pipeline
  logic valid_enable;
  logic valid_clk;

  assign valid_enable = core_rst | in_valid | (|stage_valid);

  cce_icg #(.DRIVE(1)) u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
    end
  end

  // digit stages
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int QUOTIENT_BITS = 4 * k;
    localparam int LOW_BITS = 32 - 4 * k;

    logic [2:0][REMAINDER_BITS-1:0] step_sum;
    logic [2:0][REMAINDER_BITS-1:0] step_carry;
    logic [2:0][31:0]               step_quotient;
    logic [2:0][31:0]               step_quotient_minus;
    logic [6:0]                     threshold_plus_two;
    logic [6:0]                     threshold_plus_one;
    logic [6:0]                     threshold_zero;
    logic [6:0]                     threshold_minus_one;
    logic [SHIFTED_BITS-1:0]        divisor_twice;
    logic [SHIFTED_BITS-1:0]        divisor_four;
    logic                           stage_clk;
    logic [REMAINDER_BITS-1:0]      sum_register;
    logic [REMAINDER_BITS-1:0]      carry_register;
    logic [31:0]                    divisor_register;
    logic                           overflow_register;
    logic [QUOTIENT_BITS-1:0]       quotient_register;
    logic [QUOTIENT_BITS-1:0]       quotient_minus_register;

    // selection constants in units of 1/16, by the divisor interval
    always_comb begin
      case (divisor[k-1][30:28])
        3'd0: begin
          threshold_plus_two = 7'sd12;
          threshold_plus_one = 7'sd4;
          threshold_zero = -7'sd4;
          threshold_minus_one = -7'sd13;
        end
        3'd1: begin
          threshold_plus_two = 7'sd14;
          threshold_plus_one = 7'sd4;
          threshold_zero = -7'sd6;
          threshold_minus_one = -7'sd15;
        end
        3'd2: begin
          threshold_plus_two = 7'sd15;
          threshold_plus_one = 7'sd4;
          threshold_zero = -7'sd6;
          threshold_minus_one = -7'sd16;
        end
        3'd3: begin
          threshold_plus_two = 7'sd16;
          threshold_plus_one = 7'sd4;
          threshold_zero = -7'sd6;
          threshold_minus_one = -7'sd18;
        end
        3'd4: begin
          threshold_plus_two = 7'sd18;
          threshold_plus_one = 7'sd6;
          threshold_zero = -7'sd8;
          threshold_minus_one = -7'sd20;
        end
        3'd5: begin
          threshold_plus_two = 7'sd20;
          threshold_plus_one = 7'sd6;
          threshold_zero = -7'sd8;
          threshold_minus_one = -7'sd20;
        end
        3'd6: begin
          threshold_plus_two = 7'sd20;
          threshold_plus_one = 7'sd8;
          threshold_zero = -7'sd8;
          threshold_minus_one = -7'sd22;
        end
        default: begin
          threshold_plus_two = 7'sd24;
          threshold_plus_one = 7'sd8;
          threshold_zero = -7'sd8;
          threshold_minus_one = -7'sd24;
        end
      endcase
    end

    assign divisor_twice = {4'b0000, divisor[k-1], 1'b0};
    assign divisor_four = {3'b000, divisor[k-1], 2'b00};

    assign step_sum[0] = remainder_sum[k-1];
    assign step_carry[0] = remainder_carry[k-1];
    assign step_quotient[0] = quotient[k-1];
    assign step_quotient_minus[0] = quotient_minus[k-1];

    for (genvar j = 0; j < 2; j++) begin : g_digit
      logic [SHIFTED_BITS-1:0] shifted_sum;
      logic [SHIFTED_BITS-1:0] shifted_carry;
      logic [6:0]              estimate;
      logic                    select_two;
      logic                    select_one;
      logic                    positive;
      logic                    negative;
      logic [SHIFTED_BITS-1:0] multiple;
      logic [SHIFTED_BITS-1:0] addend;
      logic [SHIFTED_BITS-1:0] next_sum;
      logic [SHIFTED_BITS-1:0] next_carry;
      logic [1:0]              digit_low;
      logic [1:0]              digit_minus_low;

      // shift by four and append the next two dividend bits
      assign shifted_sum = {step_sum[j], dividend_low[k-1][31-2*j:30-2*j]};
      assign shifted_carry = {step_carry[j], 2'b00};

      // digit selection from the top seven bits of each vector
      assign estimate = shifted_sum[SHIFTED_BITS-2:SHIFTED_BITS-8] + shifted_carry[SHIFTED_BITS-2:SHIFTED_BITS-8];
      assign select_two = ($signed(estimate) >= $signed(threshold_plus_two)) || ($signed(estimate) < $signed(threshold_minus_one));
      assign positive = ($signed(estimate) >= $signed(threshold_plus_one));
      assign negative = ($signed(estimate) < $signed(threshold_zero));
      assign select_one = (positive || negative) && !select_two;

      // subtract the digit times the divisor
      assign multiple = ({SHIFTED_BITS{select_two}} & divisor_four) | ({SHIFTED_BITS{select_one}} & divisor_twice);
      assign addend = multiple ^ {SHIFTED_BITS{positive}};
      assign next_sum = shifted_sum ^ shifted_carry ^ addend;
      assign next_carry = {(shifted_sum[SHIFTED_BITS-2:0] & shifted_carry[SHIFTED_BITS-2:0]) | (shifted_sum[SHIFTED_BITS-2:0] & addend[SHIFTED_BITS-2:0]) | (shifted_carry[SHIFTED_BITS-2:0] & addend[SHIFTED_BITS-2:0]), positive};
      assign step_sum[j+1] = next_sum[REMAINDER_BITS-1:0];
      assign step_carry[j+1] = next_carry[REMAINDER_BITS-1:0];

      // on-the-fly conversion, digit and digit minus one in two bits
      assign digit_low = {select_two || negative, select_one};
      assign digit_minus_low = {!(positive || select_two), !select_one};
      assign step_quotient[j+1] = (negative) ? {step_quotient_minus[j][29:0], digit_low} : {step_quotient[j][29:0], digit_low};
      assign step_quotient_minus[j+1] = (positive) ? {step_quotient[j][29:0], digit_minus_low} : {step_quotient_minus[j][29:0], digit_minus_low};
    end

    cce_icg #(.DRIVE(4)) u_stage_gate (
      .clk(clk),
      .enable(stage_valid[k-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sum_register <= step_sum[2];
      carry_register <= step_carry[2];
      divisor_register <= divisor[k-1];
      overflow_register <= overflow[k-1];
      quotient_register <= step_quotient[2][QUOTIENT_BITS-1:0];
      quotient_minus_register <= step_quotient_minus[2][QUOTIENT_BITS-1:0];
    end

    assign remainder_sum[k] = sum_register;
    assign remainder_carry[k] = carry_register;
    assign divisor[k] = divisor_register;
    assign overflow[k] = overflow_register;
    assign quotient[k] = 32'(quotient_register);
    assign quotient_minus[k] = 32'(quotient_minus_register);

    if (LOW_BITS > 0) begin : g_low
      logic [LOW_BITS-1:0] low_register;

      always_ff @(posedge stage_clk) begin
        low_register <= dividend_low[k-1][27:28-LOW_BITS];
      end

      assign dividend_low[k] = {low_register, (32 - LOW_BITS)'(0)};
    end else begin : g_no_low
      assign dividend_low[k] = '0;
    end
  end

  // correction from the signs of the remainder, and with the divisor subtracted and added
  logic [REMAINDER_BITS-1:0] final_sum;
  logic [REMAINDER_BITS-1:0] final_carry;
  logic [REMAINDER_BITS-1:0] divisor_wide;
  logic [REMAINDER_BITS-1:0] remainder_total;
  logic [REMAINDER_BITS-1:0] remainder_less;
  logic [REMAINDER_BITS-1:0] remainder_more;
  logic                      at_least_divisor;
  logic                      not_negative;
  logic                      at_least_minus_divisor;
  logic [31:0]               corrected;
  logic                      output_clk;

  assign final_sum = remainder_sum[STAGES];
  assign final_carry = remainder_carry[STAGES];
  assign divisor_wide = {3'b000, divisor[STAGES]};
  assign remainder_total = final_sum + final_carry;
  assign remainder_less = final_sum + final_carry + ~divisor_wide + 1'b1;
  assign remainder_more = final_sum + final_carry + divisor_wide;
  assign at_least_divisor = !remainder_less[REMAINDER_BITS-1];
  assign not_negative = !remainder_total[REMAINDER_BITS-1];
  assign at_least_minus_divisor = !remainder_more[REMAINDER_BITS-1];

  always_comb begin
    if (overflow[STAGES]) begin
      corrected = '1;
    end else if (not_negative) begin
      corrected = {quotient[STAGES][30:0], at_least_divisor};
    end else begin
      corrected = {quotient_minus[STAGES][30:0], at_least_minus_divisor};
    end
  end

  cce_icg #(.DRIVE(2)) u_output_gate (
    .clk(clk),
    .enable(stage_valid[STAGES]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_quotient <= corrected;
  end

endmodule
