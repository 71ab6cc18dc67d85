// Checks cce_model_pkg against the hand-checked vectors in tests/cases, and the model's CUBIC
// window against the formulas of "CUBIC for Fast and Long-Distance Networks" (RFC 9438),
// section 4.2, within the truncation bound of the specification's Arithmetic section.
// Run from the repository root, or give +cases_dir=DIR.

module cce_model_check_tb;
  import cce_model_pkg::*;

  localparam int PIECE_WORDS = 64;
  localparam int EVENT_WORDS = 1024;
  localparam int EVENT_RECORD = 10;
  localparam int SEQUENCE_WORDS = 512;
  localparam int SEQUENCE_RECORD = 3;
  localparam logic [127:0] EMPTY = '1;

  logic [127:0] cube_mem [PIECE_WORDS];
  logic [127:0] increment_mem [PIECE_WORDS];
  logic [127:0] rate_mem [PIECE_WORDS];
  logic [127:0] event_mem [EVENT_WORDS];
  logic [127:0] sequence_mem [SEQUENCE_WORDS];

  logic [127:0] conn_state [1024];
  logic [127:0] conn_filter [1024];

  string cases_dir;
  int passed;
  int failed;

  function automatic void check(input string name, input int index, input logic [127:0] got,
      input logic [127:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s %0d: got %h expected %h", name, index, got, expected);
    end
  endfunction

  task automatic run_pieces();
    int count;
    count = 0;
    for (int i = 0; i < PIECE_WORDS && cube_mem[i] !== EMPTY; i++) begin
      check("cube_root", i, {106'd0, cube_root(cubic_scale(cube_mem[i][105:96]), cube_mem[i][95:64])},
          {96'd0, cube_mem[i][31:0]});
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no cube_root vectors read");
    end
    count = 0;
    for (int i = 0; i < PIECE_WORDS && increment_mem[i] !== EMPTY; i++) begin
      check("cubic_increment", i,
          {96'd0, cubic_increment(increment_mem[i][127:96], increment_mem[i][95:64], increment_mem[i][63:32])},
          {96'd0, increment_mem[i][31:0]});
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no cubic_increment vectors read");
    end
    count = 0;
    for (int i = 0; i < PIECE_WORDS && rate_mem[i] !== EMPTY; i++) begin
      check("bbr_rate", i, {104'd0, bbr_rate(rate_mem[i][127:96], rate_mem[i][83:64])},
          {96'd0, rate_mem[i][31:0]});
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no bbr_rate vectors read");
    end
  endtask

  task automatic run_events();
    int count;
    int base;
    int case_number;
    ack_event_t ev;
    consts_t k;
    logic [127:0] state_out;
    logic [127:0] filter_out;
    logic [95:0] update;
    count = 0;
    for (base = 0; base + EVENT_RECORD <= EVENT_WORDS && event_mem[base] !== EMPTY; base += EVENT_RECORD) begin
      case_number = int'(event_mem[base][31:0]);
      ev = decode_ack(event_mem[base + 1]);
      k.c = event_mem[base + 2][105:96];
      k.beta = event_mem[base + 2][73:64];
      k.cwnd_gain = event_mem[base + 2][41:32];
      k.bw_window = event_mem[base + 2][15:0];
      k.rtt_window = event_mem[base + 3][115:96];
      k.min_cwnd = event_mem[base + 3][95:64];
      k.init_cwnd = event_mem[base + 3][63:32];
      for (int g = 0; g < 8; g++) begin
        k.gain[g] = event_mem[base + 4][16*g +: 10];
      end
      process_event(ev, k, event_mem[base + 5], event_mem[base + 6], state_out, filter_out, update);
      check("event state", case_number, state_out, event_mem[base + 7]);
      check("event filter", case_number, filter_out, event_mem[base + 8]);
      check("event update", case_number, {32'd0, update}, event_mem[base + 9]);
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no event records read");
    end
  endtask

  task automatic run_sequence();
    int count;
    int base;
    logic [9:0] conn;
    ack_event_t ev;
    consts_t k;
    logic [95:0] update;
    k = reset_consts();
    for (int c = 0; c < 1024; c++) begin
      conn_state[c] = default_state(1'b0, k.init_cwnd);
      conn_filter[c] = '0;
    end
    count = 0;
    for (base = 0; base + SEQUENCE_RECORD <= SEQUENCE_WORDS && sequence_mem[base] !== EMPTY; base += SEQUENCE_RECORD) begin
      if (sequence_mem[base] == 128'd1) begin
        // INIT access
        conn = sequence_mem[base + 1][9:0];
        conn_state[conn] = default_state(sequence_mem[base + 1][104], k.init_cwnd);
        conn_filter[conn] = '0;
      end else begin
        ev = decode_ack(sequence_mem[base + 1]);
        process_event(ev, k, conn_state[ev.conn], conn_filter[ev.conn], conn_state[ev.conn],
            conn_filter[ev.conn], update);
        check("sequence update", base / SEQUENCE_RECORD, {32'd0, update}, sequence_mem[base + 2]);
      end
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no sequence records read");
    end
  endtask


  // The CUBIC window against W(t) = C (t - K)^3 + W_max and K = cbrt(W_max (1 - beta) / C), with
  // W_max in segments of 1,460 bytes, C = c / 1024 segments per s^3 and beta = b / 1024. For each
  // constant pair and window, a congestion event gives k, then avoidance events at elapsed times
  // from 0 to 3 K and up to 2^32 - 1 us give the target (cwnd 1 and bytes 1, so that the new
  // window is the target; a target of 0 shows as 1). With a = tu - k and x = t - K in units of
  // 1,024 us, the target differs from W(t) by at most
  //   (cs |a| + a^2) / 2^28 + 1                 truncations inside the term
  // + 3 (cs / 2^38) max(|a|, |x|)^2 |a - x|     time unit: |a - x| < 1 + |k - K|
  // + |cs / 2^38 - C * 1460 * (1.024 ms)^3| |x|^3  the scale, 0.044 % above C * MSS
  // and k is within 1 + 0.00015 K + K / (3 dW) units of K: the floor, the scale (which moves K by a
  // third of 0.044 %) and the reduced window, which is a whole number of bytes (dW off by under 1).
  localparam real MSS = 1460.0;
  localparam real UNIT_S = 1.024e-3;
  localparam real MAX32_REAL = 4294967295.0;

  real formula_worst_ratio;
  real formula_worst_bytes_usual;
  int formula_checks;

  function automatic real to_real(input logic [63:0] x);
    return real'(longint'(x));
  endfunction

  function automatic real absolute(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  task automatic check_formula_window(input logic [9:0] c, input logic [9:0] beta, input logic [31:0] window);
    consts_t k;
    ack_event_t ev;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] state_out;
    logic [127:0] filter_out;
    logic [21:0] k_units;
    logic [31:0] elapsed;
    logic [31:0] model;
    logic [21:0] tu;
    logic [63:0] a_abs;
    real c_real;
    real scale_model;
    real scale_formula;
    real dw_segments;
    real k_formula;
    real x;
    real a;
    real m;
    real w_formula;
    real expected;
    real bound;
    real error;
    real times[$];
    k = reset_consts();
    k.c = c;
    k.beta = beta;
    k.min_cwnd = '0;
    c_real = real'(c);
    scale_model = real'(cubic_scale(c)) / (2.0 ** 38);
    scale_formula = c_real / 1024.0 * MSS * UNIT_S * UNIT_S * UNIT_S;
    dw_segments = to_real({32'd0, window}) / MSS * (1.0 - real'(beta) / 1024.0);
    k_formula = $pow(dw_segments / (c_real / 1024.0), 1.0 / 3.0) / UNIT_S;

    // the congestion event
    ev = decode_ack('0);
    ev.loss = 1'b1;
    ev.arrival = 20'h0_1000;
    state = default_state(1'b0, window);
    cubic_event(ev, k, state, '0, state_out, filter_out);
    k_units = filter_out[53:32];
    formula_checks++;
    if (absolute(real'(k_units) - k_formula) > 1.0 + 0.00015 * k_formula + k_formula / (3.0 * dw_segments * MSS) + 0.001) begin
      failed++;
      $display("FAIL formula K: c %0d beta %0d w_max %0d: k %0d units, K %f units", c, beta, window, k_units,
               k_formula);
    end else begin
      passed++;
    end

    // avoidance events
    for (int i = 0; i <= 30; i++) begin
      times.push_back(k_formula * UNIT_S * 1.0e6 * real'(i) / 10.0);
    end
    times.push_back(1.0e3);
    times.push_back(1.0e5);
    times.push_back(1.0e6);
    times.push_back(1.0e7);
    times.push_back(1.0e8);
    times.push_back(1.0e9);
    times.push_back(MAX32_REAL);
    foreach (times[i]) begin
      if (times[i] > MAX32_REAL) begin
        continue;
      end
      elapsed = 32'(longint'($floor(times[i])));
      state = state_out;
      state[31:0] = 32'd1;
      state[63:32] = 32'd1;
      filter = filter_out;
      filter[31:0] = elapsed;
      ev.loss = 1'b0;
      ev.bytes = 32'd1;
      ev.arrival = state[115:96];
      cubic_event(ev, k, state, filter, state, filter);
      model = state[31:0];
      tu = elapsed[31:10];
      a = real'(tu) - real'(k_units);
      a_abs = tu >= k_units ? {42'd0, tu - k_units} : {42'd0, k_units - tu};
      if (a_abs > 64'h1F_FFFF) begin
        a_abs = 64'h1F_FFFF;
      end
      x = real'(elapsed) / 1024.0 - k_formula;
      m = absolute(a) > absolute(x) ? absolute(a) : absolute(x);
      w_formula = to_real({32'd0, window}) + c_real / 1024.0 * MSS * $pow(x * UNIT_S, 3.0);
      expected = w_formula < 1.0 ? 1.0 : (w_formula > MAX32_REAL ? MAX32_REAL : w_formula);
      bound = (real'(cubic_scale(c)) * to_real(a_abs) + to_real(a_abs) * to_real(a_abs)) / (2.0 ** 28) + 1.0
              + 3.0 * scale_model * m * m * (1.0 + absolute(real'(k_units) - k_formula))
              + absolute(scale_model - scale_formula) * absolute(x * x * x) + 0.01;
      error = absolute(to_real({32'd0, model}) - expected);
      formula_checks++;
      if (error > bound) begin
        failed++;
        $display("FAIL formula W: c %0d beta %0d w_max %0d t %0d us: window %0d, formula %f, bound %f", c, beta,
                 window, elapsed, model, expected, bound);
      end else begin
        passed++;
      end
      if (error / bound > formula_worst_ratio) begin
        formula_worst_ratio = error / bound;
      end
      if (c == 10'd410 && beta == 10'd717 && window == 32'd146_000 && i <= 30
          && error > formula_worst_bytes_usual) begin
        formula_worst_bytes_usual = error;
      end
    end
  endtask

  task automatic run_formula();
    logic [9:0] cs_list[5];
    logic [9:0] beta_list[4];
    logic [31:0] windows[$];
    cs_list = '{10'd410, 10'd1, 10'd4, 10'd100, 10'd1023};
    beta_list = '{10'd717, 10'd512, 10'd0, 10'd1000};
    windows = '{32'd2_920, 32'd14_600, 32'd146_000, 32'd1_000_003, 32'd14_600_000, 32'd146_000_000,
                32'd1_460_000_000, 32'hFFFF_FFFF};
    formula_checks = 0;
    formula_worst_ratio = 0.0;
    formula_worst_bytes_usual = 0.0;
    foreach (cs_list[i]) begin
      foreach (beta_list[j]) begin
        foreach (windows[w]) begin
          check_formula_window(cs_list[i], beta_list[j], windows[w]);
        end
      end
    end
    $display("formula: %0d checks, largest error %0.3f of its bound, largest error %0.1f bytes up to 3 K after a loss at 100 segments with C 410 and BETA 717",
             formula_checks, formula_worst_ratio, formula_worst_bytes_usual);
  endtask

  initial begin
    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    for (int i = 0; i < PIECE_WORDS; i++) begin
      cube_mem[i] = EMPTY;
      increment_mem[i] = EMPTY;
      rate_mem[i] = EMPTY;
    end
    for (int i = 0; i < EVENT_WORDS; i++) begin
      event_mem[i] = EMPTY;
    end
    for (int i = 0; i < SEQUENCE_WORDS; i++) begin
      sequence_mem[i] = EMPTY;
    end
    $readmemh({cases_dir, "/cube_root.hex"}, cube_mem);
    $readmemh({cases_dir, "/cubic_increment.hex"}, increment_mem);
    $readmemh({cases_dir, "/bbr_rate.hex"}, rate_mem);
    $readmemh({cases_dir, "/events.hex"}, event_mem);
    $readmemh({cases_dir, "/sequence.hex"}, sequence_mem);
    passed = 0;
    failed = 0;
    run_pieces();
    run_events();
    run_sequence();
    run_formula();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
