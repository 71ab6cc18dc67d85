// CUBIC window update, from the state register (s3) to the result register (s23).
// In s3 every event adds the time since the connection's last event to the elapsed time of
// the filter word, which saturates, and forms the distance of the elapsed time in units of
// 1,024 us from k. The fields that the commit needs leave in s3 for the lane's slot buffer:
// the new elapsed time, k, the new w_max, the arrival time, ssthresh, and a window that
// already holds the slow-start sum. Congestion avoidance then runs the cubic term by three
// multiplies, the target window from the w_max and window that it reads back from the slot
// in s8, the window difference times the bytes acked, and the divide by the window.
// A congestion event multiplies cwnd by beta, applies the window floor, starts the shared
// cube root in s5 and writes the floored window as the new ssthresh to its slot in s6; its
// root k arrives in s17 and is held for the commit in s23.
// Events of one lane are at least two cycles apart, so a register loaded at the end of a
// stage holds its event in the two stages that follow; the carried values of an avoidance
// event pass one register every two stages.
module cce_cubic (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  cce_pkg::ack_t        in_ack,
  input  logic [127:0]         in_state,
  input  logic [53:0]          in_filter,
  input  logic                 in_bank,
  input  cce_pkg::consts_t     consts_bank0,
  input  cce_pkg::consts_t     consts_bank1,
  output cce_pkg::cubic_slot_t slot_data,
  output logic                 floor_write,
  output logic [31:0]          floor_cwnd,
  input  cce_pkg::cubic_slot_t target_read,
  input  logic                 result_valid,
  input  cce_pkg::cubic_slot_t result_read,
  output logic [31:0]          out_cwnd,
  output logic [21:0]          out_root,
  output logic                 div_valid,
  output logic [63:0]          div_dividend,
  output logic [31:0]          div_divisor,
  input  logic [31:0]          div_quotient,
  output logic                 cbrt_start,
  output logic [18:0]          cbrt_scale,
  output logic [31:0]          cbrt_dw,
  input  logic [21:0]          cbrt_root
);

  import cce_pkg::*;

  localparam int START_STAGE = 5;
  localparam int FLOOR_STAGE = 6;
  localparam int ROOT_STAGE = START_STAGE + CBRT_STEPS + 1;
  localparam int NEAREST_CONGESTION = STAGE_STATE + CBRT_RESERVE;

  // state and filter fields, and the constants of the event's bank
  logic [31:0] state_cwnd;
  logic [31:0] state_ssthresh;
  logic [31:0] state_w_max;
  logic [19:0] state_last;
  logic [31:0] filter_elapsed;
  logic [21:0] filter_k;
  consts_t     consts;

  assign state_cwnd = in_state[31:0];
  assign state_ssthresh = in_state[63:32];
  assign state_w_max = in_state[95:64];
  assign state_last = in_state[115:96];
  assign filter_elapsed = in_filter[31:0];
  assign filter_k = in_filter[53:32];
  assign consts = in_bank ? consts_bank1 : consts_bank0;

  // event kind
  logic congestion;
  logic slow_start;
  logic avoidance;

  assign congestion = in_valid && (in_ack.loss || in_ack.ecn);
  assign slow_start = in_valid && !congestion && (state_cwnd < state_ssthresh);
  assign avoidance = in_valid && !congestion && !slow_start;

  // Valid bits by stage share one gate that closes once the pipeline is empty.
  logic [9:4]          avoid_valid;
  logic [ROOT_STAGE:4] congestion_valid;
  logic [22:10]        grow_valid;
  logic                grow_s9;
  logic                valid_enable;
  logic                valid_clk;

  assign valid_enable = core_rst | in_valid | (|avoid_valid) | (|congestion_valid) | (|grow_valid);

  cce_icg #(.DRIVE(2)) u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      avoid_valid <= '0;
      congestion_valid <= '0;
      grow_valid <= '0;
    end else begin
      avoid_valid <= {avoid_valid[8:4], avoidance};
      congestion_valid <= {congestion_valid[ROOT_STAGE-1:4], congestion};
      grow_valid <= {grow_valid[21:10], avoid_valid[9] && grow_s9};
    end
  end

  // s3: the scale cs = c * 421 = c * (256 + 128 + 32 + 4 + 1), which the cube root and the
  // cubic term share
  logic [18:0] scale;

  cce_row_sum #(.ROWS(5), .WIDTH(19)) u_scale (
    .rows({19'({consts.c, 8'd0}), 19'({consts.c, 7'd0}), 19'({consts.c, 5'd0}), 19'({consts.c, 2'd0}), 19'(consts.c)}),
    .total(scale)
  );

  // s3: new elapsed time, and the distance of its units of 1024 us from k. The units come
  // from the sum before saturation, so the saturation stays off the path to the distance: the
  // units only differ from those of the saturated time when the sum overflows, and then they
  // are 2^22 - 1, at or above any k, and the distance is ~k, which the clamp at 2^21 - 1
  // takes unless k[21] is set.
  logic [19:0] step;
  logic [32:0] elapsed_sum;
  logic        elapsed_overflow;
  logic [21:0] elapsed_units;
  logic [22:0] distance_up;
  logic [21:0] distance_down;
  logic        ahead;
  logic [20:0] distance;
  logic [31:0] new_elapsed;

  assign step = in_ack.arrival - state_last;
  assign elapsed_sum = {1'b0, filter_elapsed} + 33'(step);
  assign elapsed_overflow = elapsed_sum[32];
  assign elapsed_units = elapsed_sum[31:10];
  assign distance_up = {1'b0, elapsed_units} - {1'b0, filter_k};
  assign distance_down = filter_k - elapsed_units;
  assign ahead = elapsed_overflow || !distance_up[22];

  always_comb begin
    if (elapsed_overflow) begin
      distance = filter_k[21] ? ~filter_k[20:0] : 21'h1F_FFFF;
    end else if (!distance_up[22]) begin
      distance = distance_up[21] ? 21'h1F_FFFF : distance_up[20:0];
    end else begin
      distance = distance_down[21] ? 21'h1F_FFFF : distance_down[20:0];
    end
  end

  // a congestion event starts a new epoch
  always_comb begin
    if (in_ack.loss || in_ack.ecn) begin
      new_elapsed = 32'd0;
    end else if (elapsed_overflow) begin
      new_elapsed = 32'hFFFF_FFFF;
    end else begin
      new_elapsed = elapsed_sum[31:0];
    end
  end

  // s3: the fields that the slot carries. The window of a slow-start event already holds
  // the bytes acked; a congestion event keeps its old window as the new w_max.
  logic [32:0] slow_start_sum;

  assign slow_start_sum = {1'b0, state_cwnd} + {1'b0, in_ack.bytes};

  always_comb begin
    slot_data = '0;
    slot_data.elapsed = new_elapsed;
    slot_data.k = filter_k;
    slot_data.w_max = congestion ? state_cwnd : state_w_max;
    if (!slow_start) begin
      slot_data.cwnd = state_cwnd;
    end else if (slow_start_sum[32]) begin
      slot_data.cwnd = 32'hFFFF_FFFF;
    end else begin
      slot_data.cwnd = slow_start_sum[31:0];
    end
    slot_data.congestion = congestion;
    slot_data.avoidance = avoidance;
    slot_data.ssthresh = state_ssthresh;
    slot_data.last = in_ack.arrival;
  end

  // s4 congestion avoidance register, which holds the event in s4 and s5
  logic        avoid_s4_clk;
  logic [20:0] distance_s4;
  logic [18:0] scale_s4;
  logic        ahead_s4;
  logic [31:0] bytes_s4;

  cce_icg #(.DRIVE(4)) u_avoid_s4_gate (
    .clk(clk),
    .enable(avoidance),
    .test_enable(scan_en),
    .gated_clk(avoid_s4_clk)
  );

  always_ff @(posedge avoid_s4_clk) begin
    distance_s4 <= distance;
    scale_s4 <= scale;
    ahead_s4 <= ahead;
    bytes_s4 <= in_ack.bytes;
  end

  // s4-s5: d*d and cs*d
  logic [41:0] square_s6;
  logic [39:0] scale_s6;

  cce_mul #(.A_WIDTH(21), .B_WIDTH(21)) u_mul_square (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[4]),
    .a(distance_s4),
    .b(distance_s4),
    .product(square_s6)
  );

  cce_mul #(.A_WIDTH(19), .B_WIDTH(21)) u_mul_scale (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[4]),
    .a(scale_s4),
    .b(distance_s4),
    .product(scale_s6)
  );

  // direction and bytes, loaded at the end of s5 (held in s6 and s7) and of s7 (s8 and s9)
  logic        avoid_s6_clk;
  logic        avoid_s8_clk;
  logic        ahead_s6;
  logic [31:0] bytes_s6;
  logic        ahead_s8;
  logic [31:0] bytes_s8;

  cce_icg #(.DRIVE(2)) u_avoid_s6_gate (
    .clk(clk),
    .enable(avoid_valid[5]),
    .test_enable(scan_en),
    .gated_clk(avoid_s6_clk)
  );

  always_ff @(posedge avoid_s6_clk) begin
    ahead_s6 <= ahead_s4;
    bytes_s6 <= bytes_s4;
  end

  cce_icg #(.DRIVE(2)) u_avoid_s8_gate (
    .clk(clk),
    .enable(avoid_valid[7]),
    .test_enable(scan_en),
    .gated_clk(avoid_s8_clk)
  );

  always_ff @(posedge avoid_s8_clk) begin
    ahead_s8 <= ahead_s6;
    bytes_s8 <= bytes_s6;
  end

  // s6-s7: floor(cs*d / 2^10) * floor(d*d / 2^10)
  logic [61:0] cube_s8;

  cce_mul #(.A_WIDTH(30), .B_WIDTH(32)) u_mul_cube (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[6]),
    .a(scale_s6[39:10]),
    .b(square_s6[41:10]),
    .product(cube_s8)
  );

  // congestion event: cwnd * beta, s3-s4
  logic [41:0] beta_product_s5;

  cce_mul #(.A_WIDTH(32), .B_WIDTH(10)) u_mul_beta (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(congestion),
    .a(state_cwnd),
    .b(consts.beta),
    .product(beta_product_s5)
  );

  // This register holds a congestion event's values in s4 and s5; events of one lane are at
  // least two cycles apart.
  logic        congestion_clk;
  logic [31:0] congestion_cwnd;
  logic [18:0] congestion_scale;
  logic        congestion_bank;
  logic [31:0] min_cwnd;

  cce_icg #(.DRIVE(4)) u_congestion_gate (
    .clk(clk),
    .enable(congestion),
    .test_enable(scan_en),
    .gated_clk(congestion_clk)
  );

  always_ff @(posedge congestion_clk) begin
    congestion_cwnd <= state_cwnd;
    congestion_scale <= scale;
    congestion_bank <= in_bank;
  end

  assign min_cwnd = congestion_bank ? consts_bank1.min_cwnd : consts_bank0.min_cwnd;

  // s5: reduced window with its floor, and the cube root start
  logic [31:0] reduced_cwnd;
  logic        above_floor;
  logic [31:0] reduction;
  logic [32:0] floor_gap;
  logic [31:0] new_floor_cwnd;

  assign reduced_cwnd = beta_product_s5[41:10];
  assign above_floor = (reduced_cwnd >= min_cwnd);
  assign reduction = congestion_cwnd - reduced_cwnd;
  assign floor_gap = {1'b0, congestion_cwnd} - {1'b0, min_cwnd};
  assign new_floor_cwnd = above_floor ? reduced_cwnd : min_cwnd;

  // dw is cwnd minus the new window, or 0 when the floor is at or above cwnd
  always_comb begin
    if (above_floor) begin
      cbrt_dw = reduction;
    end else if (floor_gap[32]) begin
      cbrt_dw = 32'd0;
    end else begin
      cbrt_dw = floor_gap[31:0];
    end
  end

  assign cbrt_start = congestion_valid[START_STAGE];
  assign cbrt_scale = congestion_scale;

  // The floored window waits one cycle and is written to the slot as the new ssthresh in
  // s6, the parity on which the slot has no s3 write.
  logic floor_clk;

  cce_icg #(.DRIVE(2)) u_floor_gate (
    .clk(clk),
    .enable(congestion_valid[START_STAGE]),
    .test_enable(scan_en),
    .gated_clk(floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_cwnd <= new_floor_cwnd;
  end

  assign floor_write = congestion_valid[FLOOR_STAGE];

  // The root is ready in the cycle after the last step (s17) and is held until the commit
  // takes it in s23. Congestion events are at least CBRT_RESERVE cycles apart, so the next
  // root of the lane comes later.
  logic root_clk;

  cce_icg #(.DRIVE(1)) u_root_gate (
    .clk(clk),
    .enable(congestion_valid[ROOT_STAGE]),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    out_root <= cbrt_root;
  end

  // s8: target window, from term = floor(cube / 2^18), which saturates the target once it
  // reaches 2^32
  logic [43:0] term;
  logic        term_large;
  logic [32:0] target_above;
  logic [32:0] target_below;
  logic [31:0] target;

  assign term = cube_s8[61:18];
  assign term_large = (term[43:32] != '0);
  assign target_above = {1'b0, target_read.w_max} + {1'b0, term[31:0]};
  assign target_below = {1'b0, target_read.w_max} - {1'b0, term[31:0]};

  always_comb begin
    if (ahead_s8) begin
      target = (term_large || target_above[32]) ? 32'hFFFF_FFFF : target_above[31:0];
    end else begin
      target = (term_large || target_below[32]) ? 32'd0 : target_below[31:0];
    end
  end

  // loaded at the end of s8, held in s9 and s10
  logic        avoid_s9_clk;
  logic [31:0] target_s9;
  logic [31:0] cwnd_s9;

  cce_icg #(.DRIVE(4)) u_avoid_s9_gate (
    .clk(clk),
    .enable(avoid_valid[8]),
    .test_enable(scan_en),
    .gated_clk(avoid_s9_clk)
  );

  always_ff @(posedge avoid_s9_clk) begin
    target_s9 <= target;
    cwnd_s9 <= target_read.cwnd;
  end

  // s9: window difference
  logic [32:0] difference;

  assign difference = {1'b0, target_s9} - {1'b0, cwnd_s9};
  assign grow_s9 = !difference[32] && (difference[31:0] != 32'd0);

  // loaded at the end of s9, held in s10 and s11
  logic        avoid_s10_clk;
  logic [31:0] difference_s10;
  logic [31:0] bytes_s10;

  cce_icg #(.DRIVE(4)) u_avoid_s10_gate (
    .clk(clk),
    .enable(avoid_valid[9]),
    .test_enable(scan_en),
    .gated_clk(avoid_s10_clk)
  );

  always_ff @(posedge avoid_s10_clk) begin
    difference_s10 <= difference[31:0];
    bytes_s10 <= bytes_s8;
  end

  // s10-s11: difference * bytes
  logic [63:0] numerator_s12;

  cce_mul #(.A_WIDTH(32), .B_WIDTH(32)) u_mul_increment (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(grow_valid[10]),
    .a(difference_s10),
    .b(bytes_s10),
    .product(numerator_s12)
  );

  // the divisor, loaded at the end of s10 from the register of s9 and s10, held in s11 and s12
  logic        avoid_s11_clk;
  logic [31:0] cwnd_s11;

  cce_icg #(.DRIVE(2)) u_avoid_s11_gate (
    .clk(clk),
    .enable(grow_valid[10]),
    .test_enable(scan_en),
    .gated_clk(avoid_s11_clk)
  );

  always_ff @(posedge avoid_s11_clk) begin
    cwnd_s11 <= cwnd_s9;
  end

  // s12-s21: increment = numerator / cwnd, saturated by the divider
  assign div_valid = grow_valid[12];
  assign div_dividend = numerator_s12;
  assign div_divisor = cwnd_s11;

  // s22: new window, from the slot's window and ssthresh
  logic [31:0] addend;
  logic [32:0] grown;
  logic [31:0] new_cwnd;

  assign addend = grow_valid[22] ? div_quotient : 32'd0;
  assign grown = {1'b0, result_read.cwnd} + {1'b0, addend};

  always_comb begin
    if (result_read.congestion) begin
      new_cwnd = result_read.ssthresh;
    end else if (grown[32]) begin
      new_cwnd = 32'hFFFF_FFFF;
    end else begin
      new_cwnd = grown[31:0];
    end
  end

  logic result_clk;

  cce_icg #(.DRIVE(2)) u_result_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_cwnd <= new_cwnd;
  end

  // spacing that the two-stage registers and the congestion register rely on
  logic in_valid_s4;

  always_ff @(posedge clk) begin
    in_valid_s4 <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && in_valid_s4)) else $error("CUBIC events less than two cycles apart");
      assert (!(congestion && (congestion_valid[NEAREST_CONGESTION-1:4] != '0))) else $error("CUBIC congestion events closer than the cube root reservation");
      assert (!(grow_valid[22] && !result_valid)) else $error("CUBIC quotient without its result stage");
    end
  end

endmodule
