// CUBIC window update, from the state register (s3) to the result register (s23).
// In s3 every event adds the time since the connection's last event to the elapsed time of
// the filter word, which saturates, and forms the distance of the elapsed time in units of
// 1,024 us from k. Congestion avoidance then runs the cubic term by three multiplies, the
// target window, the window difference times the bytes acked, and the divide by cwnd.
// A congestion event multiplies cwnd by beta, applies the window floor and starts the
// shared cube root in s5; its root k arrives in s17 and is held for the commit in s23.
// The fields that an event carries to its result wait in a ten-entry slot file, written
// in s3 and read in order in s22, since events of one lane are at least two cycles apart.
// The new elapsed time leaves in s3 for the lane's slot buffer, which carries the filter
// word to the commit, and k leaves from the hold register.
module cce_cubic (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  cce_pkg::ack_t in_ack,
  input  logic [127:0] in_state,
  input  logic [53:0]  in_filter,
  input  cce_pkg::consts_t in_consts,
  output logic [127:0] out_state,
  output logic [31:0]  out_elapsed,
  output logic [21:0]  out_root,
  output logic         div_valid,
  output logic [63:0]  div_dividend,
  output logic [31:0]  div_divisor,
  input  logic [31:0]  div_quotient,
  output logic         cbrt_start,
  output logic [18:0]  cbrt_scale,
  output logic [31:0]  cbrt_dw,
  input  logic [21:0]  cbrt_root
);

  import cce_pkg::*;

  localparam int SLOTS = 10;
  localparam int START_STAGE = 5;
  localparam int ROOT_STAGE = START_STAGE + CBRT_STEPS + 1;
  localparam int NEAREST_CONGESTION = STAGE_STATE + CBRT_RESERVE;

  // state and filter fields
  logic [31:0] state_cwnd;
  logic [31:0] state_ssthresh;
  logic [31:0] state_w_max;
  logic [19:0] state_last;
  logic [31:0] filter_elapsed;
  logic [21:0] filter_k;

  assign state_cwnd = in_state[31:0];
  assign state_ssthresh = in_state[63:32];
  assign state_w_max = in_state[95:64];
  assign state_last = in_state[115:96];
  assign filter_elapsed = in_filter[31:0];
  assign filter_k = in_filter[53:32];

  // event kind
  logic congestion;
  logic slow_start;
  logic avoidance;

  assign congestion = in_valid && (in_ack.loss || in_ack.ecn);
  assign slow_start = in_valid && !congestion && (state_cwnd < state_ssthresh);
  assign avoidance = in_valid && !congestion && !slow_start;

  // Valid bits by stage and the slot file pointers, which move only with them, share
  // one gate that closes once the pipeline is empty.
  logic [22:4]  event_valid;
  logic [9:4]   avoid_valid;
  logic [ROOT_STAGE:4] congestion_valid;
  logic [22:10] grow_valid;
  logic         grow_s9;
  logic         valid_enable;
  logic         valid_clk;

  assign valid_enable = core_rst | in_valid | (|event_valid) | (|avoid_valid) | (|congestion_valid) | (|grow_valid);

  cce_icg #(.DRIVE(2)) u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      event_valid <= '0;
      avoid_valid <= '0;
      congestion_valid <= '0;
      grow_valid <= '0;
    end else begin
      event_valid <= {event_valid[21:4], in_valid};
      avoid_valid <= {avoid_valid[8:4], avoidance};
      congestion_valid <= {congestion_valid[ROOT_STAGE-1:4], congestion};
      grow_valid <= {grow_valid[21:10], avoid_valid[9] && grow_s9};
    end
  end

  // slot file pointers
  logic [3:0] write_slot;
  logic [3:0] read_slot;

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (in_valid) begin
        write_slot <= (write_slot == 4'(SLOTS - 1)) ? 4'd0 : write_slot + 4'd1;
      end
      if (event_valid[22]) begin
        read_slot <= (read_slot == 4'(SLOTS - 1)) ? 4'd0 : read_slot + 4'd1;
      end
    end
  end

  // s3: the scale cs = c * 421 = c * (256 + 128 + 32 + 4 + 1), which the cube root and the
  // cubic term share
  logic [18:0] scale;

  assign scale = 19'({in_consts.c, 8'd0}) + 19'({in_consts.c, 7'd0}) + 19'({in_consts.c, 5'd0}) + 19'({in_consts.c, 2'd0}) + 19'(in_consts.c);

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
      out_elapsed = 32'd0;
    end else if (elapsed_overflow) begin
      out_elapsed = 32'hFFFF_FFFF;
    end else begin
      out_elapsed = elapsed_sum[31:0];
    end
  end

  // s4 congestion avoidance bank
  logic        avoid_s4_clk;
  logic [20:0] distance_s4;
  logic [18:0] scale_s4;
  logic        ahead_s4;
  logic [3:0]  slot_s4;

  cce_icg #(.DRIVE(2)) u_avoid_s4_gate (
    .clk(clk),
    .enable(avoidance),
    .test_enable(scan_en),
    .gated_clk(avoid_s4_clk)
  );

  always_ff @(posedge avoid_s4_clk) begin
    distance_s4 <= distance;
    scale_s4 <= scale;
    ahead_s4 <= ahead;
    slot_s4 <= write_slot;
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

  // s5 to s8: direction and slot follow the multiplies
  logic [8:5] avoid_stage_clk;
  logic [8:5] ahead_stage;
  logic [8:5][3:0] slot_stage;

  for (genvar s = 5; s <= 8; s++) begin : g_avoid_stage
    cce_icg #(.DRIVE(1)) u_gate (
      .clk(clk),
      .enable(avoid_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(avoid_stage_clk[s])
    );

    logic       ahead_register;
    logic [3:0] slot_register;

    always_ff @(posedge avoid_stage_clk[s]) begin
      ahead_register <= (s == 5) ? ahead_s4 : ahead_stage[(s == 5) ? 5 : s - 1];
      slot_register <= (s == 5) ? slot_s4 : slot_stage[(s == 5) ? 5 : s - 1];
    end

    assign ahead_stage[s] = ahead_register;
    assign slot_stage[s] = slot_register;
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

  // slot file, padded to the reach of its 4-bit index with constant entries so that
  // no read of an unused index is undefined
  logic [15:0][31:0] slot_cwnd;
  logic [15:0][31:0] slot_ssthresh;
  logic [15:0][31:0] slot_w_max;
  logic [15:0][19:0] slot_last;
  logic [15:0][31:0] slot_bytes;
  logic [15:0]       slot_congestion;
  logic [15:0]       slot_slow_start;

  // congestion event: cwnd * beta, s3-s4
  logic [41:0] beta_product_s5;

  cce_mul #(.A_WIDTH(32), .B_WIDTH(10)) u_mul_beta (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(congestion),
    .a(state_cwnd),
    .b(in_consts.beta),
    .product(beta_product_s5)
  );

  // This bank holds a congestion event's values in s4 and s5; events of one lane are at least
  // two cycles apart.
  logic        congestion_clk;
  logic [31:0] congestion_cwnd;
  logic [31:0] congestion_min_cwnd;
  logic [18:0] congestion_scale;
  logic [3:0]  congestion_slot;

  cce_icg #(.DRIVE(4)) u_congestion_gate (
    .clk(clk),
    .enable(congestion),
    .test_enable(scan_en),
    .gated_clk(congestion_clk)
  );

  always_ff @(posedge congestion_clk) begin
    congestion_cwnd <= state_cwnd;
    congestion_min_cwnd <= in_consts.min_cwnd;
    congestion_scale <= scale;
    congestion_slot <= write_slot;
  end

  // s5: reduced window with its floor, and the cube root start
  logic [31:0] reduced_cwnd;
  logic        above_floor;
  logic [31:0] reduction;
  logic [32:0] floor_gap;
  logic [31:0] new_floor_cwnd;

  assign reduced_cwnd = beta_product_s5[41:10];
  assign above_floor = (reduced_cwnd >= congestion_min_cwnd);
  assign reduction = congestion_cwnd - reduced_cwnd;
  assign floor_gap = {1'b0, congestion_cwnd} - {1'b0, congestion_min_cwnd};
  assign new_floor_cwnd = above_floor ? reduced_cwnd : congestion_min_cwnd;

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

  // slot entries: written in s3; a congestion event also writes ssthresh in s5
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic write_entry;
    logic write_reduced;
    logic entry_clk;
    logic ssthresh_clk;

    assign write_entry = in_valid && (write_slot == 4'(i));
    assign write_reduced = congestion_valid[START_STAGE] && (congestion_slot == 4'(i));

    cce_icg #(.DRIVE(4)) u_entry_gate (
      .clk(clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    cce_icg #(.DRIVE(2)) u_ssthresh_gate (
      .clk(clk),
      .enable(write_entry || write_reduced),
      .test_enable(scan_en),
      .gated_clk(ssthresh_clk)
    );

    logic [31:0] cwnd_register;
    logic [31:0] w_max_register;
    logic [19:0] last_register;
    logic [31:0] bytes_register;
    logic        congestion_register;
    logic        slow_start_register;
    logic [31:0] ssthresh_register;

    always_ff @(posedge entry_clk) begin
      cwnd_register <= state_cwnd;
      w_max_register <= state_w_max;
      last_register <= in_ack.arrival;
      bytes_register <= in_ack.bytes;
      congestion_register <= congestion;
      slow_start_register <= slow_start;
    end

    always_ff @(posedge ssthresh_clk) begin
      ssthresh_register <= write_entry ? state_ssthresh : new_floor_cwnd;
    end

    assign slot_cwnd[i] = cwnd_register;
    assign slot_w_max[i] = w_max_register;
    assign slot_last[i] = last_register;
    assign slot_bytes[i] = bytes_register;
    assign slot_congestion[i] = congestion_register;
    assign slot_slow_start[i] = slow_start_register;
    assign slot_ssthresh[i] = ssthresh_register;
  end

  for (genvar i = SLOTS; i < 16; i++) begin : g_unused_slot
    assign slot_cwnd[i] = '0;
    assign slot_w_max[i] = '0;
    assign slot_last[i] = '0;
    assign slot_bytes[i] = '0;
    assign slot_congestion[i] = 1'b0;
    assign slot_slow_start[i] = 1'b0;
    assign slot_ssthresh[i] = '0;
  end

  // s8: target window, from term = floor(cube / 2^18), which saturates the target once it
  // reaches 2^32
  logic [43:0] term;
  logic        term_large;
  logic [31:0] w_max_s8;
  logic [32:0] target_above;
  logic [32:0] target_below;
  logic [31:0] target;

  assign term = cube_s8[61:18];
  assign term_large = (term[43:32] != '0);
  assign w_max_s8 = slot_w_max[slot_stage[8]];
  assign target_above = {1'b0, w_max_s8} + {1'b0, term[31:0]};
  assign target_below = {1'b0, w_max_s8} - {1'b0, term[31:0]};

  always_comb begin
    if (ahead_stage[8]) begin
      target = (term_large || target_above[32]) ? 32'hFFFF_FFFF : target_above[31:0];
    end else begin
      target = (term_large || target_below[32]) ? 32'd0 : target_below[31:0];
    end
  end

  logic        avoid_s9_clk;
  logic [31:0] target_s9;
  logic [31:0] cwnd_s9;
  logic [31:0] bytes_s9;

  cce_icg #(.DRIVE(4)) u_avoid_s9_gate (
    .clk(clk),
    .enable(avoid_valid[8]),
    .test_enable(scan_en),
    .gated_clk(avoid_s9_clk)
  );

  always_ff @(posedge avoid_s9_clk) begin
    target_s9 <= target;
    cwnd_s9 <= slot_cwnd[slot_stage[8]];
    bytes_s9 <= slot_bytes[slot_stage[8]];
  end

  // s9: window difference
  logic [32:0] difference;

  assign difference = {1'b0, target_s9} - {1'b0, cwnd_s9};
  assign grow_s9 = !difference[32] && (difference[31:0] != 32'd0);

  logic        avoid_s10_clk;
  logic [31:0] difference_s10;
  logic [31:0] bytes_s10;
  logic [31:0] cwnd_s10;

  cce_icg #(.DRIVE(4)) u_avoid_s10_gate (
    .clk(clk),
    .enable(avoid_valid[9]),
    .test_enable(scan_en),
    .gated_clk(avoid_s10_clk)
  );

  always_ff @(posedge avoid_s10_clk) begin
    difference_s10 <= difference[31:0];
    bytes_s10 <= bytes_s9;
    cwnd_s10 <= cwnd_s9;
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

  logic        avoid_s11_clk;
  logic        avoid_s12_clk;
  logic [31:0] cwnd_s11;
  logic [31:0] cwnd_s12;

  cce_icg #(.DRIVE(2)) u_avoid_s11_gate (
    .clk(clk),
    .enable(grow_valid[10]),
    .test_enable(scan_en),
    .gated_clk(avoid_s11_clk)
  );

  always_ff @(posedge avoid_s11_clk) begin
    cwnd_s11 <= cwnd_s10;
  end

  cce_icg #(.DRIVE(2)) u_avoid_s12_gate (
    .clk(clk),
    .enable(grow_valid[11]),
    .test_enable(scan_en),
    .gated_clk(avoid_s12_clk)
  );

  always_ff @(posedge avoid_s12_clk) begin
    cwnd_s12 <= cwnd_s11;
  end

  // s12-s21: increment = numerator / cwnd, saturated by the divider
  assign div_valid = grow_valid[12];
  assign div_dividend = numerator_s12;
  assign div_divisor = cwnd_s12;

  // s22: new state word
  logic [31:0] final_cwnd;
  logic [31:0] final_ssthresh;
  logic [31:0] final_w_max;
  logic        final_congestion;
  logic        final_slow_start;
  logic [31:0] addend;
  logic [32:0] grown;
  logic [31:0] new_cwnd;
  logic [127:0] new_state;

  assign final_cwnd = slot_cwnd[read_slot];
  assign final_ssthresh = slot_ssthresh[read_slot];
  assign final_w_max = slot_w_max[read_slot];
  assign final_congestion = slot_congestion[read_slot];
  assign final_slow_start = slot_slow_start[read_slot];

  always_comb begin
    if (final_slow_start) begin
      addend = slot_bytes[read_slot];
    end else if (grow_valid[22]) begin
      addend = div_quotient;
    end else begin
      addend = 32'd0;
    end
  end

  assign grown = {1'b0, final_cwnd} + {1'b0, addend};

  always_comb begin
    if (final_congestion) begin
      new_cwnd = final_ssthresh;
    end else if (grown[32]) begin
      new_cwnd = 32'hFFFF_FFFF;
    end else begin
      new_cwnd = grown[31:0];
    end
  end

  always_comb begin
    new_state = '0;
    new_state[31:0] = new_cwnd;
    new_state[63:32] = final_ssthresh;
    new_state[95:64] = final_congestion ? final_cwnd : final_w_max;
    new_state[115:96] = slot_last[read_slot];
  end

  logic result_clk;

  cce_icg #(.DRIVE(4)) u_result_gate (
    .clk(clk),
    .enable(event_valid[22]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_state <= new_state;
  end

  // spacing that the slot file and the congestion bank rely on
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && event_valid[4])) else $error("CUBIC events less than two cycles apart");
      assert (!(congestion && (congestion_valid[NEAREST_CONGESTION-1:4] != '0))) else $error("CUBIC congestion events closer than the cube root reservation");
    end
  end

endmodule
