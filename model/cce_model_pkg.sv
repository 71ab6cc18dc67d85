// Gharial-CCE reference model, untimed and bit exact.
// Formulas follow the Gharial-CCE specification, sections Number formats,
// State and filter words and Arithmetic.

package cce_model_pkg;

  // Each algorithm reads only some fields of the event, constants and words
  // verilator lint_off UNUSEDSIGNAL

  // ACK event fields
  typedef struct packed {
    logic [9:0]  conn;
    logic [31:0] bytes;
    logic [31:0] delivered;
    logic [19:0] rtt;
    logic [19:0] arrival;
    logic        loss;
    logic        ecn;
  } ack_event_t;

  // Constants bank
  typedef struct packed {
    logic [9:0]      c;
    logic [9:0]      beta;
    logic [9:0]      cwnd_gain;
    logic [15:0]     bw_window;
    logic [19:0]     rtt_window;
    logic [31:0]     min_cwnd;
    logic [31:0]     init_cwnd;
    logic [7:0][9:0] gain;
  } consts_t;

  localparam logic [31:0] MAX32 = 32'hFFFF_FFFF;
  localparam logic [23:0] MAX24 = 24'hFF_FFFF;
  localparam logic [19:0] MAX_RTT = 20'hF_FFFF;

  function automatic logic [31:0] sat32(input logic [127:0] x);
    if (x > {96'd0, MAX32}) begin
      return MAX32;
    end
    return x[31:0];
  endfunction

  function automatic logic [23:0] sat24(input logic [127:0] x);
    if (x > {104'd0, MAX24}) begin
      return MAX24;
    end
    return x[23:0];
  endfunction

  function automatic ack_event_t decode_ack(input logic [127:0] data);
    ack_event_t ev;
    ev.conn = data[9:0];
    ev.bytes = data[47:16];
    ev.delivered = data[79:48];
    ev.rtt = data[99:80];
    ev.arrival = data[119:100];
    ev.loss = data[120];
    ev.ecn = data[121];
    return ev;
  endfunction

  function automatic consts_t reset_consts();
    consts_t k;
    k.c = 10'd410;
    k.beta = 10'd717;
    k.cwnd_gain = 10'd512;
    k.bw_window = 16'd64;
    k.rtt_window = 20'd1_000_000;
    k.min_cwnd = 32'd5_840;
    k.init_cwnd = 32'd14_600;
    k.gain[0] = 10'd320;
    k.gain[1] = 10'd192;
    k.gain[2] = 10'd256;
    k.gain[3] = 10'd256;
    k.gain[4] = 10'd256;
    k.gain[5] = 10'd256;
    k.gain[6] = 10'd256;
    k.gain[7] = 10'd256;
    return k;
  endfunction

  function automatic logic [127:0] default_state(input logic algorithm, input logic [31:0] init_cwnd);
    logic [127:0] s;
    s = '0;
    s[31:0] = init_cwnd;
    if (algorithm) begin
      s[75:56] = MAX_RTT;
      s[127] = 1'b1;
    end else begin
      s[63:32] = MAX32;
    end
    return s;
  endfunction

  // Scale of the cubic term: cs = c * CUBIC_SCALE bytes per (1,024 us)^3 in units of 2^-CUBIC_SHIFT
  localparam int CUBIC_SCALE = 421;
  localparam int CUBIC_SHIFT = 38;
  localparam logic [20:0] MAX_DISTANCE = 21'h1F_FFFF;

  function automatic logic [18:0] cubic_scale(input logic [9:0] c);
    return 19'({9'd0, c} * 19'(CUBIC_SCALE));
  endfunction

  // Largest q in 0..2^22 - 1 with cs * q^3 <= dw * 2^38, by a search over the bits of q from the
  // top; 2^22 - 1 for cs = 0
  function automatic logic [21:0] cube_root(input logic [18:0] cs, input logic [31:0] dw);
    logic [127:0] bound;
    logic [127:0] trial;
    logic [21:0] q;
    bound = {96'd0, dw} << CUBIC_SHIFT;
    q = '0;
    for (int b = 21; b >= 0; b--) begin
      trial = {106'd0, q} | (128'd1 << b);
      if ({109'd0, cs} * trial * trial * trial <= bound) begin
        q = trial[21:0];
      end
    end
    return q;
  endfunction

  // Cubic term for a distance of d time units: the three truncated products of the Arithmetic section
  function automatic logic [63:0] cubic_term(input logic [18:0] cs, input logic [20:0] d);
    logic [39:0] cs_d;
    logic [41:0] d_d;
    logic [61:0] product;
    cs_d = {21'd0, cs} * {19'd0, d};
    d_d = {21'd0, d} * {21'd0, d};
    product = {32'd0, cs_d[39:10]} * {30'd0, d_d[41:10]};
    return {2'd0, product} >> (CUBIC_SHIFT - 20);
  endfunction

  // Target window of an avoidance event at elapsed time el (us) from the epoch, with k in time units
  function automatic logic [31:0] cubic_window(input logic [18:0] cs, input logic [31:0] w_max,
      input logic [21:0] k_time, input logic [31:0] el);
    logic [21:0] tu;
    logic [21:0] distance;
    logic [20:0] d;
    logic [63:0] term;
    tu = el[31:10];
    distance = tu >= k_time ? tu - k_time : k_time - tu;
    d = distance > {1'b0, MAX_DISTANCE} ? MAX_DISTANCE : distance[20:0];
    term = cubic_term(cs, d);
    if (tu >= k_time) begin
      return sat32({64'd0, term} + {96'd0, w_max});
    end
    if (term >= {32'd0, w_max}) begin
      return '0;
    end
    return w_max - term[31:0];
  endfunction

  function automatic logic [31:0] cubic_increment(input logic [31:0] target, input logic [31:0] cwnd, input logic [31:0] bytes);
    logic [63:0] num;
    if (target <= cwnd) begin
      return '0;
    end
    if (cwnd == '0) begin
      return MAX32;
    end
    num = {32'd0, target - cwnd} * {32'd0, bytes};
    return sat32({64'd0, num / {32'd0, cwnd}});
  endfunction

  function automatic logic [23:0] bbr_rate(input logic [31:0] delivered, input logic [19:0] rtt);
    logic [63:0] num;
    num = {32'd0, delivered} << 8;
    return sat24({64'd0, num / {44'd0, rtt}});
  endfunction

  function automatic void cubic_event(input ack_event_t ev, input consts_t k,
      input logic [127:0] s, input logic [127:0] f, output logic [127:0] s_out, output logic [127:0] f_out);
    logic [31:0] cwnd;
    logic [31:0] ssthresh;
    logic [31:0] w_max;
    logic [19:0] last;
    logic [19:0] step;
    logic [31:0] elapsed;
    logic [21:0] k_time;
    logic [18:0] cs;
    logic [31:0] target;
    cwnd = s[31:0];
    ssthresh = s[63:32];
    w_max = s[95:64];
    last = s[115:96];
    elapsed = f[31:0];
    k_time = f[53:32];
    cs = cubic_scale(k.c);
    step = ev.arrival - last;
    if (ev.loss || ev.ecn) begin
      // congestion event: a new epoch
      w_max = cwnd;
      cwnd = sat32({64'd0, {32'd0, cwnd} * {54'd0, k.beta}} >> 10);
      if (cwnd < k.min_cwnd) begin
        cwnd = k.min_cwnd;
      end
      ssthresh = cwnd;
      if (w_max > cwnd) begin
        k_time = cube_root(cs, w_max - cwnd);
      end else begin
        k_time = cube_root(cs, 32'd0);
      end
      elapsed = '0;
    end else begin
      elapsed = sat32({96'd0, elapsed} + {108'd0, step});
      if (cwnd < ssthresh) begin
        // slow start
        cwnd = sat32({96'd0, cwnd} + {96'd0, ev.bytes});
      end else begin
        // congestion avoidance
        target = cubic_window(cs, w_max, k_time, elapsed);
        cwnd = sat32({96'd0, cwnd} + {96'd0, cubic_increment(target, cwnd, ev.bytes)});
      end
    end
    last = ev.arrival;
    s_out = '0;
    s_out[31:0] = cwnd;
    s_out[63:32] = ssthresh;
    s_out[95:64] = w_max;
    s_out[115:96] = last;
    f_out = '0;
    f_out[31:0] = elapsed;
    f_out[53:32] = k_time;
  endfunction

  function automatic void bbr_event(input ack_event_t ev, input consts_t k,
      input logic [127:0] s, input logic [127:0] f,
      output logic [127:0] s_out, output logic [127:0] f_out);
    logic [23:0] v [3];
    logic [15:0] ts [3];
    logic valid;
    logic [23:0] rate;
    logic [15:0] now;
    logic [15:0] win;
    logic [15:0] dt;
    logic [19:0] min_rtt;
    logic [19:0] min_rtt_stamp;
    logic [19:0] cycle_stamp;
    logic [2:0] cycle_index;
    logic [19:0] rtt_age;
    logic [19:0] phase_age;
    logic [23:0] btl_bw;
    logic [23:0] pacing;
    logic [31:0] bdp;
    logic [31:0] cwnd;
    min_rtt = s[75:56];
    min_rtt_stamp = s[95:76];
    cycle_stamp = s[115:96];
    cycle_index = s[118:116];
    for (int i = 0; i < 3; i++) begin
      v[i] = f[40*i +: 24];
      ts[i] = f[40*i+24 +: 16];
    end
    valid = (ev.rtt != '0);
    rate = '0;
    if (valid) begin
      rate = bbr_rate(ev.delivered, ev.rtt);
    end
    now = ev.arrival[19:4];
    win = k.bw_window;

    // minimum RTT
    rtt_age = ev.arrival - min_rtt_stamp;
    if (valid && (ev.rtt < min_rtt || rtt_age > k.rtt_window)) begin
      min_rtt = ev.rtt;
      min_rtt_stamp = ev.arrival;
    end

    // windowed maximum of the rate
    if (valid) begin
      if (rate >= v[0] || 16'(now - ts[2]) > win) begin
        v[0] = rate;
        ts[0] = now;
        v[1] = rate;
        ts[1] = now;
        v[2] = rate;
        ts[2] = now;
      end else begin
        if (rate >= v[1]) begin
          v[1] = rate;
          ts[1] = now;
          v[2] = rate;
          ts[2] = now;
        end else if (rate >= v[2]) begin
          v[2] = rate;
          ts[2] = now;
        end
        dt = now - ts[0];
        if (dt > win) begin
          v[0] = v[1];
          ts[0] = ts[1];
          v[1] = v[2];
          ts[1] = ts[2];
          v[2] = rate;
          ts[2] = now;
          if (16'(now - ts[0]) > win) begin
            v[0] = v[1];
            ts[0] = ts[1];
            v[1] = v[2];
            ts[1] = ts[2];
            v[2] = rate;
            ts[2] = now;
          end
        end else if (ts[1] == ts[0] && dt > (win >> 2)) begin
          v[1] = rate;
          ts[1] = now;
          v[2] = rate;
          ts[2] = now;
        end else if (ts[2] == ts[1] && dt > (win >> 1)) begin
          v[2] = rate;
          ts[2] = now;
        end
      end
    end
    btl_bw = v[0];

    // gain cycle
    phase_age = ev.arrival - cycle_stamp;
    if (phase_age > min_rtt) begin
      cycle_index = cycle_index + 3'd1;
      cycle_stamp = ev.arrival;
    end

    // outputs
    pacing = sat24(({104'd0, btl_bw} * {118'd0, k.gain[cycle_index]}) >> 8);
    bdp = sat32(({104'd0, btl_bw} * {108'd0, min_rtt}) >> 8);
    cwnd = sat32(({96'd0, bdp} * {118'd0, k.cwnd_gain}) >> 8);
    if (cwnd < k.min_cwnd) begin
      cwnd = k.min_cwnd;
    end

    s_out = '0;
    s_out[31:0] = cwnd;
    s_out[55:32] = pacing;
    s_out[75:56] = min_rtt;
    s_out[95:76] = min_rtt_stamp;
    s_out[115:96] = cycle_stamp;
    s_out[118:116] = cycle_index;
    s_out[127] = 1'b1;
    f_out = '0;
    for (int i = 0; i < 3; i++) begin
      f_out[40*i +: 24] = v[i];
      f_out[40*i+24 +: 16] = ts[i];
    end
  endfunction

  function automatic void process_event(input ack_event_t ev, input consts_t k,
      input logic [127:0] state_in, input logic [127:0] filter_in,
      output logic [127:0] state_out, output logic [127:0] filter_out, output logic [95:0] update);
    logic algorithm;
    algorithm = state_in[127];
    if (algorithm) begin
      bbr_event(ev, k, state_in, filter_in, state_out, filter_out);
    end else begin
      cubic_event(ev, k, state_in, filter_in, state_out, filter_out);
    end
    update = '0;
    update[9:0] = ev.conn;
    update[10] = algorithm;
    update[11] = ev.loss;
    update[12] = ev.ecn;
    update[47:16] = state_out[31:0];
    if (algorithm) begin
      update[71:48] = state_out[55:32];
    end
  endfunction

  // verilator lint_on UNUSEDSIGNAL

endpackage
