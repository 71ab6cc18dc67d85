// Checks cce_model_pkg against the hand-checked vectors in tests/cases.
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
      check("cube_root", i, {118'd0, cube_root(cube_mem[i][105:96], cube_mem[i][95:64])},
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
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
