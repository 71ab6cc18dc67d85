// CUBIC window update, from the state register (s3) to the result register (s23).
// Congestion avoidance runs the time difference, the cubic term by three multiplies, the
// target window, the window difference times the bytes acked, and the divide by cwnd.
// A congestion event multiplies cwnd by beta, applies the window floor and starts the
// shared cube root in s5; its root is written back into the event's slot in s11.
// The fields that an event carries to its result wait in a ten-entry slot file, written
// in s3 and read in order in s22, since events of one lane are at least two cycles apart.
module cce_cubic (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  cce_pkg::ack_t in_ack,
  input  logic [127:0] in_state,
  input  cce_pkg::consts_t in_consts,
  output logic [127:0] out_state,
  output logic         div_valid,
  output logic [63:0]  div_dividend,
  output logic [31:0]  div_divisor,
  input  logic [31:0]  div_quotient,
  output logic         cbrt_start,
  output logic [9:0]   cbrt_c,
  output logic [31:0]  cbrt_dw,
  input  logic [9:0]   cbrt_root
);

  import cce_pkg::*;

  localparam int SLOTS = 10;

  // state fields
  logic [31:0] state_cwnd;
  logic [31:0] state_ssthresh;
  logic [31:0] state_w_max;
  logic [19:0] state_epoch;
  logic [9:0]  state_k;

  assign state_cwnd = in_state[31:0];
  assign state_ssthresh = in_state[63:32];
  assign state_w_max = in_state[95:64];
  assign state_epoch = in_state[115:96];
  assign state_k = in_state[125:116];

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
  logic [11:4]  congestion_valid;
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
      congestion_valid <= {congestion_valid[10:4], congestion};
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

  // s3: elapsed time in units of 1024 us and its distance from k
  logic [19:0] elapsed;
  logic [9:0]  elapsed_units;
  logic [10:0] distance_up;
  logic [9:0]  distance_down;
  logic        ahead;
  logic [9:0]  distance;

  assign elapsed = in_ack.arrival - state_epoch;
  assign elapsed_units = elapsed[19:10];
  assign distance_up = {1'b0, elapsed_units} - {1'b0, state_k};
  assign distance_down = state_k - elapsed_units;
  assign ahead = !distance_up[10];
  assign distance = ahead ? distance_up[9:0] : distance_down;

  // s4 congestion avoidance bank
  logic       avoid_s4_clk;
  logic [9:0] distance_s4;
  logic [9:0] c_s4;
  logic       ahead_s4;
  logic [3:0] slot_s4;

  cce_icg #(.DRIVE(2)) u_avoid_s4_gate (
    .clk(clk),
    .enable(avoidance),
    .test_enable(scan_en),
    .gated_clk(avoid_s4_clk)
  );

  always_ff @(posedge avoid_s4_clk) begin
    distance_s4 <= distance;
    c_s4 <= in_consts.c;
    ahead_s4 <= ahead;
    slot_s4 <= write_slot;
  end

  // s4-s5: d*d and c*d
  logic [19:0] square_s6;
  logic [19:0] scale_s6;

  cce_mul #(.A_WIDTH(10), .B_WIDTH(10)) u_mul_square (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[4]),
    .a(distance_s4),
    .b(distance_s4),
    .product(square_s6)
  );

  cce_mul #(.A_WIDTH(10), .B_WIDTH(10)) u_mul_scale (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[4]),
    .a(c_s4),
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

  // s6-s7: (c*d)*(d*d)
  logic [39:0] cube_s8;

  cce_mul #(.A_WIDTH(20), .B_WIDTH(20)) u_mul_cube (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(avoid_valid[6]),
    .a(scale_s6),
    .b(square_s6),
    .product(cube_s8)
  );

  // slot file, padded to the reach of its 4-bit index with constant entries so that
  // no read of an unused index is undefined
  logic [15:0][31:0] slot_cwnd;
  logic [15:0][31:0] slot_ssthresh;
  logic [15:0][31:0] slot_w_max;
  logic [15:0][19:0] slot_epoch;
  logic [15:0][9:0]  slot_k;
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

  // Congestion events are at least CBRT_RESERVE cycles apart, so this bank holds
  // its event's values from s4 until the root is written back in s11.
  logic        congestion_clk;
  logic [31:0] congestion_cwnd;
  logic [31:0] congestion_min_cwnd;
  logic [9:0]  congestion_c;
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
    congestion_c <= in_consts.c;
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

  assign cbrt_start = congestion_valid[5];
  assign cbrt_c = congestion_c;

  // slot entries: written in s3; a congestion event also writes ssthresh in s5 and k in s11
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic write_entry;
    logic write_reduced;
    logic write_root;
    logic entry_clk;
    logic ssthresh_clk;
    logic k_clk;

    assign write_entry = in_valid && (write_slot == 4'(i));
    assign write_reduced = congestion_valid[5] && (congestion_slot == 4'(i));
    assign write_root = congestion_valid[11] && (congestion_slot == 4'(i));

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

    cce_icg #(.DRIVE(1)) u_k_gate (
      .clk(clk),
      .enable(write_entry || write_root),
      .test_enable(scan_en),
      .gated_clk(k_clk)
    );

    logic [31:0] cwnd_register;
    logic [31:0] w_max_register;
    logic [19:0] epoch_register;
    logic [31:0] bytes_register;
    logic        congestion_register;
    logic        slow_start_register;
    logic [31:0] ssthresh_register;
    logic [9:0]  k_register;

    always_ff @(posedge entry_clk) begin
      cwnd_register <= state_cwnd;
      w_max_register <= state_w_max;
      epoch_register <= congestion ? in_ack.arrival : state_epoch;
      bytes_register <= in_ack.bytes;
      congestion_register <= congestion;
      slow_start_register <= slow_start;
    end

    always_ff @(posedge ssthresh_clk) begin
      ssthresh_register <= write_entry ? state_ssthresh : new_floor_cwnd;
    end

    always_ff @(posedge k_clk) begin
      k_register <= write_entry ? state_k : cbrt_root;
    end

    assign slot_cwnd[i] = cwnd_register;
    assign slot_w_max[i] = w_max_register;
    assign slot_epoch[i] = epoch_register;
    assign slot_bytes[i] = bytes_register;
    assign slot_congestion[i] = congestion_register;
    assign slot_slow_start[i] = slow_start_register;
    assign slot_ssthresh[i] = ssthresh_register;
    assign slot_k[i] = k_register;
  end

  for (genvar i = SLOTS; i < 16; i++) begin : g_unused_slot
    assign slot_cwnd[i] = '0;
    assign slot_w_max[i] = '0;
    assign slot_epoch[i] = '0;
    assign slot_bytes[i] = '0;
    assign slot_congestion[i] = 1'b0;
    assign slot_slow_start[i] = 1'b0;
    assign slot_ssthresh[i] = '0;
    assign slot_k[i] = '0;
  end

  // s8: target window
  logic [20:0] term;
  logic [31:0] w_max_s8;
  logic [32:0] target_above;
  logic [32:0] target_below;
  logic [31:0] target;

  assign term = cube_s8[39:19];
  assign w_max_s8 = slot_w_max[slot_stage[8]];
  assign target_above = {1'b0, w_max_s8} + 33'(term);
  assign target_below = {1'b0, w_max_s8} - 33'(term);

  always_comb begin
    if (ahead_stage[8]) begin
      target = target_above[32] ? 32'hFFFF_FFFF : target_above[31:0];
    end else begin
      target = target_below[32] ? 32'd0 : target_below[31:0];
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
    new_state[115:96] = slot_epoch[read_slot];
    new_state[125:116] = slot_k[read_slot];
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
      assert (!(congestion && (congestion_valid != '0))) else $error("CUBIC congestion events closer than the cube root window");
    end
  end

endmodule
