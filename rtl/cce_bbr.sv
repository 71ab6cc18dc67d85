// BBR update, from the state register (s3) to the result registers (s23).
// In s3 the delivery-rate divide starts, and the minimum-RTT filter, the gain cycle and all
// stamp comparisons of the bandwidth filter are done, since none of them needs the rate.
// In s13 the rate is compared with the three samples and the filter is updated; the gain
// multiplies follow in s14-s15 and s16-s17, and the window floor in s18.
// Events of one lane are at least two cycles apart, so a register loaded at the end of a
// stage holds its event for two stages; each carried value passes one bank every two stages.
module cce_bbr (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  cce_pkg::ack_t in_ack,
  input  logic [127:0] in_state,
  input  logic [127:0] in_filter,
  input  cce_pkg::consts_t in_consts,
  output logic [127:0] out_state,
  output logic [127:0] out_filter,
  output logic         div_valid,
  output logic [63:0]  div_dividend,
  output logic [31:0]  div_divisor,
  input  logic [31:0]  div_quotient
);

  import cce_pkg::*;

  // bank n is loaded at the end of stage 3 + 2n
  localparam int BANKS = 9;

  // valid bits by stage, clocked while an event is in the pipeline
  logic [21:4]  stage_valid;
  logic [13:4]  sample_valid;
  logic         sample;
  logic         valid_enable;
  logic         valid_clk;

  assign sample = in_valid && (in_ack.rtt != 20'd0);
  assign valid_enable = core_rst | in_valid | (|stage_valid) | (|sample_valid);

  cce_icg #(.DRIVE(2)) u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      sample_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[20:4], in_valid};
      sample_valid <= {sample_valid[12:4], sample};
    end
  end

  // s3: delivery rate divide
  assign div_valid = sample;
  assign div_dividend = {24'd0, in_ack.delivered, 8'd0};
  assign div_divisor = {12'd0, in_ack.rtt};

  // s3: minimum RTT
  logic [19:0] state_min_rtt;
  logic [19:0] state_min_rtt_stamp;
  logic [19:0] state_cycle_stamp;
  logic [2:0]  state_cycle_index;
  logic [19:0] rtt_age;
  logic        rtt_expired;
  logic        take_rtt;
  logic [19:0] new_min_rtt;
  logic [19:0] new_min_rtt_stamp;

  assign state_min_rtt = in_state[75:56];
  assign state_min_rtt_stamp = in_state[95:76];
  assign state_cycle_stamp = in_state[115:96];
  assign state_cycle_index = in_state[118:116];

  assign rtt_age = in_ack.arrival - state_min_rtt_stamp;
  assign rtt_expired = (rtt_age > in_consts.rtt_window);
  assign take_rtt = sample && ((in_ack.rtt < state_min_rtt) || rtt_expired);
  assign new_min_rtt = take_rtt ? in_ack.rtt : state_min_rtt;
  assign new_min_rtt_stamp = take_rtt ? in_ack.arrival : state_min_rtt_stamp;

  // s3: gain cycle, compared with both candidates of the new minimum RTT
  logic [19:0] phase_age;
  logic        advance;
  logic [2:0]  new_cycle_index;
  logic [19:0] new_cycle_stamp;
  logic [9:0]  gain_same;
  logic [9:0]  gain_next;

  assign phase_age = in_ack.arrival - state_cycle_stamp;
  assign advance = take_rtt ? (phase_age > in_ack.rtt) : (phase_age > state_min_rtt);
  assign new_cycle_index = state_cycle_index + 3'(advance);
  assign new_cycle_stamp = advance ? in_ack.arrival : state_cycle_stamp;
  // both gains are carried, and the advance selects one after the first bank
  assign gain_same = in_consts.gain[state_cycle_index];
  assign gain_next = in_consts.gain[state_cycle_index + 3'd1];

  // s3: stamp comparisons of the bandwidth filter
  logic [15:0] now;
  logic [15:0] window;
  logic [15:0] stamp0;
  logic [15:0] stamp1;
  logic [15:0] stamp2;
  logic [15:0] age0;
  logic [15:0] age1;
  logic [15:0] age2;
  logic [8:0]  stamp_flags;

  assign now = in_ack.arrival[19:4];
  assign window = in_consts.bw_window;
  assign stamp0 = in_filter[39:24];
  assign stamp1 = in_filter[79:64];
  assign stamp2 = in_filter[119:104];
  assign age0 = now - stamp0;
  assign age1 = now - stamp1;
  assign age2 = now - stamp2;

  localparam int FLAG_STALE = 0;
  localparam int FLAG_AGE0 = 1;
  localparam int FLAG_AGE1 = 2;
  localparam int FLAG_QUARTER = 3;
  localparam int FLAG_HALF = 4;
  localparam int FLAG_ONE_ZERO = 5;
  localparam int FLAG_NOW_ZERO = 6;
  localparam int FLAG_TWO_ONE = 7;
  localparam int FLAG_NOW_ONE = 8;

  assign stamp_flags[FLAG_STALE] = (age2 > window);
  assign stamp_flags[FLAG_AGE0] = (age0 > window);
  assign stamp_flags[FLAG_AGE1] = (age1 > window);
  assign stamp_flags[FLAG_QUARTER] = (age0 > {2'b00, window[15:2]});
  assign stamp_flags[FLAG_HALF] = (age0 > {1'b0, window[15:1]});
  assign stamp_flags[FLAG_ONE_ZERO] = (stamp1 == stamp0);
  assign stamp_flags[FLAG_NOW_ZERO] = (now == stamp0);
  assign stamp_flags[FLAG_TWO_ONE] = (stamp2 == stamp1);
  assign stamp_flags[FLAG_NOW_ONE] = (now == stamp1);

  // carried banks
  logic [BANKS-1:0][62:0]  time_bank;
  logic [BANKS-1:0][31:0]  min_cwnd_bank;
  logic [BANKS-1:0][9:0]   gain_bank;
  logic [BANKS-1:0][9:0]   cwnd_gain_bank;
  logic [BANKS-1:0][119:0] filter_bank;
  logic [BANKS-1:0][8:0]   flags_bank;
  logic [BANKS-1:0][15:0]  now_bank;
  logic [119:0]            new_filter;
  logic [23:0]             new_bandwidth;
  logic [23:0]             bandwidth_s14;

  for (genvar n = 0; n < BANKS; n++) begin : g_bank
    localparam int STAGE = 3 + 2 * n;
    logic bank_clk;
    logic bank_enable;

    if (n == 0) begin : g_first_enable
      assign bank_enable = in_valid;
    end else begin : g_stage_enable
      assign bank_enable = stage_valid[STAGE];
    end

    cce_icg #(.DRIVE(4)) u_gate (
      .clk(clk),
      .enable(bank_enable),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    // minimum RTT, its stamp, cycle stamp and index, to the result in s21
    logic [62:0] time_register;

    always_ff @(posedge bank_clk) begin
      time_register <= (n == 0) ? {new_cycle_index, new_cycle_stamp, new_min_rtt_stamp, new_min_rtt} : time_bank[(n == 0) ? 0 : n - 1];
    end

    assign time_bank[n] = time_register;

    // window floor to s18, window gain to s16, pacing gain to s14
    if (STAGE <= 17) begin : g_floor
      logic [31:0] min_cwnd_register;

      always_ff @(posedge bank_clk) begin
        min_cwnd_register <= (n == 0) ? in_consts.min_cwnd : min_cwnd_bank[(n == 0) ? 0 : n - 1];
      end

      assign min_cwnd_bank[n] = min_cwnd_register;
    end else begin : g_no_floor
      assign min_cwnd_bank[n] = '0;
    end

    if (STAGE <= 15) begin : g_cwnd_gain
      logic [9:0] cwnd_gain_register;

      always_ff @(posedge bank_clk) begin
        cwnd_gain_register <= (n == 0) ? in_consts.cwnd_gain : cwnd_gain_bank[(n == 0) ? 0 : n - 1];
      end

      assign cwnd_gain_bank[n] = cwnd_gain_register;
    end else begin : g_no_cwnd_gain
      assign cwnd_gain_bank[n] = '0;
    end

    if (n == 0) begin : g_gain_first
      logic [20:0] gain_choice_register;

      always_ff @(posedge bank_clk) begin
        gain_choice_register <= {advance, gain_next, gain_same};
      end

      assign gain_bank[n] = gain_choice_register[20] ? gain_choice_register[19:10] : gain_choice_register[9:0];
    end else if (STAGE <= 13) begin : g_gain
      logic [9:0] gain_register;

      always_ff @(posedge bank_clk) begin
        gain_register <= gain_bank[n-1];
      end

      assign gain_bank[n] = gain_register;
    end else begin : g_no_gain
      assign gain_bank[n] = '0;
    end

    // samples read in and their stamp comparisons to s13, then the new samples to s21
    logic [119:0] filter_register;

    if (STAGE <= 11) begin : g_filter_read
      logic [8:0]  flags_register;
      logic [15:0] now_register;

      always_ff @(posedge bank_clk) begin
        filter_register <= (n == 0) ? in_filter[119:0] : filter_bank[(n == 0) ? 0 : n - 1];
        flags_register <= (n == 0) ? stamp_flags : flags_bank[(n == 0) ? 0 : n - 1];
        now_register <= (n == 0) ? now : now_bank[(n == 0) ? 0 : n - 1];
      end

      assign flags_bank[n] = flags_register;
      assign now_bank[n] = now_register;
    end else if (STAGE == 13) begin : g_filter_update
      logic [23:0] bandwidth_register;

      always_ff @(posedge bank_clk) begin
        filter_register <= new_filter;
        bandwidth_register <= new_bandwidth;
      end

      assign bandwidth_s14 = bandwidth_register;
      assign flags_bank[n] = '0;
      assign now_bank[n] = '0;
    end else begin : g_filter_new
      always_ff @(posedge bank_clk) begin
        filter_register <= filter_bank[n-1];
      end

      assign flags_bank[n] = '0;
      assign now_bank[n] = '0;
    end

    assign filter_bank[n] = filter_register;
  end

  // s13: the rate against the three samples
  localparam int READ_BANK = 4;
  localparam int UPDATE_BANK = 5;

  logic [23:0] rate;
  logic [39:0] rate_sample;
  logic [39:0] sample0;
  logic [39:0] sample1;
  logic [39:0] sample2;
  logic [8:0]  flags;
  logic        above0;
  logic        above1;
  logic        above2;
  logic [39:0] kept1;
  logic [39:0] kept2;
  logic [39:0] next0;
  logic [39:0] next1;
  logic [39:0] next2;

  assign rate = (div_quotient[31:24] != 8'd0) ? 24'hFF_FFFF : div_quotient[23:0];
  assign rate_sample = {now_bank[READ_BANK], rate};
  assign sample0 = filter_bank[READ_BANK][39:0];
  assign sample1 = filter_bank[READ_BANK][79:40];
  assign sample2 = filter_bank[READ_BANK][119:80];
  assign flags = flags_bank[READ_BANK];

  // the unsaturated quotient compares alike, since no sample exceeds 2^24 - 1
  assign above0 = (div_quotient >= {8'd0, sample0[23:0]});
  assign above1 = (div_quotient >= {8'd0, sample1[23:0]});
  assign above2 = (div_quotient >= {8'd0, sample2[23:0]});

  // samples 1 and 2 after the replacement by value
  assign kept1 = above1 ? rate_sample : sample1;
  assign kept2 = (above1 || above2) ? rate_sample : sample2;

  always_comb begin
    if (above0 || flags[FLAG_STALE]) begin
      next0 = rate_sample;
      next1 = rate_sample;
      next2 = rate_sample;
    end else if (flags[FLAG_AGE0]) begin
      if (!above1 && flags[FLAG_AGE1]) begin
        next0 = kept2;
        next1 = rate_sample;
        next2 = rate_sample;
      end else begin
        next0 = kept1;
        next1 = kept2;
        next2 = rate_sample;
      end
    end else if ((above1 ? flags[FLAG_NOW_ZERO] : flags[FLAG_ONE_ZERO]) && flags[FLAG_QUARTER]) begin
      next0 = sample0;
      next1 = rate_sample;
      next2 = rate_sample;
    end else if ((above1 || (above2 ? flags[FLAG_NOW_ONE] : flags[FLAG_TWO_ONE])) && flags[FLAG_HALF]) begin
      next0 = sample0;
      next1 = kept1;
      next2 = rate_sample;
    end else begin
      next0 = sample0;
      next1 = kept1;
      next2 = kept2;
    end
  end

  assign new_filter = sample_valid[13] ? {next2, next1, next0} : filter_bank[READ_BANK];
  assign new_bandwidth = sample_valid[13] ? next0[23:0] : sample0[23:0];

  // s14-s15: pacing and bdp products
  logic [33:0] pacing_product;
  logic [43:0] bdp_product;

  cce_mul #(.A_WIDTH(24), .B_WIDTH(10)) u_mul_pacing (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[14]),
    .a(bandwidth_s14),
    .b(gain_bank[UPDATE_BANK]),
    .product(pacing_product)
  );

  cce_mul #(.A_WIDTH(24), .B_WIDTH(20)) u_mul_bdp (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[14]),
    .a(bandwidth_s14),
    .b(time_bank[UPDATE_BANK][19:0]),
    .product(bdp_product)
  );

  // s16: saturations, and bdp times the window gain in s16-s17
  logic [23:0] pacing;
  logic [31:0] bdp;
  logic [41:0] window_product;

  assign pacing = (pacing_product[33:32] != 2'd0) ? 24'hFF_FFFF : pacing_product[31:8];
  assign bdp = (bdp_product[43:40] != 4'd0) ? 32'hFFFF_FFFF : bdp_product[39:8];

  cce_mul #(.A_WIDTH(32), .B_WIDTH(10)) u_mul_window (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[16]),
    .a(bdp),
    .b(cwnd_gain_bank[6]),
    .product(window_product)
  );

  // s18: window with its floor
  logic [31:0] scaled_window;
  logic [31:0] new_cwnd;

  assign scaled_window = (window_product[41:40] != 2'd0) ? 32'hFFFF_FFFF : window_product[39:8];
  assign new_cwnd = (scaled_window < min_cwnd_bank[7]) ? min_cwnd_bank[7] : scaled_window;

  // pacing from s16 and window from s18, to s21
  logic        late16_clk;
  logic        late18_clk;
  logic        late20_clk;
  logic [23:0] pacing_s17;
  logic [23:0] pacing_s19;
  logic [23:0] pacing_s21;
  logic [31:0] cwnd_s19;
  logic [31:0] cwnd_s21;

  cce_icg #(.DRIVE(2)) u_late16_gate (
    .clk(clk),
    .enable(stage_valid[16]),
    .test_enable(scan_en),
    .gated_clk(late16_clk)
  );

  always_ff @(posedge late16_clk) begin
    pacing_s17 <= pacing;
  end

  cce_icg #(.DRIVE(4)) u_late18_gate (
    .clk(clk),
    .enable(stage_valid[18]),
    .test_enable(scan_en),
    .gated_clk(late18_clk)
  );

  always_ff @(posedge late18_clk) begin
    pacing_s19 <= pacing_s17;
    cwnd_s19 <= new_cwnd;
  end

  cce_icg #(.DRIVE(4)) u_late20_gate (
    .clk(clk),
    .enable(stage_valid[20]),
    .test_enable(scan_en),
    .gated_clk(late20_clk)
  );

  always_ff @(posedge late20_clk) begin
    pacing_s21 <= pacing_s19;
    cwnd_s21 <= cwnd_s19;
  end

  // Result registers, loaded at the end of s21: the words are valid in s22 and s23 and
  // are replaced by the next event at the end of its s21, at the earliest our s23.
  logic        result_clk;
  logic [62:0] result_time;
  logic [23:0] result_pacing;
  logic [31:0] result_cwnd;
  logic [119:0] result_filter;

  cce_icg #(.DRIVE(4)) u_result_gate (
    .clk(clk),
    .enable(stage_valid[21]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_time <= time_bank[8];
    result_pacing <= pacing_s21;
    result_cwnd <= cwnd_s21;
    result_filter <= filter_bank[8];
  end

  assign out_state = {1'b1, 8'd0, result_time, result_pacing, result_cwnd};
  assign out_filter = {8'd0, result_filter};

  // the banks hold an event for two stages only
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && stage_valid[4])) else $error("BBR events less than two cycles apart");
    end
  end

endmodule
