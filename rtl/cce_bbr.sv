// BBR update, from the state register (s3) to the result registers (s22).
// In s3 the delivery-rate divide starts, and the minimum-RTT filter, the gain cycle and all
// stamp comparisons of the bandwidth filter are done, since none of them needs the rate.
// The new minimum RTT, its stamp, the cycle stamp and index leave in s3 for the lane's slot
// buffer, which also takes the samples read in. The rate arrives in s13 and is registered;
// in s14 it is compared with the three samples read back from the slot, the new samples are
// written to the slot, and the gain is chosen by the new cycle index. The gain multiplies
// follow in s15-s16 and s17-s18, and the window floor in s19.
// Events of one lane are at least two cycles apart, so a register loaded at the end of a
// stage holds its event in the two stages that follow; each carried value passes one
// register every two stages. The constants are read from the event's bank in the stage
// that uses them.
module cce_bbr (
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  cce_pkg::ack_t      in_ack,
  input  logic [127:0]       in_state,
  input  logic [119:0]       in_filter,
  input  logic               in_bank,
  input  cce_pkg::consts_t   consts_bank0,
  input  cce_pkg::consts_t   consts_bank1,
  output logic [62:0]        slot_time,
  input  cce_pkg::bbr_slot_t sample_read,
  output logic               samples_write,
  output logic [119:0]       new_samples,
  output logic [23:0]        out_pacing,
  output logic [31:0]        out_cwnd,
  output logic               div_valid,
  output logic [63:0]        div_dividend,
  output logic [31:0]        div_divisor,
  input  logic [31:0]        div_quotient
);

  import cce_pkg::*;

  // carried register n is loaded at the end of stage 3 + 2n
  localparam int CARRIED = 6;
  localparam int SAMPLE_STAGE = 3 + 2 * CARRIED - 1;

  // valid bits by stage, clocked while an event is in the pipeline
  logic [21:4]  stage_valid;
  logic [SAMPLE_STAGE:4] sample_valid;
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
      sample_valid <= {sample_valid[SAMPLE_STAGE-1:4], sample};
    end
  end

  // s3: delivery rate divide
  assign div_valid = sample;
  assign div_dividend = {24'd0, in_ack.delivered, 8'd0};
  assign div_divisor = {12'd0, in_ack.rtt};

  consts_t consts;

  assign consts = in_bank ? consts_bank1 : consts_bank0;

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
  assign rtt_expired = (rtt_age > consts.rtt_window);
  assign take_rtt = sample && ((in_ack.rtt < state_min_rtt) || rtt_expired);
  assign new_min_rtt = take_rtt ? in_ack.rtt : state_min_rtt;
  assign new_min_rtt_stamp = take_rtt ? in_ack.arrival : state_min_rtt_stamp;

  // s3: gain cycle, compared with both candidates of the new minimum RTT
  logic [19:0] phase_age;
  logic        advance;
  logic [2:0]  new_cycle_index;
  logic [19:0] new_cycle_stamp;

  assign phase_age = in_ack.arrival - state_cycle_stamp;
  assign advance = take_rtt ? (phase_age > in_ack.rtt) : (phase_age > state_min_rtt);
  assign new_cycle_index = state_cycle_index + 3'(advance);
  assign new_cycle_stamp = advance ? in_ack.arrival : state_cycle_stamp;
  assign slot_time = {new_cycle_index, new_cycle_stamp, new_min_rtt_stamp, new_min_rtt};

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
  assign window = consts.bw_window;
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

  // now, the stamp flags and the bank, carried to s14
  logic [CARRIED-1:0][25:0] carried_bank;

  for (genvar n = 0; n < CARRIED; n++) begin : g_carried
    localparam int STAGE = 3 + 2 * n;
    logic        carried_clk;
    logic        carried_enable;
    logic [25:0] carried_register;

    if (n == 0) begin : g_first_enable
      assign carried_enable = in_valid;
    end else begin : g_stage_enable
      assign carried_enable = stage_valid[STAGE];
    end

    cce_icg #(.DRIVE(1)) u_gate (
      .clk(clk),
      .enable(carried_enable),
      .test_enable(scan_en),
      .gated_clk(carried_clk)
    );

    always_ff @(posedge carried_clk) begin
      carried_register <= (n == 0) ? {in_bank, stamp_flags, now} : carried_bank[(n == 0) ? 0 : n - 1];
    end

    assign carried_bank[n] = carried_register;
  end

  // s13: the rate is registered, with a flag for a quotient of 2^24 or more
  logic        rate_clk;
  logic        rate_large;
  logic [23:0] rate_low;

  cce_icg #(.DRIVE(2)) u_rate_gate (
    .clk(clk),
    .enable(sample_valid[SAMPLE_STAGE-1]),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_large <= (div_quotient[31:24] != 8'd0);
    rate_low <= div_quotient[23:0];
  end

  // s14: the rate against the three samples read back from the slot
  logic [15:0] now_s14;
  logic [8:0]  flags;
  logic        bank_s14;
  logic [23:0] rate;
  logic [39:0] rate_sample;
  logic [39:0] sample0;
  logic [39:0] sample1;
  logic [39:0] sample2;
  logic        above0;
  logic        above1;
  logic        above2;
  logic [39:0] kept1;
  logic [39:0] kept2;
  logic [39:0] next0;
  logic [39:0] next1;
  logic [39:0] next2;
  logic [23:0] new_bandwidth;
  consts_t     consts_s14;

  assign {bank_s14, flags, now_s14} = carried_bank[CARRIED-1];
  assign consts_s14 = bank_s14 ? consts_bank1 : consts_bank0;
  assign rate = rate_large ? 24'hFF_FFFF : rate_low;
  assign rate_sample = {now_s14, rate};
  assign sample0 = sample_read.samples[39:0];
  assign sample1 = sample_read.samples[79:40];
  assign sample2 = sample_read.samples[119:80];

  // the unsaturated quotient compares alike, since no sample exceeds 2^24 - 1
  assign above0 = rate_large || (rate_low >= sample0[23:0]);
  assign above1 = rate_large || (rate_low >= sample1[23:0]);
  assign above2 = rate_large || (rate_low >= sample2[23:0]);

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

  // an event without a rate sample keeps the samples that its slot already holds
  assign samples_write = sample_valid[SAMPLE_STAGE];
  assign new_samples = {next2, next1, next0};
  assign new_bandwidth = sample_valid[SAMPLE_STAGE] ? next0[23:0] : sample0[23:0];

  // operands of the gain multiplies, loaded at the end of s14 and held in s15 and s16
  logic        operand_clk;
  logic [23:0] bandwidth_s15;
  logic [9:0]  gain_s15;
  logic [19:0] min_rtt_s15;
  logic        bank_s15;

  cce_icg #(.DRIVE(2)) u_operand_gate (
    .clk(clk),
    .enable(stage_valid[SAMPLE_STAGE]),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    bandwidth_s15 <= new_bandwidth;
    gain_s15 <= consts_s14.gain[sample_read.cycle_index];
    min_rtt_s15 <= sample_read.min_rtt;
    bank_s15 <= bank_s14;
  end

  // s15-s16: pacing and bdp products
  logic [33:0] pacing_product;
  logic [43:0] bdp_product;

  cce_mul #(.A_WIDTH(24), .B_WIDTH(10)) u_mul_pacing (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[15]),
    .a(bandwidth_s15),
    .b(gain_s15),
    .product(pacing_product)
  );

  cce_mul #(.A_WIDTH(24), .B_WIDTH(20)) u_mul_bdp (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[15]),
    .a(bandwidth_s15),
    .b(min_rtt_s15),
    .product(bdp_product)
  );

  // the window gain of the event's bank, loaded at the end of s16 and held in s17 and s18
  logic       window_gain_clk;
  logic [9:0] cwnd_gain_s17;
  logic       bank_s17;

  cce_icg #(.DRIVE(1)) u_window_gain_gate (
    .clk(clk),
    .enable(stage_valid[16]),
    .test_enable(scan_en),
    .gated_clk(window_gain_clk)
  );

  always_ff @(posedge window_gain_clk) begin
    cwnd_gain_s17 <= bank_s15 ? consts_bank1.cwnd_gain : consts_bank0.cwnd_gain;
    bank_s17 <= bank_s15;
  end

  // s17: saturations, and bdp times the window gain in s17-s18
  logic [23:0] pacing;
  logic [31:0] bdp;
  logic [41:0] window_product;

  assign pacing = (pacing_product[33:32] != 2'd0) ? 24'hFF_FFFF : pacing_product[31:8];
  assign bdp = (bdp_product[43:40] != 4'd0) ? 32'hFFFF_FFFF : bdp_product[39:8];

  cce_mul #(.A_WIDTH(32), .B_WIDTH(10)) u_mul_window (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(stage_valid[17]),
    .a(bdp),
    .b(cwnd_gain_s17),
    .product(window_product)
  );

  // pacing from s17, held in s18 and s19 with the bank
  logic        late17_clk;
  logic [23:0] pacing_s18;
  logic        bank_s18;

  cce_icg #(.DRIVE(2)) u_late17_gate (
    .clk(clk),
    .enable(stage_valid[17]),
    .test_enable(scan_en),
    .gated_clk(late17_clk)
  );

  always_ff @(posedge late17_clk) begin
    pacing_s18 <= pacing;
    bank_s18 <= bank_s17;
  end

  // s19: window with the floor of the event's bank
  logic [31:0] min_cwnd;
  logic [31:0] scaled_window;
  logic [31:0] new_cwnd;

  assign min_cwnd = bank_s18 ? consts_bank1.min_cwnd : consts_bank0.min_cwnd;
  assign scaled_window = (window_product[41:40] != 2'd0) ? 32'hFFFF_FFFF : window_product[39:8];
  assign new_cwnd = (scaled_window < min_cwnd) ? min_cwnd : scaled_window;

  // pacing and window to the result registers, loaded at the end of s19 and s21
  logic        late19_clk;
  logic        late21_clk;
  logic [23:0] pacing_s20;
  logic [31:0] cwnd_s20;

  cce_icg #(.DRIVE(4)) u_late19_gate (
    .clk(clk),
    .enable(stage_valid[19]),
    .test_enable(scan_en),
    .gated_clk(late19_clk)
  );

  always_ff @(posedge late19_clk) begin
    pacing_s20 <= pacing_s18;
    cwnd_s20 <= new_cwnd;
  end

  // Result registers, loaded at the end of s21: the fields are valid in s22 and s23 and
  // are replaced by the next event at the end of its s21, at the earliest our s23.
  cce_icg #(.DRIVE(4)) u_late21_gate (
    .clk(clk),
    .enable(stage_valid[21]),
    .test_enable(scan_en),
    .gated_clk(late21_clk)
  );

  always_ff @(posedge late21_clk) begin
    out_pacing <= pacing_s20;
    out_cwnd <= cwnd_s20;
  end

  // the carried registers hold an event for two stages only
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && stage_valid[4])) else $error("BBR events less than two cycles apart");
    end
  end

endmodule
