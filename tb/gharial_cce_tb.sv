// Self-checking top-level bench of gharial_cce; the run is chosen with +test=NAME
module gharial_cce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cce_model_pkg::*;
  import cce_tb_pkg::*;

  localparam int GEN_OFF = 0;
  localparam int GEN_CYCLE = 1;
  localparam int GEN_POOL = 2;

  localparam int RATE_FULL = 0;
  localparam int RATE_QUARTER = 1;
  localparam int RATE_PERCENT = 2;

  localparam int UPD_ALWAYS = 0;
  localparam int UPD_PERCENT = 1;
  localparam int UPD_LOW = 2;

  localparam int REPEAT_LIMIT = 26;
  localparam int AXI_TIMEOUT = 4000;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int READY_TIMEOUT = 700;
  // minimum reset lengths of the interface specification, in core cycles
  localparam int CORE_RESET_MIN = 10;
  localparam int CONTROL_RESET_MIN = 8;
  localparam int JOINT_RESET_MIN = 18;
  localparam logic [127:0] NO_WORD = {128{1'b1}};

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [127:0] ack_data = '0;
  logic         upd_valid;
  logic         upd_ready = 1'b0;
  logic [95:0]  upd_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  gharial_cce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase)
  );

  cce_tb_scoreboard scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .test_mode   (test_mode),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase)
  );

  // run settings
  string       test_name = "workload";
  real         period_ns = 1.25;
  int unsigned seed = 1;
  longint      watchdog_cycles = 150000;
  string       cases_dir = "tests/cases";

  // Windows in which the bench offers no traffic and the block must be idle: the idle run's
  // window, and, when +idle_tail=N asks for it, N more cycles once a run has drained (none by
  // default). The bench itself never reads idle_window; the clock-gate check (tests/gate_check)
  // judges the design in these windows from its own files.
  bit          idle_window = 1'b0;
  int          idle_tail = 0;

  task automatic fail(input string text);
    scoreboard.fail(text);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // clock and watchdog

  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  endtask

  always @(posedge clk) begin
    if (scoreboard.edge_count > watchdog_cycles) begin
      $display("ERROR: watchdog after %0d cycles in run %s", watchdog_cycles, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ACK traffic

  int          gen_mode = GEN_OFF;
  logic [9:0]  gen_list[$];
  int          gen_index = 0;
  bit          excluded[NUM_CONNS];
  int          loss_every = 0;
  longint      generated = 0;
  bench_random rng;
  bench_random idle_rng;
  event_source source;
  int          ack_rate = RATE_FULL;
  int          ack_percent = 100;
  logic [127:0] ack_queue[$];
  logic [128:0] ack_slots[$];
  int          upd_mode = UPD_ALWAYS;
  int          upd_percent = 100;

  int boundary_percent = 0;

  // An event on a boundary of the state that the connection will have when the event issues
  function automatic logic [127:0] boundary_event(input logic [9:0] conn, input logic [127:0] state,
      input logic [127:0] filter, input consts_t k);
    logic [127:0] data;
    logic [19:0] arrival;
    logic [19:0] rtt;
    logic [31:0] delivered;
    logic [19:0] min_rtt;
    logic [15:0] stamp;
    logic [15:0] window;
    int offset;
    data = source.next_event(conn, 1'b0);
    arrival = data[119:100];
    rtt = data[99:80];
    delivered = data[79:48];
    offset = rng.below(3) - 1;
    window = k.bw_window;
    if (state[127]) begin
      min_rtt = state[75:56];
      case (rng.below(8))
        0: begin
          // a new minimum RTT equal to the phase age
          rtt = 20'd1 + 20'(rng.next() % 32'(min_rtt > 20'd1 ? min_rtt - 20'd1 : 20'd1));
          arrival = state[115:96] + rtt + 20'(offset);
        end
        7: begin
          // an RTT sample at the minimum
          rtt = min_rtt + 20'(offset);
        end
        1: begin
          // no sample, phase age at the minimum RTT
          rtt = '0;
          arrival = state[115:96] + min_rtt + 20'(offset);
        end
        2: begin
          // minimum-RTT age at the window
          arrival = state[95:76] + k.rtt_window + 20'(offset);
          rtt = min_rtt == 20'hF_FFFF ? min_rtt : min_rtt + 20'd1;
        end
        3: begin
          // newest sample at the window
          stamp = filter[119:104] + window + 16'(offset);
          arrival = {stamp, arrival[3:0]};
        end
        4: begin
          // a quarter window after the oldest sample, with a low rate
          stamp = filter[39:24] + (window >> 2) + 16'(offset);
          arrival = {stamp, arrival[3:0]};
          delivered = 32'(rng.next() % 64);
        end
        5: begin
          // half a window after the oldest sample, with a low rate
          stamp = filter[39:24] + (window >> 1) + 16'(offset);
          arrival = {stamp, arrival[3:0]};
          delivered = 32'(rng.next() % 64);
        end
        default: begin
          // a rate equal to one of the samples
          rtt = 20'd256;
          delivered = {8'd0, filter[40 * rng.below(3) +: 24]};
          arrival = {filter[119:104] + 16'(rng.below(3)), arrival[3:0]};
        end
      endcase
    end else begin
      // CUBIC: an elapsed time at the start of the unit of k, one unit before or after, or anywhere
      // in it, reached in steps of at most 2^20 - 1 us; or a congestion event
      case (rng.below(3))
        0: arrival = cubic_arrival(state, filter, (longint'(filter[53:32]) + longint'(offset)) * 1024
                                   + longint'(rng.below(1024)));
        1: arrival = cubic_arrival(state, filter, (longint'(filter[53:32]) + longint'(offset)) * 1024);
        default: data[120] = 1'b1;
      endcase
    end
    data[119:100] = arrival;
    data[99:80] = rtt;
    data[79:48] = delivered;
    return data;
  endfunction

  // Operands of the divider and the bandwidth filter, shaped from the state that the event will meet
  bit shaped_arith = 0;

  function automatic logic [31:0] random_between(input logic [31:0] low, input logic [31:0] high);
    logic [63:0] span;
    if (high <= low) begin
      return low;
    end
    span = {32'd0, high - low} + 64'd1;
    case (rng.below(8))
      0: return low;
      1: return high;
      default: return low + 32'(({rng.next(), rng.next()}) % span);
    endcase
  endfunction

  // a window with its leading one anywhere from bit 12 to bit 31, mostly high, and random bits below
  function automatic logic [31:0] random_window();
    int top;
    logic [31:0] low_bits;
    top = rng.chance(60) ? 31 - rng.below(6) : 12 + rng.below(20);
    low_bits = rng.next() & ((32'd1 << top) - 32'd1);
    return (32'd1 << top) | low_bits;
  endfunction

  // CUBIC: slow-start events that set the window, congestion events, and avoidance events whose
  // bytes leave the quotient's remainder at 0, at its largest value or anywhere
  function automatic logic [127:0] divide_event(input logic [9:0] conn, input logic [127:0] state,
      input logic [127:0] filter, input consts_t k);
    logic [127:0] data;
    logic [31:0] cwnd;
    logic [31:0] target;
    logic [31:0] desired;
    logic [31:0] bytes;
    logic [19:0] arrival;
    logic [63:0] difference;
    logic [63:0] divisor_common;
    logic [63:0] modulus;
    logic [63:0] reduced;
    bit found;
    data = source.next_event(conn, 1'b0);
    cwnd = state[31:0];
    if (cwnd < state[63:32]) begin
      if (rng.chance(60)) begin
        desired = random_window();
        data[47:16] = desired > cwnd ? desired - cwnd : 32'(rng.below(5000));
      end else begin
        data[120] = 1'b1;
      end
      return data;
    end
    if (cwnd == '0 || rng.chance(12)) begin
      data[120 + rng.below(2)] = 1'b1;
      return data;
    end
    found = 0;
    target = '0;
    arrival = '0;
    for (int attempt = 0; attempt < 6 && !found; attempt++) begin
      // an elapsed time in the first units after k, a random step or the longest step
      case (rng.below(3))
        0: arrival = cubic_arrival(state, filter, (longint'(filter[53:32]) + longint'(rng.below(8))) * 1024
                                   + longint'(rng.below(1024)));
        1: arrival = state[115:96] + 20'(rng.next());
        default: arrival = state[115:96] + 20'hF_FFFF;
      endcase
      target = cubic_target(state, filter, k.c, arrival);
      found = target > cwnd;
    end
    if (!found) begin
      data[120] = 1'b1;
      return data;
    end
    data[119:100] = arrival;
    difference = {32'd0, target - cwnd};
    divisor_common = common_divisor(difference, {32'd0, cwnd});
    modulus = {32'd0, cwnd} / divisor_common;
    reduced = (difference / divisor_common) % modulus;
    case (rng.below(3))
      0: bytes = 32'(modulus * (64'd1 + ({32'd0, rng.next()} % divisor_common)));
      1: begin
        if (modulus == 64'd1) begin
          bytes = 32'(divisor_common);
        end else begin
          bytes = 32'(modulus - inverse_modulo(reduced, modulus) + modulus * ({32'd0, rng.next()} % divisor_common));
        end
      end
      default: bytes = rng.chance(80) ? random_between('0, cwnd) : rng.next();
    endcase
    data[47:16] = bytes;
    return data;
  endfunction

  // Bandwidth filter steps, each a rate and stamp aimed at one branch of the filter from the samples
  // that the event will meet
  localparam int STEP_RESET = 0;
  localparam int STEP_STALE = 1;
  localparam int STEP_ONE = 2;
  localparam int STEP_TWO = 3;
  localparam int STEP_BELOW = 4;
  localparam int STEP_QUARTER = 5;
  localparam int STEP_HALF = 6;
  localparam int STEP_AGE = 7;
  localparam int STEP_AGE_TWICE = 8;
  localparam int STEP_PROBE = 9;

  // Scripts of steps per BBR connection: a fresh filter with a high rate, a younger sample by the
  // quarter-window rule, then the branch under test, then probes (rate 0, oldest sample just out of
  // the window) that move the younger samples into btl_bw and so into the pacing rate of the
  // update. The last script takes steps at random.
  localparam int SCRIPTS = 7;
  localparam int SCRIPT_STEPS = 7;

  int script_kind[NUM_CONNS];
  int script_step[NUM_CONNS];

  function automatic int script_entry(input int kind, input int step);
    int steps[SCRIPTS][SCRIPT_STEPS];
    steps = '{'{STEP_RESET, STEP_QUARTER, STEP_PROBE, STEP_PROBE, -1, -1, -1},
              '{STEP_RESET, STEP_QUARTER, STEP_ONE, STEP_PROBE, STEP_PROBE, -1, -1},
              '{STEP_RESET, STEP_QUARTER, STEP_HALF, STEP_PROBE, STEP_PROBE, -1, -1},
              '{STEP_RESET, STEP_QUARTER, STEP_HALF, STEP_TWO, STEP_BELOW, STEP_PROBE, STEP_PROBE},
              '{STEP_RESET, STEP_QUARTER, STEP_HALF, STEP_AGE, STEP_PROBE, STEP_PROBE, -1},
              '{STEP_RESET, STEP_QUARTER, STEP_HALF, STEP_AGE_TWICE, STEP_PROBE, STEP_PROBE, -1},
              '{-2, -2, -2, -1, -1, -1, -1}};
    return step < SCRIPT_STEPS ? steps[kind][step] : -1;
  endfunction

  function automatic int filter_step(input logic [9:0] conn);
    int step;
    if (script_entry(script_kind[conn], script_step[conn]) == -1) begin
      script_kind[conn] = rng.below(SCRIPTS);
      script_step[conn] = 0;
    end
    step = script_entry(script_kind[conn], script_step[conn]);
    script_step[conn]++;
    return step == -2 ? rng.below(STEP_PROBE + 1) : step;
  endfunction

  function automatic logic [15:0] offset_between(input logic [15:0] low, input logic [15:0] high);
    return high > low ? low + 16'(rng.below(int'(high - low) + 1)) : low;
  endfunction

  function automatic logic [127:0] filter_event(input logic [9:0] conn, input logic [127:0] filter, input consts_t k);
    logic [127:0] data;
    logic [23:0] rate;
    logic [15:0] offset;
    logic [15:0] window;
    logic [15:0] low;
    logic [23:0] value[3];
    logic [15:0] taken[3];
    logic [15:0] age[3];
    logic [19:0] rtt;
    logic [63:0] product;
    logic [63:0] limit;
    logic [31:0] delivered;
    data = source.next_event(conn, 1'b0);
    window = k.bw_window < 16'd4 ? 16'd4 : k.bw_window;
    for (int i = 0; i < 3; i++) begin
      value[i] = filter[40 * i +: 24];
      taken[i] = filter[40 * i + 24 +: 16];
      age[i] = taken[i] - taken[0];
    end
    // stamps are chosen as offsets from the oldest sample, never before the newest one
    case (filter_step(conn))
      STEP_RESET: begin
        rate = 24'(random_between(32'h10_0000, 32'hFF_FFFF));
        offset = age[2] + window + 16'd1 + 16'(rng.below(4));
      end
      STEP_STALE: begin
        rate = rng.next();
        offset = age[2] + window + 16'd1 + 16'(rng.below(4));
      end
      STEP_ONE: begin
        rate = 24'(random_between({8'd0, value[1]}, {8'd0, value[0]} - 32'd1));
        offset = offset_between(age[2], window >> 2);
      end
      STEP_TWO: begin
        rate = 24'(random_between({8'd0, value[2]}, {8'd0, value[1]} - 32'd1));
        offset = offset_between(age[2], window >> 2);
      end
      STEP_BELOW: begin
        rate = 24'(random_between('0, {8'd0, value[2]} - 32'd1));
        offset = offset_between(age[2], window >> 2);
      end
      STEP_QUARTER: begin
        rate = 24'(random_between('0, {8'd0, value[1]} - 32'd1));
        low = (window >> 2) + 16'd1;
        offset = offset_between(age[2] > low ? age[2] : low, window);
      end
      STEP_HALF: begin
        rate = 24'(random_between('0, {8'd0, value[2]} - 32'd1));
        low = (window >> 1) + 16'd1;
        offset = offset_between(age[2] > low ? age[2] : low, window);
      end
      STEP_AGE: begin
        rate = 24'(random_between('0, {8'd0, value[2]} - 32'd1));
        offset = offset_between(window + 16'd1, age[1] + window);
      end
      STEP_AGE_TWICE: begin
        rate = 24'(random_between('0, {8'd0, value[2]} - 32'd1));
        offset = offset_between(age[1] + window + 16'd1, age[2] + window);
      end
      default: begin
        rate = '0;
        offset = window + 16'd1;
      end
    endcase
    // An RTT of 256 us or more gives a delivered count for every rate, at the bottom or the top of
    // the rate's interval
    rtt = 20'd256 + 20'(rng.next() % (rng.chance(50) ? 32'd4096 : 32'hF_FE00));
    limit = 64'd1 << 40;
    if ({40'd0, rate} * {44'd0, rtt} >= limit) begin
      rtt = 20'd256 + 20'((limit / ({40'd0, rate} + 64'd1) - 64'd256) % 64'd4096);
    end
    product = {40'd0, rate} * {44'd0, rtt};
    if (rng.chance(50)) begin
      delivered = 32'((product + 64'd255) >> 8);
    end else begin
      delivered = 32'((product + {44'd0, rtt} - 64'd1) >> 8);
    end
    data[79:48] = delivered;
    data[99:80] = rtt;
    data[119:100] = {taken[0] + offset, 4'(rng.next())};
    return data;
  endfunction

  // Next generated event, or nothing when every candidate connection is kept off
  task automatic next_generated(output logic [127:0] data, output bit found);
    logic [9:0] conn;
    logic [127:0] state;
    logic [127:0] filter;
    bit loss_allowed;
    found = 0;
    data = '0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      if (gen_mode == GEN_CYCLE) begin
        conn = gen_list[gen_index % gen_list.size()];
      end else begin
        conn = gen_list[rng.below(gen_list.size())];
      end
      if (!excluded[conn]) begin
        found = 1;
        if (gen_mode == GEN_CYCLE) begin
          gen_index++;
        end
      end
    end
    if (!found) begin
      return;
    end
    loss_allowed = (loss_every == 0) || (generated % loss_every == 0);
    if (shaped_arith) begin
      scoreboard.project_state(conn, state, filter);
      data = state[127] ? filter_event(conn, filter, active_bank_now())
                        : divide_event(conn, state, filter, active_bank_now());
      generated++;
      return;
    end
    if (boundary_percent > 0 && rng.chance(boundary_percent)) begin
      scoreboard.project_state(conn, state, filter);
      data = boundary_event(conn, state, filter, active_bank_now());
      generated++;
      return;
    end
    data = source.next_event(conn, loss_allowed);
    if (loss_every != 0 && loss_allowed) begin
      data[120] = 1'b1;
    end
    generated++;
  endtask

  function automatic bit ack_may_offer();
    case (ack_rate)
      RATE_QUARTER: return (scoreboard.edge_count + 1) % 4 == 0;
      RATE_PERCENT: return rng.chance(ack_percent);
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_ack();
    logic [127:0] data;
    bit found;
    if (ack_valid && scoreboard.ack_fire) begin
      ack_valid = 1'b0;
    end
    // a schedule of one cycle per entry, with or without an event (bit 128)
    if (!ack_valid && ack_slots.size() > 0) begin
      if (ack_slots[0][128]) begin
        ack_data = ack_slots[0][127:0];
        ack_valid = 1'b1;
      end
      void'(ack_slots.pop_front());
      return;
    end
    if (!ack_valid && ack_may_offer()) begin
      if (ack_queue.size() > 0) begin
        ack_data = ack_queue.pop_front();
        ack_valid = 1'b1;
      end else if (gen_mode != GEN_OFF) begin
        next_generated(data, found);
        if (found) begin
          ack_data = data;
          ack_valid = 1'b1;
        end
      end
    end
  endtask

  task automatic drive_upd_ready();
    case (upd_mode)
      UPD_PERCENT: upd_ready = rng.chance(upd_percent);
      UPD_LOW: upd_ready = 1'b0;
      default: upd_ready = 1'b1;
    endcase
  endtask

  // AXI master, stepping after each control edge

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          ticket;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int           write_tickets = 0;
  int           read_tickets = 0;
  int           write_results[int];
  int           read_results[int];
  logic [31:0]  read_values[int];
  int           axi_wait_max = 2;
  bit           axi_keep_valid_in_reset = 0;
  bit           axi_through_reset = 0;
  bit           master_cut = 0;

  int           write_phase = 0;
  axi_request_t write_current;
  int           aw_wait = 0;
  int           w_wait = 0;
  int           b_wait = 0;
  bit           aw_done = 0;
  bit           w_done = 0;
  int           read_phase = 0;
  axi_request_t read_current;
  int           ar_wait = 0;
  int           r_wait = 0;

  task automatic write_launch();
    if (!aw_done && !axi_awvalid) begin
      if (aw_wait == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = write_current.addr;
        axi_awprot = rng.next();
      end else begin
        aw_wait--;
      end
    end
    if (!w_done && !axi_wvalid) begin
      if (w_wait == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = write_current.data;
        axi_wstrb = write_current.strb;
      end else begin
        w_wait--;
      end
    end
  endtask

  // A payload whose valid is low carries random bits, so that nothing can take it then
  task automatic scramble_idle();
    if (!axi_awvalid) begin
      axi_awaddr = idle_rng.next();
      axi_awprot = idle_rng.next();
    end
    if (!axi_wvalid) begin
      axi_wdata = idle_rng.next();
      axi_wstrb = idle_rng.next();
    end
    if (!axi_arvalid) begin
      axi_araddr = idle_rng.next();
      axi_arprot = idle_rng.next();
    end
  endtask

  task automatic master_step();
    // write channel
    case (write_phase)
      0: begin
        if (write_requests.size() > 0) begin
          write_current = write_requests.pop_front();
          aw_wait = rng.below(axi_wait_max + 1);
          w_wait = rng.below(axi_wait_max + 1);
          aw_done = 0;
          w_done = 0;
          write_phase = 1;
          write_launch();
        end
      end
      1: begin
        if (axi_awvalid && scoreboard.aw_fire) begin
          axi_awvalid = 1'b0;
          aw_done = 1;
        end
        if (axi_wvalid && scoreboard.w_fire) begin
          axi_wvalid = 1'b0;
          w_done = 1;
        end
        write_launch();
        if (aw_done && w_done) begin
          write_phase = 2;
          b_wait = rng.below(axi_wait_max + 1);
          if (b_wait == 0) begin
            axi_bready = 1'b1;
          end
        end
      end
      default: begin
        if (axi_bready && scoreboard.b_fire) begin
          axi_bready = 1'b0;
          write_results[write_current.ticket] = scoreboard.last_bresp;
          write_phase = 0;
        end else if (!axi_bready) begin
          if (b_wait <= 1) begin
            axi_bready = 1'b1;
          end else begin
            b_wait--;
          end
        end
      end
    endcase

    // read channel
    case (read_phase)
      0: begin
        if (read_requests.size() > 0) begin
          read_current = read_requests.pop_front();
          ar_wait = rng.below(axi_wait_max + 1);
          read_phase = 1;
          if (ar_wait == 0) begin
            axi_arvalid = 1'b1;
            axi_araddr = read_current.addr;
            axi_arprot = rng.next();
          end
        end
      end
      1: begin
        if (axi_arvalid && scoreboard.ar_fire) begin
          axi_arvalid = 1'b0;
          read_phase = 2;
          r_wait = rng.below(axi_wait_max + 1);
          if (r_wait == 0) begin
            axi_rready = 1'b1;
          end
        end else if (!axi_arvalid) begin
          if (ar_wait <= 1) begin
            axi_arvalid = 1'b1;
            axi_araddr = read_current.addr;
            axi_arprot = rng.next();
          end else begin
            ar_wait--;
          end
        end
      end
      default: begin
        if (axi_rready && scoreboard.r_fire) begin
          axi_rready = 1'b0;
          read_values[read_current.ticket] = scoreboard.last_rdata;
          read_results[read_current.ticket] = scoreboard.last_rresp;
          read_phase = 0;
        end else if (!axi_rready) begin
          if (r_wait <= 1) begin
            axi_rready = 1'b1;
          end else begin
            r_wait--;
          end
        end
      end
    endcase
    scramble_idle();
  endtask

  // A transfer that has had a handshake is dropped by a control reset; one still waiting
  // for its first handshake is kept only when the run asks for it.
  task automatic master_reset();
    bit write_started;
    bit read_started;
    write_started = aw_done || w_done || write_phase == 2;
    if (write_phase != 0 && (write_started || !axi_keep_valid_in_reset)) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      write_results[write_current.ticket] = -1;
      write_phase = 0;
    end
    read_started = read_phase == 2;
    if (read_phase != 0 && (read_started || !axi_keep_valid_in_reset)) begin
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      read_results[read_current.ticket] = -1;
      read_phase = 0;
    end
  endtask

  // A master that runs on through a control reset, as one with a reset of its own would, drops
  // what the reset cut only when the pin rises.
  task automatic run_drivers();
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive_ack();
      drive_upd_ready();
      if (!ctl_rst_n && axi_through_reset) begin
        master_cut = 1;
      end else if (!ctl_rst_n || master_cut) begin
        master_reset();
        master_cut = 0;
      end
      if (scoreboard.control_next && (ctl_rst_n || axi_keep_valid_in_reset || axi_through_reset)) begin
        master_step();
      end
    end
  endtask

  // AXI access tasks

  function automatic int post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    axi_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.ticket = write_tickets;
    write_tickets++;
    write_requests.push_back(request);
    return request.ticket;
  endfunction

  function automatic int post_read(input logic [11:0] addr);
    axi_request_t request;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.ticket = read_tickets;
    read_tickets++;
    read_requests.push_back(request);
    return request.ticket;
  endfunction

  task automatic wait_write(input int ticket, output int resp);
    int waited;
    waited = 0;
    while (!write_results.exists(ticket)) begin
      @(posedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response within %0d cycles", AXI_TIMEOUT));
        resp = -2;
        return;
      end
    end
    resp = write_results[ticket];
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data, output int resp);
    int waited;
    waited = 0;
    data = '0;
    while (!read_results.exists(ticket)) begin
      @(posedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response within %0d cycles", AXI_TIMEOUT));
        resp = -2;
        return;
      end
    end
    resp = read_results[ticket];
    if (read_values.exists(ticket)) begin
      data = read_values[ticket];
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int resp;
    wait_write(post_write(addr, data, strb), resp);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    wait_read(post_read(addr), data, resp);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data != expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  // Keeps generated traffic off conn and waits until no offered ACK is for it
  task automatic keep_off(input logic [9:0] conn);
    excluded[conn] = 1;
    do begin
      @(posedge clk);
    end while (ack_valid && ack_data[9:0] == conn);
  endtask

  task automatic access(input logic [9:0] conn, input logic [1:0] command, input logic algorithm);
    keep_off(conn);
    if (scoreboard.regs.access_conn != conn) begin
      write_reg(ADDR_ACCESS_CONN, {22'd0, conn});
    end
    write_reg(ADDR_ACCESS_CMD, {23'd0, algorithm, 6'd0, command});
    excluded[conn] = 0;
  endtask

  task automatic init_conn(input logic [9:0] conn, input logic algorithm);
    access(conn, CMD_INIT, algorithm);
  endtask

  // READ, then every state and filter register; the scoreboard checks each value
  task automatic read_state(input logic [9:0] conn, output logic [127:0] state, output logic [127:0] filter);
    logic [31:0] data;
    access(conn, CMD_READ, 1'b0);
    for (int i = 0; i < 4; i++) begin
      read_reg(ADDR_ACCESS_STATE + 12'(4 * i), data);
      state[32*i +: 32] = data;
    end
    for (int i = 0; i < 4; i++) begin
      read_reg(ADDR_ACCESS_FILTER + 12'(4 * i), data);
      filter[32*i +: 32] = data;
    end
  endtask

  task automatic write_state(input logic [9:0] conn, input logic [127:0] state, input logic [127:0] filter);
    for (int i = 0; i < 4; i++) begin
      if (scoreboard.regs.access_state[32*i +: 32] != state[32*i +: 32]) begin
        write_reg(ADDR_ACCESS_STATE + 12'(4 * i), state[32*i +: 32]);
      end
      if (scoreboard.regs.access_filter[32*i +: 32] != filter[32*i +: 32]) begin
        write_reg(ADDR_ACCESS_FILTER + 12'(4 * i), filter[32*i +: 32]);
      end
    end
    access(conn, CMD_WRITE, 1'b0);
  endtask

  function automatic logic [11:0] const_address(input int index);
    if (index < 7) begin
      return ADDR_CUBIC_C + 12'(4 * index);
    end
    return ADDR_GAIN + 12'(4 * (index - 7));
  endfunction

  // Writes the registers of the inactive bank that differ from k
  task automatic write_inactive(input consts_t k);
    logic [11:0] addr;
    // gains first, so that a write right after a swap changes a constant of every BBR event
    for (int i = 14; i >= 0; i--) begin
      addr = const_address(i);
      if (register_map::const_read(register_map::inactive_bank(scoreboard.regs), addr) != register_map::const_read(k, addr)) begin
        write_reg(addr, register_map::const_read(k, addr));
      end
    end
  endtask

  function automatic consts_t active_bank_now();
    return register_map::active_bank(scoreboard.regs);
  endfunction

  task automatic swap_banks();
    write_reg(ADDR_CONTROL, 32'd1);
  endtask

  // Makes k the active bank with no event in flight, so that no event has a choice of banks
  task automatic use_constants(input consts_t k);
    drain();
    write_inactive(k);
    swap_banks();
  endtask

  // Reads every readable register; the scoreboard checks each value
  task automatic read_registers();
    int tickets[$];
    logic [31:0] data;
    int resp;
    tickets.push_back(post_read(ADDR_ID));
    tickets.push_back(post_read(ADDR_STATUS));
    tickets.push_back(post_read(ADDR_ACCESS_CONN));
    for (int i = 0; i < 4; i++) begin
      tickets.push_back(post_read(ADDR_ACCESS_STATE + 12'(4 * i)));
      tickets.push_back(post_read(ADDR_ACCESS_FILTER + 12'(4 * i)));
    end
    for (int i = 0; i < 15; i++) begin
      tickets.push_back(post_read(const_address(i)));
    end
    wait_read(tickets[tickets.size() - 1], data, resp);
  endtask

  // waiting

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!scoreboard.core_ready || !rst_n) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("the core did not become ready after reset");
        return;
      end
    end
    cycles(16);
  endtask

  function automatic int pending_events();
    return scoreboard.lane_items[0].size() + scoreboard.lane_items[1].size();
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (ack_queue.size() > 0 || ack_slots.size() > 0 || ack_valid || pending_events() > 0 || gen_mode != GEN_OFF) begin
      @(posedge clk);
      waited++;
      if (gen_mode != GEN_OFF) begin
        fail("bench: drain with the generator on");
        gen_mode = GEN_OFF;
      end
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d events still without an update after %0d cycles", pending_events(), DRAIN_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_update_count(input longint count);
    int waited;
    waited = 0;
    while (scoreboard.updates_checked < count) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("expected update did not come");
        return;
      end
    end
  endtask

  // resets, asserted and released at a fraction of a cycle after the rising edge
  task automatic pulse_reset(input bit core, input bit control, input int length, input real phase);
    @(posedge clk);
    #(period_ns * phase);
    if (core) begin
      rst_n = 1'b0;
    end
    if (control) begin
      ctl_rst_n = 1'b0;
    end
    repeat (length) @(posedge clk);
    #(period_ns * phase);
    if (core) begin
      rst_n = 1'b1;
    end
    if (control) begin
      ctl_rst_n = 1'b1;
    end
  endtask

  task automatic power_up(input int length);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ready();
  endtask

  // traffic set-ups

  task automatic set_list(input int first, input int count);
    gen_list.delete();
    for (int i = 0; i < count; i++) begin
      gen_list.push_back(10'(first + i));
    end
    gen_index = 0;
  endtask

  task automatic set_random_pool(input int count);
    logic [9:0] conn;
    bit taken[NUM_CONNS];
    gen_list.delete();
    for (int i = 0; i < NUM_CONNS; i++) begin
      taken[i] = 0;
    end
    while (gen_list.size() < count) begin
      conn = rng.next();
      conn[0] = gen_list.size() % 2;
      if (!taken[conn]) begin
        taken[conn] = 1;
        gen_list.push_back(conn);
      end
    end
  endtask

  task automatic init_bbr_share(input int every);
    for (int i = 0; i < gen_list.size(); i++) begin
      if (i % every == 0) begin
        init_conn(gen_list[i], 1'b1);
      end
    end
  endtask

  // Counts of every kind must add up at the end of a run
  task automatic final_checks(input longint min_updates, input longint min_responses);
    drain();
    cycles(40);
    if (idle_tail > 0) begin
      wait_master_idle();
      idle_window = 1'b1;
      cycles(idle_tail);
      idle_window = 1'b0;
    end
    if (scoreboard.acks_accepted != scoreboard.updates_checked + scoreboard.flushed_items) begin
      fail($sformatf("%0d ACKs accepted, %0d updates checked, %0d lost to core resets", scoreboard.acks_accepted,
                     scoreboard.updates_checked, scoreboard.flushed_items));
    end
    if (scoreboard.updates_checked < min_updates) begin
      fail($sformatf("only %0d updates checked, at least %0d expected", scoreboard.updates_checked, min_updates));
    end
    if (scoreboard.responses_checked < min_responses) begin
      fail($sformatf("only %0d AXI responses checked, at least %0d expected", scoreboard.responses_checked,
                     min_responses));
    end
    if (scoreboard.ambiguous_choices != 0) begin
      fail($sformatf("bench: %0d updates matched two constants banks with different state", scoreboard.ambiguous_choices));
    end
    $display("run %s: %0d ACKs, %0d updates, %0d AXI responses checked, %0d core and %0d control resets, %0d cycles",
             test_name, scoreboard.acks_accepted, scoreboard.updates_checked, scoreboard.responses_checked,
             scoreboard.core_resets, scoreboard.ctl_resets, scoreboard.edge_count);
  endtask

  // runs

  task automatic run_workload();
    longint updates_start;
    longint window = 2000;
    real start_ns;
    real end_ns;
    bit ready_dropped;
    real rate;
    power_up(20);
    set_list(0, 128);
    init_bbr_share(3);
    loss_every = 48;
    source.rtt_zero_percent = 2;
    ack_rate = RATE_FULL;
    upd_mode = UPD_ALWAYS;
    gen_mode = GEN_CYCLE;
    cycles(300);
    updates_start = scoreboard.updates_checked;
    start_ns = $realtime;
    ready_dropped = 0;
    for (longint i = 0; i < window; i++) begin
      @(negedge clk);
      if (ack_ready !== 1'b1) begin
        ready_dropped = 1;
      end
    end
    @(posedge clk);
    end_ns = $realtime;
    rate = real'(scoreboard.updates_checked - updates_start) * 1000.0 / (real'(window) * period_ns);
    if (ready_dropped) begin
      fail("ack_ready fell under full-rate traffic on distinct connections alternating between lanes");
    end
    gen_mode = GEN_OFF;
    $display("FIGURE events_per_us %0.1f", rate);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
    final_checks(window, 1);
  endtask

  task automatic run_quarter();
    longint updates_start;
    longint window = 2000;
    real start_ns;
    real end_ns;
    longint counted;
    power_up(20);
    set_list(0, 128);
    init_bbr_share(3);
    loss_every = 12;
    source.rtt_zero_percent = 2;
    ack_rate = RATE_QUARTER;
    upd_mode = UPD_ALWAYS;
    gen_mode = GEN_CYCLE;
    cycles(300);
    updates_start = scoreboard.updates_checked;
    start_ns = $realtime;
    cycles(int'(window));
    end_ns = $realtime;
    counted = scoreboard.updates_checked - updates_start;
    gen_mode = GEN_OFF;
    if (counted < window / 4 - 2 || counted > window / 4 + 2) begin
      fail($sformatf("%0d updates in %0d cycles at a quarter of full rate", counted, window));
    end
    $display("FIGURE quarter_events_per_us %0.1f", real'(counted) * 1000.0 / (real'(window) * period_ns));
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
    final_checks(window / 4, 1);
  endtask

  task automatic run_idle();
    real start_ns;
    real end_ns;
    logic [31:0] data;
    bit moved;
    power_up(20);
    check_reg(ADDR_ID, ID_VALUE, "idle");
    cycles(100);
    start_ns = $realtime;
    moved = 0;
    idle_window = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (upd_valid !== 1'b0 || ack_ready !== 1'b1 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        moved = 1;
      end
    end
    @(posedge clk);
    idle_window = 1'b0;
    end_ns = $realtime;
    if (moved) begin
      fail("an output moved while the block was idle");
    end
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
    set_list(0, 64);
    gen_mode = GEN_CYCLE;
    cycles(64);
    gen_mode = GEN_OFF;
    read_reg(ADDR_STATUS, data);
    final_checks(60, 2);
  endtask

  task automatic run_latency();
    logic [9:0] conns[4];
    logic [127:0] first;
    logic [127:0] second;
    longint count;
    int gap;
    int gap_max;
    conns[0] = 10'd4;
    conns[1] = 10'd5;
    conns[2] = 10'd10;
    conns[3] = 10'd11;
    power_up(20);
    init_conn(10'd10, 1'b1);
    init_conn(10'd11, 1'b1);
    init_conn(10'd22, 1'b1);
    init_conn(10'd23, 1'b1);
    cycles(40);
    scoreboard.measure_latency = 1;
    scoreboard.strict_latency = 1;

    // isolated events: slow start, loss, avoidance, at both issue phases
    for (int step = 0; step < 6; step++) begin
      for (int c = 0; c < 4; c++) begin
        for (int offset = 0; offset < 2; offset++) begin
          first = source.next_event(conns[c], 1'b0);
          first[120] = (step == 1 || step == 4);
          count = scoreboard.updates_checked;
          ack_queue.push_back(first);
          wait_update_count(count + 1);
          cycles(40 + offset);
        end
      end
    end

    // a second event right behind the first on the same connection
    scoreboard.measure_latency = 0;
    gap_max = 0;
    for (int c = 0; c < 4; c++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        for (int offset = 0; offset < 2; offset++) begin
          logic [9:0] conn;
          conn = (c >= 2) ? 10'(22 + c - 2) : 10'(20 + c);
          first = source.next_event(conn, 1'b0);
          second = source.next_event(conn, 1'b0);
          first[120] = pattern[0];
          second[120] = pattern[1];
          count = scoreboard.updates_checked;
          ack_queue.push_back(first);
          ack_queue.push_back(second);
          wait_update_count(count + 2);
          gap = int'(scoreboard.last_out_edge[conn] - scoreboard.prev_out_edge[conn]);
          if (gap > gap_max) begin
            gap_max = gap;
          end
          if (gap > REPEAT_LIMIT) begin
            fail($sformatf("conn %0d: second update %0d cycles after the first (limit %0d)", conn, gap, REPEAT_LIMIT));
          end
          cycles(40 + offset);
        end
      end
    end
    $display("FIGURE latency_max_cycles %0d", scoreboard.latency_max);
    $display("FIGURE repeat_gap_max_cycles %0d", gap_max);
    final_checks(48 + 64, 4);
  endtask

  // Same connection at every lane distance from 1 to forward_distances with distinct
  // connections between, three times in a row, on both lanes at once
  int forward_distances = 24;

  task automatic forward_stream(input int variant);
    logic [9:0] lane_conn[2][$];
    logic [9:0] filler[2];
    logic [9:0] repeated;
    logic [127:0] data;
    int length;
    for (int lane = 0; lane < 2; lane++) begin
      filler[lane] = 10'(200 + lane);
      for (int distance = 1; distance <= forward_distances; distance++) begin
        repeated = 10'(2 * distance + lane + 64 * variant);
        for (int copy = 0; copy < 3; copy++) begin
          lane_conn[lane].push_back(repeated);
          for (int i = 1; i < distance && copy < 2; i++) begin
            lane_conn[lane].push_back(filler[lane]);
            filler[lane] = filler[lane] + 10'd2;
            if (filler[lane] >= 10'd1000) begin
              filler[lane] = 10'(200 + lane);
            end
          end
        end
        lane_conn[lane].push_back(filler[lane]);
        filler[lane] = filler[lane] + 10'd2;
      end
    end
    length = lane_conn[0].size() > lane_conn[1].size() ? lane_conn[0].size() : lane_conn[1].size();
    for (int i = 0; i < length; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (i < lane_conn[lane].size()) begin
          data = source.next_event(lane_conn[lane][i], 1'b1);
          if (variant == 2) begin
            data[120] = rng.chance(40);
          end
          ack_queue.push_back(data);
        end
      end
    end
  endtask

  // A second event on a connection at each issue distance in its lane's own issue slots, the
  // slots between empty or taken by other connections, on both lanes at once and at both issue
  // phases; with no backpressure every update is held to the latency limits
  task automatic distance_sweep(input int fill_percent, input int variant);
    logic [9:0] repeated[2];
    logic [9:0] filler[2];
    logic [127:0] data;
    int lane;
    int slot;
    filler[0] = 10'd600;
    filler[1] = 10'd601;
    scoreboard.strict_latency = 1;
    for (int distance = 1; distance <= 14; distance++) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int i = 0; i < offset; i++) begin
          ack_slots.push_back('0);
        end
        repeated[0] = 10'(400 + 2 * distance + 64 * variant);
        repeated[1] = 10'(401 + 2 * distance + 64 * variant);
        for (int c = 0; c < 2 * distance + 2; c++) begin
          lane = c % 2;
          slot = c / 2;
          if (slot == 0 || slot == distance) begin
            data = source.next_event(repeated[lane], 1'b0);
            ack_slots.push_back({1'b1, data});
          end else if (rng.chance(fill_percent)) begin
            data = source.next_event(filler[lane], 1'b0);
            ack_slots.push_back({1'b1, data});
            filler[lane] = filler[lane] >= 10'd1000 ? 10'(600 + lane) : filler[lane] + 10'd2;
          end else begin
            ack_slots.push_back('0);
          end
        end
        drain();
        cycles(2 + rng.below(3));
      end
    end
    scoreboard.strict_latency = 0;
  endtask

  // Both output FIFOs filled behind a stopped update port, then drained: fifteen events per lane
  // move each lane's FIFO pointers on by one, so the FIFOs are full at every pointer position. The
  // merge is round robin, so while both FIFOs hold records the lanes alternate at the port: the
  // record in the update register and then fourteen from each FIFO.
  task automatic egress_fill();
    logic [9:0] conn[2];
    conn[0] = 10'd700;
    conn[1] = 10'd701;
    scoreboard.log_updates = 1;
    for (int position = 0; position < 14; position++) begin
      upd_mode = UPD_LOW;
      for (int i = 0; i < 15; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          ack_queue.push_back(source.next_event(conn[lane], 1'b0));
          conn[lane] = conn[lane] >= 10'd1000 ? 10'(700 + lane) : conn[lane] + 10'd2;
        end
      end
      cycles(100 + rng.below(20));
      scoreboard.update_log.delete();
      upd_mode = UPD_ALWAYS;
      drain();
      for (int i = 1; i < 29 && i < scoreboard.update_log.size(); i++) begin
        if (scoreboard.update_log[i][0] == scoreboard.update_log[i - 1][0]) begin
          fail($sformatf("update %0d after full FIFOs drain from lane %0d again while the other lane waits", i,
                         scoreboard.update_log[i][0]));
        end
      end
    end
    scoreboard.log_updates = 0;
    scoreboard.update_log.delete();
  endtask

  // Full rate; then no egress credit while waiting events become due; then congestion
  // events that keep the cube root busy when the earlier event commits
  task automatic run_forward();
    power_up(20);
    for (int distance = 1; distance <= forward_distances; distance += 2) begin
      for (int variant = 0; variant < 3; variant++) begin
        init_conn(10'(2 * distance + 64 * variant), 1'b1);
        init_conn(10'(2 * distance + 1 + 64 * variant), 1'b1);
      end
    end
    source.loss_percent = 0;
    source.ecn_percent = 0;
    source.rtt_zero_percent = 5;
    upd_mode = UPD_ALWAYS;
    for (int variant = 0; variant < 3; variant++) begin
      forward_stream(variant);
      for (int pause = 0; pause < 6 && variant == 1; pause++) begin
        cycles(30 + 17 * pause);
        upd_mode = UPD_LOW;
        cycles(40 + 9 * pause);
        upd_mode = UPD_ALWAYS;
      end
      drain();
    end
    for (int distance = 2; distance <= 14; distance += 4) begin
      init_conn(10'(400 + 2 * distance), 1'b1);
      init_conn(10'(401 + 2 * distance + 64), 1'b1);
    end
    distance_sweep(0, 0);
    distance_sweep(100, 1);
    distance_sweep(50, 2);
    egress_fill();
    final_checks(3000, 10);
  endtask

  // Divider, cube root and bandwidth filter operands from the state each event meets, at full rate
  // on 24 CUBIC and 24 BBR connections that alternate between the lanes, in eight banks of constants
  task automatic run_arith();
    consts_t k;
    logic [15:0] windows[4];
    windows[0] = 16'd64;
    windows[1] = 16'd8;
    windows[2] = 16'd200;
    windows[3] = 16'd1000;
    power_up(20);
    set_list(100, 48);
    for (int i = 0; i < 48; i++) begin
      script_kind[100 + i] = 0;
      script_step[100 + i] = 0;
      if (i % 4 >= 2) begin
        init_conn(10'(100 + i), 1'b1);
      end
    end
    ack_rate = RATE_FULL;
    upd_mode = UPD_ALWAYS;
    for (int phase = 0; phase < 8; phase++) begin
      k = register_map::spec_reset_consts();
      if (phase > 0) begin
        k.c = 10'd1 + 10'(rng.next() % 1023);
        k.beta = 10'd400 + 10'(rng.below(600));
        k.cwnd_gain = 10'(rng.next());
        k.rtt_window = 20'(rng.next());
        k.min_cwnd = 32'(rng.below(20000));
        for (int g = 0; g < 8; g++) begin
          k.gain[g] = 10'd128 + 10'(rng.below(896));
        end
      end
      k.bw_window = windows[phase % 4];
      use_constants(k);
      shaped_arith = 1;
      gen_mode = GEN_CYCLE;
      cycles(2500);
      gen_mode = GEN_OFF;
      shaped_arith = 0;
      drain();
    end
    final_checks(9000, 20);
  endtask

  // Random constants but the CUBIC pair, which keeps its usual values (C 0.4, beta 0.7) so that
  // CUBIC connections follow the usual curve; the arith and cbrt runs vary C and BETA
  function automatic consts_t random_constants();
    consts_t k;
    k = register_map::spec_reset_consts();
    k.cwnd_gain = 10'(rng.next());
    case (rng.below(4))
      0: k.bw_window = 16'(1 + rng.below(8));
      1: k.bw_window = 16'(rng.next());
      2: k.bw_window = 16'd64;
      default: k.bw_window = 16'(rng.below(300));
    endcase
    k.rtt_window = rng.chance(50) ? 20'(rng.below(5000)) : 20'(rng.next());
    k.min_cwnd = rng.chance(50) ? 32'(rng.below(20000)) : rng.next() % 32'h0010_0000;
    k.init_cwnd = 32'(rng.below(100000));
    for (int g = 0; g < 8; g++) begin
      k.gain[g] = 10'(rng.next());
    end
    return k;
  endfunction

  // Random traffic on a small pool, with state accesses, in phases of random constants and
  // random rates on both ports
  task automatic run_random();
    logic [127:0] state;
    logic [127:0] filter;
    logic [9:0] conn;
    int rates[4][2];
    rates[0][0] = 100;
    rates[0][1] = 100;
    rates[1][0] = 80;
    rates[1][1] = 50;
    rates[2][0] = 100;
    rates[2][1] = 20;
    rates[3][0] = 40;
    rates[3][1] = 90;
    power_up(20);
    set_random_pool(24);
    init_bbr_share(2);
    source.loss_percent = 8;
    source.ecn_percent = 4;
    source.rtt_zero_percent = 10;
    source.reserved_random = 1;
    boundary_percent = 30;
    ack_rate = RATE_PERCENT;
    for (int phase = 0; phase < 8; phase++) begin
      if (phase > 0) begin
        use_constants(random_constants());
      end
      ack_percent = rates[phase % 4][0];
      upd_percent = rates[phase % 4][1];
      upd_mode = UPD_PERCENT;
      gen_mode = GEN_POOL;
      for (int step = 0; step < 12; step++) begin
        cycles(60 + rng.below(200));
        conn = gen_list[rng.below(gen_list.size())];
        case (rng.below(4))
          0: begin
            state = {rng.next(), rng.next(), rng.next(), rng.next()};
            filter = {rng.next(), rng.next(), rng.next(), rng.next()};
            write_state(conn, state, filter);
          end
          1: init_conn(conn, 1'(rng.next()));
          default: read_state(conn, state, filter);
        endcase
      end
      gen_mode = GEN_OFF;
      upd_mode = UPD_ALWAYS;
    end
    final_checks(3000, 50);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] addr;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] event_data;
    consts_t banks[4];
    int ticket_write;
    int ticket_read;
    int resp;
    logic [11:0] unmapped[10];
    logic [11:0] rw_regs[$];
    logic [3:0] strobes;
    power_up(20);
    axi_wait_max = 3;

    // reset values and the identifier
    for (int i = 0; i < 15; i++) begin
      check_reg(const_address(i), register_map::const_read(register_map::spec_reset_consts(), const_address(i)), "reset value");
    end
    check_reg(ADDR_ID, ID_VALUE, "identifier");
    check_reg(ADDR_STATUS, 32'h1, "status after reset");
    check_reg(ADDR_CONTROL, 32'h0, "write-only register");
    check_reg(ADDR_ACCESS_CMD, 32'h0, "write-only register");
    check_reg(ADDR_ACCESS_CONN, 32'h0, "reset value");
    for (int i = 0; i < 4; i++) begin
      check_reg(ADDR_ACCESS_STATE + 12'(4 * i), 32'h0, "reset value");
      check_reg(ADDR_ACCESS_FILTER + 12'(4 * i), 32'h0, "reset value");
    end

    // unmapped addresses read 0 with SLVERR, writes are refused
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h0FC;
    unmapped[5] = 12'h11C;
    unmapped[6] = 12'h13C;
    unmapped[7] = 12'h160;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h800;
    for (int i = 0; i < 10; i++) begin
      read_reg(unmapped[i], data);
      write_reg(unmapped[i], rng.next());
    end

    // read-only and refused writes
    write_reg(ADDR_ID, rng.next());
    write_reg(ADDR_STATUS, 32'hF);
    write_reg(ADDR_CUBIC_C, 32'h0);
    write_reg(ADDR_CUBIC_C, 32'hFFFF_FC00);

    // CUBIC_C is refused when its value after the strobes is 0
    write_reg(ADDR_CUBIC_C, 32'h0000_0155);
    write_reg(ADDR_CUBIC_C, 32'h0000_0000, 4'b0010);
    write_reg(ADDR_CUBIC_C, 32'h0000_0100, 4'b0001);
    write_reg(ADDR_CUBIC_C, 32'h0000_0100, 4'b0010);
    write_reg(ADDR_CUBIC_C, 32'h0000_0300, 4'b0001);
    write_reg(ADDR_CUBIC_C, 32'h0000_00FF, 4'b0010);
    check_reg(ADDR_CUBIC_C, 32'h0000_0100, "CUBIC_C after strobed writes");
    write_reg(ADDR_CUBIC_C, 32'h0000_0000, 4'b0010);
    check_reg(ADDR_CUBIC_C, 32'h0000_0100, "CUBIC_C after a refused write");
    write_reg(ADDR_ACCESS_CONN, 32'd77);
    write_reg(ADDR_ACCESS_CMD, 32'h3);
    write_reg(ADDR_ACCESS_CMD, 32'h103);
    check_reg(ADDR_ID, ID_VALUE, "identifier after a write");

    // CONTROL and ACCESS_CMD ignore the strobes
    write_reg(ADDR_CONTROL, 32'h0);
    check_reg(ADDR_STATUS, 32'h1, "no swap on a CONTROL write of 0");
    write_reg(ADDR_CONTROL, 32'h1, 4'h0);
    check_reg(ADDR_STATUS, 32'h3, "swap on a CONTROL write without strobes");
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h2);
    check_reg(ADDR_STATUS, 32'h1, "swap back");
    write_reg(ADDR_ACCESS_CONN, 32'd78);
    write_reg(ADDR_ACCESS_CMD, {22'd0, 1'b1, 7'd0, CMD_INIT}, 4'h0);
    read_state(10'd78, state, filter);

    // every read-write register, whole words and byte strobes, address bits [1:0] ignored
    rw_regs.push_back(ADDR_ACCESS_CONN);
    for (int i = 0; i < 4; i++) begin
      rw_regs.push_back(ADDR_ACCESS_STATE + 12'(4 * i));
      rw_regs.push_back(ADDR_ACCESS_FILTER + 12'(4 * i));
    end
    for (int i = 0; i < 15; i++) begin
      rw_regs.push_back(const_address(i));
    end
    foreach (rw_regs[i]) begin
      addr = rw_regs[i];
      value = rng.next();
      if (addr == ADDR_CUBIC_C) begin
        value[9:0] = 10'd1 + 10'(rng.next() % 1023);
      end
      write_reg(addr, value);
      read_reg(addr | 12'(rng.below(4)), data);
      for (int strobes = 1; strobes < 16; strobes += 3) begin
        value = rng.next();
        if (addr == ADDR_CUBIC_C) begin
          // both the data and the merged field non-zero, so the refusal rule is not in question
          value[7:0] = 8'h55;
          value[9:8] = 2'b01;
        end
        write_reg(addr | 12'(rng.below(4)), value, 4'(strobes));
        read_reg(addr, data);
      end
      write_reg(addr, rng.next(), 4'h0);
      read_reg(addr, data);
    end

    // The complement of the present value under byte strobes, in both banks: each byte alone
    // and all but each byte, then none and all, so that every bit is kept at 0 and at 1 and
    // written from 0 and from 1
    for (int bank_pass = 0; bank_pass < 2; bank_pass++) begin
      foreach (rw_regs[i]) begin
        addr = rw_regs[i];
        for (int step = 0; step < 10; step++) begin
          case (step)
            8: strobes = 4'h0;
            9: strobes = 4'hF;
            default: strobes = step[0] ? 4'(1 << (step / 2)) : ~4'(1 << (step / 2));
          endcase
          value = ~register_map::reg_read(scoreboard.regs, addr);
          write_reg(addr, value, strobes);
          read_reg(addr, data);
        end
      end
      swap_banks();
    end

    // a write and a read of the same register at once
    for (int i = 0; i < 12; i++) begin
      addr = rw_regs[rng.below(rw_regs.size())];
      value = rng.next();
      value[9:0] = 10'd3 + 10'(i);
      ticket_write = post_write(addr, value, 4'hF);
      ticket_read = post_read(addr);
      wait_write(ticket_write, resp);
      wait_read(ticket_read, data, resp);
    end

    // state accesses, idle
    for (int i = 0; i < 8; i++) begin
      state = {rng.next(), rng.next(), rng.next(), rng.next()};
      filter = {rng.next(), rng.next(), rng.next(), rng.next()};
      write_state(10'(100 + i), state, filter);
      read_state(10'(100 + i), state, filter);
    end
    init_conn(10'd100, 1'b1);
    init_conn(10'd101, 1'b0);
    read_state(10'd100, state, filter);
    read_state(10'd101, state, filter);

    // a READ right behind ACK events of the same connection, with traffic on others
    set_list(300, 64);
    gen_mode = GEN_POOL;
    ack_rate = RATE_FULL;
    for (int i = 0; i < 6; i++) begin
      keep_off(10'(100 + i));
      for (int e = 0; e < 3; e++) begin
        event_data = source.next_event(10'(100 + i), 1'b1);
        ack_queue.push_back(event_data);
      end
      while (ack_queue.size() > 0 || (ack_valid && ack_data[9:0] == 10'(100 + i))) begin
        @(posedge clk);
      end
      read_state(10'(100 + i), state, filter);
      init_conn(10'(100 + i), rng.next());
      excluded[100 + i] = 0;
    end
    gen_mode = GEN_OFF;
    drain();

    // bank swaps under full-rate traffic; every constant that shows in neither the update nor
    // the state stays the same in all banks, so each event's bank can be decided
    for (int b = 0; b < 4; b++) begin
      banks[b] = register_map::spec_reset_consts();
      banks[b].beta = 10'(300 + 150 * b);
      banks[b].cwnd_gain = 10'(300 + 100 * b);
      banks[b].min_cwnd = 32'(3000 + 1111 * b);
      for (int g = 0; g < 8; g++) begin
        banks[b].gain[g] = 10'(100 + 50 * b + 20 * g);
      end
    end
    set_list(400, 96);
    init_bbr_share(2);
    source.loss_percent = 10;
    source.ecn_percent = 5;
    source.rtt_zero_percent = 5;
    gen_mode = GEN_CYCLE;
    ack_rate = RATE_FULL;
    upd_mode = UPD_ALWAYS;
    write_inactive(banks[0]);
    axi_wait_max = 0;
    for (int s = 1; s < 24; s++) begin
      if (s % 2 == 0) begin
        fork
          swap_banks();
          begin
            cycles(rng.below(6));
            read_reg(ADDR_STATUS, data);
          end
        join
      end else begin
        swap_banks();
      end
      write_inactive(banks[s % 4]);
      cycles(20 + rng.below(40));
    end
    gen_mode = GEN_OFF;
    drain();

    // the same with traffic on one lane alone, so that the other lane's events in flight cannot
    // delay the swap response
    for (int lane = 0; lane < 2; lane++) begin
      gen_list.delete();
      for (int i = 0; i < 48; i++) begin
        gen_list.push_back(10'(600 + 2 * i + lane));
      end
      gen_index = 0;
      axi_wait_max = 3;
      init_bbr_share(2);
      axi_wait_max = 0;
      gen_mode = GEN_CYCLE;
      for (int s = 24 + 12 * lane; s < 36 + 12 * lane; s++) begin
        swap_banks();
        write_inactive(banks[s % 4]);
        cycles(10 + rng.below(30));
      end
      gen_mode = GEN_OFF;
      drain();
    end
    axi_wait_max = 3;
    check_reg(ADDR_STATUS, {30'd0, scoreboard.regs.active, 1'b1}, "status after swaps");

    // STATUS shows an access waiting behind a full egress
    upd_mode = UPD_LOW;
    for (int i = 0; i < 24; i++) begin
      ack_queue.push_back(source.next_event(10'(2 * i + 500), 1'b0));
    end
    cycles(60);
    write_reg(ADDR_ACCESS_CONN, 32'd60);
    ticket_write = post_write(ADDR_ACCESS_CMD, {30'd0, CMD_READ}, 4'hF);
    cycles(40);
    check_reg(ADDR_STATUS, {28'd2, scoreboard.regs.active, 1'b1}, "access pending");
    upd_mode = UPD_ALWAYS;
    wait_write(ticket_write, resp);
    drain();
    check_reg(ADDR_STATUS, {30'd0, scoreboard.regs.active, 1'b1}, "access done");

    // INIT takes INIT_CWND from the active bank
    banks[0] = active_bank_now();
    banks[0].init_cwnd = 32'd22_222;
    use_constants(banks[0]);
    banks[1] = banks[0];
    banks[1].init_cwnd = 32'd33_333;
    write_inactive(banks[1]);
    init_conn(10'd90, 1'b0);
    init_conn(10'd91, 1'b1);
    read_state(10'd90, state, filter);
    read_state(10'd91, state, filter);
    if (scoreboard.bank_choices == 0) begin
      fail("bench: no event fell near a swap");
    end
    final_checks(1000, 150);
  endtask

  // K of congestion events whose dW is the least one with a chosen root q (cs * q^3 just at or
  // below dW * 2^38), or one less, where a wrong trial most often changes the root. The roots have
  // their leading one at any of the 21 bit positions that dW < 2^32 allows for the constant. With
  // BETA 0 the new window is MIN_CWND, so a window of MIN_CWND + dW gives that dW; k is read back
  // from ACCESS_FILTER1, and the scoreboard checks the word.
  task automatic cube_root_thresholds();
    consts_t k;
    logic [127:0] state;
    logic [127:0] product;
    logic [31:0] dw;
    logic [31:0] data;
    logic [9:0] conn;
    logic [21:0] root;
    logic [21:0] largest;
    logic [18:0] cs;
    int top;
    for (int setting = 0; setting < 8; setting++) begin
      k = register_map::spec_reset_consts();
      k.c = setting == 0 ? 10'd1 : 10'd1 + 10'(rng.next() % 1023);
      k.beta = '0;
      k.min_cwnd = rng.next() % 32'h1000_0000;
      use_constants(k);
      cs = cubic_scale(k.c);
      // the largest root whose least dW, plus MIN_CWND, still fits in 32 bits
      largest = cube_root(cs, 32'hFFFF_FFFE - k.min_cwnd);
      for (int i = 0; i < 12; i++) begin
        conn = 10'(800 + 12 * (setting % 2) + i);
        top = rng.below(21);
        root = (22'd1 << top) | (22'(rng.next()) & ((22'd1 << top) - 22'd1));
        if (root > largest) begin
          root = largest;
        end
        product = {109'd0, cs} * {106'd0, root} * {106'd0, root} * {106'd0, root};
        dw = 32'((product + ((128'd1 << 38) - 128'd1)) >> 38) - 32'(i % 3 == 2);
        state = default_state(1'b0, k.min_cwnd + dw);
        state[63:32] = '0;
        write_state(conn, state, '0);
        ack_queue.push_back(ack_encode(conn, 32'd1460, 32'd0, 20'd0, 20'(rng.next()), 1'b1, 1'b0));
        drain();
        access(conn, CMD_READ, 1'b0);
        read_reg(ADDR_ACCESS_FILTER + 12'h4, data);
      end
    end
  endtask

  task automatic run_cbrt();
    consts_t k;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] data;
    logic [31:0] cwnd;
    logic [9:0] conn;
    power_up(20);
    for (int setting = 0; setting < 6; setting++) begin
      k = register_map::spec_reset_consts();
      case (setting)
        0: begin
          k.c = 10'd1;
          k.beta = 10'd0;
          k.min_cwnd = 32'd0;
        end
        1: begin
          k.c = 10'd1023;
          k.beta = 10'd0;
          k.min_cwnd = 32'd0;
        end
        2: ;
        default: begin
          k.c = 10'd1 + 10'(rng.next() % 1023);
          k.beta = rng.next();
          k.min_cwnd = rng.next() % 20000;
        end
      endcase
      use_constants(k);
      for (int pair = 0; pair < 6; pair++) begin
        for (int lane = 0; lane < 2; lane++) begin
          conn = 10'(64 * setting + 2 * pair + lane);
          case (pair)
            0: cwnd = 32'hFFFF_FFFF;
            1: cwnd = 32'd0;
            2: cwnd = k.min_cwnd;
            3: cwnd = rng.next() % 32'h0100_0000;
            default: cwnd = rng.next();
          endcase
          state = default_state(1'b0, cwnd);
          state[63:32] = rng.next();
          state[95:64] = rng.next();
          write_state(conn, state, {rng.next(), rng.next(), rng.next(), rng.next()});
        end
      end

      // loss events on both lanes at once and back to back
      for (int pair = 0; pair < 6; pair++) begin
        for (int lane = 0; lane < 2; lane++) begin
          data = source.next_event(10'(64 * setting + 2 * pair + lane), 1'b0);
          data[120] = (pair % 3 != 2);
          data[121] = (pair % 3 != 0);
          ack_queue.push_back(data);
        end
      end
      drain();
      for (int pair = 0; pair < 6; pair++) begin
        for (int lane = 0; lane < 2; lane++) begin
          read_state(10'(64 * setting + 2 * pair + lane), state, filter);
        end
      end

      // avoidance events use the new K
      for (int round = 0; round < 3; round++) begin
        for (int pair = 0; pair < 6; pair++) begin
          for (int lane = 0; lane < 2; lane++) begin
            data = source.next_event(10'(64 * setting + 2 * pair + lane), 1'b0);
            ack_queue.push_back(data);
          end
        end
      end
      drain();
    end
    cube_root_thresholds();
    final_checks(6 * 48 + 96, 100);
  endtask

  // Traffic on a random pool with random backpressure, until traffic_stop
  task automatic traffic_start();
    set_random_pool(32);
    source.loss_percent = 5;
    source.ecn_percent = 3;
    source.rtt_zero_percent = 5;
    ack_rate = RATE_PERCENT;
    ack_percent = 90;
    upd_mode = UPD_PERCENT;
    upd_percent = 80;
    gen_mode = GEN_POOL;
  endtask

  task automatic traffic_stop();
    gen_mode = GEN_OFF;
    upd_mode = UPD_ALWAYS;
    drain();
  endtask

  task automatic wait_master_idle();
    while (write_requests.size() > 0 || read_requests.size() > 0 || write_phase != 0 || read_phase != 0) begin
      @(posedge clk);
    end
    cycles(8);
  endtask

  // Ports of an idle block, edge by edge after a reset pin falls: ack_ready falls at the third rising
  // edge of clk, the AXI ready outputs at the first control edge from the third on, so at the fourth
  // at the latest. The control logic clears the response registers at the next control edge: the
  // fifth or sixth edge, or the fourth or fifth when both resets fall together, since ctl_clk then
  // runs at the core rate. In test mode a reset acts at the next edge on everything that it resets.
  // Before a control reset the response registers are left non-zero.
  task automatic reset_reach(input bit core, input bit control, input real phase);
    logic [31:0] data;
    int first;
    int ack_last;
    int axi_last;
    int logic_first;
    int logic_last;
    bit payload_zero;
    string name;
    name = $sformatf("%s%s reset at phase %0.2f%s", core ? "core" : "", control ? (core ? " and control" : "control") : "",
                     phase, test_mode ? " in test mode" : "");
    if (control) begin
      write_reg(12'h00C, rng.next());
      read_reg(rng.chance(50) ? ADDR_ID : ADDR_INIT_CWND, data);
    end
    wait_master_idle();
    if (ack_ready !== 1'b1 || {axi_awready, axi_wready, axi_arready} !== 3'b111) begin
      fail($sformatf("%s: the block is not idle and ready before the reset", name));
    end
    first = test_mode ? 1 : 3;
    ack_last = test_mode ? 1 : 3;
    axi_last = test_mode ? 1 : 4;
    logic_first = test_mode ? 1 : (core ? 4 : 5);
    logic_last = test_mode ? 1 : (core ? 5 : 6);
    @(posedge clk);
    #(period_ns * phase);
    if (core) begin
      rst_n = 1'b0;
    end
    if (control) begin
      ctl_rst_n = 1'b0;
    end
    for (int edge_index = 1; edge_index <= 16; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_index < first && (ack_ready !== 1'b1 || {axi_awready, axi_wready, axi_arready} !== 3'b111)) begin
        fail($sformatf("%s: ports changed at rising edge %0d after the pin fell", name, edge_index));
      end
      if (edge_index >= ack_last && core && ack_ready !== 1'b0) begin
        fail($sformatf("%s: ack_ready still 1 at rising edge %0d after the pin fell", name, edge_index));
      end
      if (edge_index >= axi_last && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
        fail($sformatf("%s: AXI ready still 1 at rising edge %0d after the pin fell", name, edge_index));
      end
      payload_zero = {axi_bresp, axi_rresp, axi_rdata} === '0;
      if (control && edge_index < logic_first && payload_zero) begin
        fail($sformatf("%s: response registers cleared at rising edge %0d after the pin fell", name, edge_index));
      end
      if (control && edge_index >= logic_last && !payload_zero) begin
        fail($sformatf("%s: response registers not cleared at rising edge %0d after the pin fell", name, edge_index));
      end
    end
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    if (core) begin
      wait_ready();
    end else begin
      cycles(20);
    end
  endtask

  // Test mode, entered and left with both resets held: ctl_clk is clk, so the AXI port runs at the
  // core rate, and the reset pins act at the next edge
  task automatic run_test_mode();
    logic [31:0] data;
    logic [127:0] state;
    logic [127:0] filter;
    int tickets[$];
    int resp;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    cycles(4);
    #(period_ns * 0.3);
    test_mode = 1'b1;
    cycles(16);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ready();
    check_reg(ADDR_ID, ID_VALUE, "test mode");
    check_reg(ADDR_STATUS, 32'h1, "test mode");
    for (int wait_max = 0; wait_max < 4; wait_max++) begin
      axi_wait_max = wait_max;
      for (int i = 0; i < 15; i++) begin
        write_reg(const_address(i), rng.next() | 32'd1, 4'(rng.next()));
        tickets.push_back(post_read(const_address(rng.below(15))));
        tickets.push_back(post_read(12'h0F0));
        tickets.push_back(post_read(ADDR_ID));
      end
      wait_read(tickets[tickets.size() - 1], data, resp);
      tickets.delete();
      write_reg(12'h018, rng.next());
      write_reg(ADDR_CUBIC_C, 32'h0);
    end
    axi_wait_max = 3;
    state = {rng.next(), rng.next(), rng.next(), rng.next()};
    filter = {rng.next(), rng.next(), rng.next(), rng.next()};
    write_state(10'd33, state, filter);
    read_state(10'd33, state, filter);
    use_constants(register_map::spec_reset_consts());
    traffic_start();
    cycles(400);
    traffic_stop();
    reset_reach(1'b1, 1'b0, 0.3);
    reset_reach(1'b0, 1'b1, 0.7);
    reset_reach(1'b1, 1'b1, 0.4);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    cycles(4);
    #(period_ns * 0.3);
    test_mode = 1'b0;
    cycles(16);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ready();
  endtask

  // An update is held at the port, so that upd_valid shows the edge at which the core logic takes
  // its reset
  task automatic hold_update(input logic [9:0] conn);
    int waited;
    upd_mode = UPD_LOW;
    ack_queue.push_back(source.next_event(conn, 1'b0));
    waited = 0;
    while (upd_valid !== 1'b1 || upd_data[9:0] !== conn) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("no update came to hold at the port");
        return;
      end
    end
  endtask

  // The core reset pin falls in each cycle around a stream of ACK events, from two cycles before
  // ack_valid rises to seven after, early and late in the cycle, with ack_valid held high throughout
  task automatic reset_in_ack_stream();
    for (int offset = -3; offset <= 6; offset++) begin
      for (int half = 0; half < 2; half++) begin
        hold_update(10'd900);
        cycles(4);
        fork
          begin
            cycles(offset + 3);
            pulse_reset(1'b1, 1'b0, CORE_RESET_MIN, 0.3 + 0.4 * half);
          end
          begin
            cycles(3);
            for (int i = 0; i < 24; i++) begin
              ack_queue.push_back(source.next_event(10'(100 + i), 1'b0));
            end
          end
        join
        // events that were never offered are withdrawn; the one on the port stays offered
        ack_queue.delete();
        upd_mode = UPD_ALWAYS;
        wait_ready();
        drain();
      end
    end
  endtask

  // Waits for a control edge at which axi_phase takes the given value
  task automatic wait_axi_phase(input logic value);
    logic previous;
    do begin
      previous = axi_phase;
      @(negedge clk);
    end while (axi_phase !== value || previous === value);
  endtask

  // A reset pin falls in each cycle around a write and a read that start at a control edge of
  // either axi_phase value, from seven cycles before they are posted to fourteen after. The master
  // offers and takes every transfer at once and runs on through a control reset. Before a core
  // reset C is moved off its reset value, so that a read answered after the reset shows, and an
  // update is held at the port.
  task automatic reset_in_axi_transfers(input bit core);
    logic [31:0] data;
    int ticket_write;
    int ticket_read;
    int resp;
    int wait_max;
    wait_max = axi_wait_max;
    axi_wait_max = 0;
    axi_through_reset = 1;
    for (int value = 0; value < 2; value++) begin
      for (int offset = -8; offset < 14; offset++) begin
        if (core) begin
          write_reg(ADDR_CUBIC_C, 32'(120 + offset));
          hold_update(10'(902 + 2 * value));
        end
        wait_axi_phase(1'(value));
        fork
          begin
            cycles(offset + 8);
            pulse_reset(core, !core, core ? CORE_RESET_MIN : CONTROL_RESET_MIN, 0.3 + 0.3 * value);
          end
          begin
            cycles(8);
            ticket_write = post_write(ADDR_CUBIC_BETA, 32'(200 + 30 * value + offset), 4'hF);
            ticket_read = post_read(ADDR_CUBIC_C);
          end
        join
        wait_write(ticket_write, resp);
        wait_read(ticket_read, data, resp);
        upd_mode = UPD_ALWAYS;
        if (core) begin
          wait_ready();
        end else begin
          cycles(12);
          read_reg(ADDR_CUBIC_C, data);
        end
        read_reg(ADDR_CUBIC_BETA, data);
      end
    end
    axi_through_reset = 0;
    axi_wait_max = wait_max;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] event_data;
    longint acks_before;
    longint updates_before;
    consts_t k;
    int ticket_write;
    int ticket_read;
    int resp;
    bit ready_seen;
    watchdog_cycles = 200000;

    // power-up from the random start, both resets at their joint minimum
    power_up(JOINT_RESET_MIN);
    check_reg(ADDR_ID, ID_VALUE, "after power-up");
    check_reg(ADDR_CUBIC_C, 32'd410, "after power-up");

    // how soon each reset reaches the ports, from pins that fall early and late in a cycle
    for (int round = 0; round < 3; round++) begin
      reset_reach(1'b1, 1'b0, 0.15 + 0.3 * round);
      reset_reach(1'b0, 1'b1, 0.2 + 0.3 * round);
      reset_reach(1'b1, 1'b1, 0.25 + 0.3 * round);
    end
    run_test_mode();

    // each reset alone and both together, at minimum length, in mid-traffic
    traffic_start();
    for (int round = 0; round < 3; round++) begin
      cycles(150);
      pulse_reset(1'b1, 1'b0, CORE_RESET_MIN, 0.15 + 0.3 * round);
      wait_ready();
      read_registers();
      cycles(100);
      acks_before = scoreboard.acks_accepted;
      updates_before = scoreboard.updates_checked;
      pulse_reset(1'b0, 1'b1, CONTROL_RESET_MIN, 0.2 + 0.27 * round);
      cycles(20);
      if (scoreboard.acks_accepted == acks_before || scoreboard.updates_checked == updates_before) begin
        fail("traffic stopped during a control reset");
      end
      check_reg(ADDR_STATUS, {30'd0, scoreboard.regs.active, 1'b1}, "after a control reset");
      cycles(100);
      pulse_reset(1'b1, 1'b1, JOINT_RESET_MIN, 0.35 + 0.27 * round);
      wait_ready();
    end

    // both resets with staggered edges
    cycles(100);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(3);
    #(period_ns * 0.3);
    ctl_rst_n = 1'b0;
    cycles(16);
    #(period_ns * 0.3);
    ctl_rst_n = 1'b1;
    cycles(5);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_ready();
    cycles(100);
    @(posedge clk);
    #(period_ns * 0.7);
    ctl_rst_n = 1'b0;
    cycles(2);
    #(period_ns * 0.7);
    rst_n = 1'b0;
    cycles(16);
    #(period_ns * 0.7);
    rst_n = 1'b1;
    cycles(1);
    #(period_ns * 0.7);
    ctl_rst_n = 1'b1;
    wait_ready();
    cycles(100);
    traffic_stop();

    // constants return to their reset values after a core reset alone
    k = register_map::spec_reset_consts();
    k.c = 10'd100;
    k.beta = 10'd500;
    k.min_cwnd = 32'd1000;
    write_inactive(k);
    check_reg(ADDR_CUBIC_C, 32'd100, "written constant");
    swap_banks();
    write_inactive(k);
    check_reg(ADDR_STATUS, 32'h3, "bank 1 active");
    write_reg(ADDR_ACCESS_CONN, 32'h3FF);
    for (int i = 0; i < 4; i++) begin
      write_reg(ADDR_ACCESS_STATE + 12'(4 * i), rng.next());
      write_reg(ADDR_ACCESS_FILTER + 12'(4 * i), rng.next());
    end
    pulse_reset(1'b1, 1'b0, CORE_RESET_MIN, 0.45);
    wait_ready();
    check_reg(ADDR_CUBIC_C, 32'd410, "constant after a core reset");
    check_reg(ADDR_CUBIC_BETA, 32'd717, "constant after a core reset");
    check_reg(ADDR_STATUS, 32'h1, "bank 0 active after a core reset");
    read_registers();
    swap_banks();
    read_registers();
    swap_banks();
    for (int i = 0; i < 8; i++) begin
      event_data = source.next_event(10'(i), 1'b0);
      event_data[120] = 1'b1;
      ack_queue.push_back(event_data);
    end
    drain();

    // each reset in each cycle of a write and a read, and the core reset in each cycle of ACK
    // transfers
    reset_in_axi_transfers(1'b0);
    reset_in_axi_transfers(1'b1);
    reset_in_ack_stream();

    // an access and an event offered in the first cycle after each reset ends
    axi_keep_valid_in_reset = 1;
    for (int which = 0; which < 3; which++) begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (which != 1) begin
        rst_n = 1'b0;
      end
      if (which != 0) begin
        ctl_rst_n = 1'b0;
      end
      cycles(12);
      ticket_write = post_write(ADDR_CUBIC_C, 32'(300 + which), 4'hF);
      ticket_read = post_read(ADDR_CUBIC_C);
      event_data = source.next_event(10'(8 + which), 1'b1);
      ack_queue.push_back(event_data);
      cycles(which == 2 ? 8 : 0);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      wait_write(ticket_write, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("write offered through reset %0d answered %0d", which, resp));
      end
      wait_read(ticket_read, data, resp);
      drain();
      wait_ready();
    end
    axi_keep_valid_in_reset = 0;

    // a state access waiting behind a full egress when the core resets: SLVERR
    upd_mode = UPD_LOW;
    for (int i = 0; i < 24; i++) begin
      ack_queue.push_back(source.next_event(10'(2 * i + 2), 1'b0));
    end
    cycles(60);
    write_reg(ADDR_ACCESS_CONN, 32'd60);
    ticket_write = post_write(ADDR_ACCESS_CMD, {30'd0, CMD_READ}, 4'hF);
    cycles(60);
    if (write_results.exists(ticket_write)) begin
      fail("a READ behind a full egress was answered");
    end
    pulse_reset(1'b1, 1'b0, CORE_RESET_MIN, 0.55);
    wait_write(ticket_write, resp);
    if (resp != RESP_SLVERR) begin
      fail($sformatf("access cut by a core reset answered %0d, not SLVERR", resp));
    end
    ack_queue.delete();
    upd_mode = UPD_ALWAYS;
    wait_ready();

    // a state access waiting behind a full egress when the control side resets: its response
    // is dropped and the port takes nothing until the access is done
    upd_mode = UPD_LOW;
    for (int i = 0; i < 24; i++) begin
      ack_queue.push_back(source.next_event(10'(2 * i + 2), 1'b0));
    end
    cycles(60);
    write_reg(ADDR_ACCESS_CONN, 32'd60);
    ticket_write = post_write(ADDR_ACCESS_CMD, {30'd0, CMD_READ}, 4'hF);
    cycles(60);
    pulse_reset(1'b0, 1'b1, CONTROL_RESET_MIN, 0.55);
    wait_write(ticket_write, resp);
    if (resp != -1) begin
      fail("the bench master did not drop the access cut by the control reset");
    end
    ready_seen = 0;
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      if (axi_awready === 1'b1 || axi_arready === 1'b1) begin
        ready_seen = 1;
      end
    end
    if (ready_seen) begin
      fail("AXI port ready while an orphaned access is still pending in the core");
    end
    upd_mode = UPD_ALWAYS;
    drain();
    write_reg(ADDR_CUBIC_C, 32'd0);
    for (int i = 0; i < 4; i++) begin
      read_reg(ADDR_ACCESS_STATE + 12'(4 * i), data);
    end
    read_state(10'd60, state, filter);
    $display("run %s: %0d reset edges of the logic met a transfer offered at a port in front of it", test_name,
             scoreboard.reset_edge_offers);
    if (scoreboard.reset_edge_offers < 100) begin
      fail("fewer than 100 reset edges of the logic met an offered transfer");
    end
    final_checks(100, 80);
  endtask

  // vectors from tests/cases

  logic [127:0] vector_words[4096];

  task automatic load_vectors(input string name, output int count, input int width);
    for (int i = 0; i < 4096; i++) begin
      vector_words[i] = NO_WORD;
    end
    $readmemh({cases_dir, "/", name}, vector_words);
    count = 0;
    while (count * width < 4096 && vector_words[count * width] != NO_WORD) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no vectors read from %s/%s", cases_dir, name));
    end
    $display("%s: %0d vectors", name, count);
  endtask

  function automatic consts_t vector_constants(input int base);
    consts_t k;
    k.c = vector_words[base + 2][105:96];
    k.beta = vector_words[base + 2][73:64];
    k.cwnd_gain = vector_words[base + 2][41:32];
    k.bw_window = vector_words[base + 2][15:0];
    k.rtt_window = vector_words[base + 3][115:96];
    k.min_cwnd = vector_words[base + 3][95:64];
    k.init_cwnd = vector_words[base + 3][63:32];
    for (int g = 0; g < 8; g++) begin
      k.gain[g] = vector_words[base + 4][16*g +: 10];
    end
    return k;
  endfunction

  // Sends one event and returns its update
  task automatic one_event(input logic [127:0] data, output logic [95:0] update);
    longint count;
    count = scoreboard.updates_checked;
    scoreboard.update_log.delete();
    ack_queue.push_back(data);
    wait_update_count(count + 1);
    update = scoreboard.update_log.size() > 0 ? scoreboard.update_log[0] : '0;
  endtask

  task automatic run_sequence_vectors();
    int count;
    logic [95:0] expected[$];
    logic [127:0] operand;
    int found;
    load_vectors("sequence.hex", count, 3);
    scoreboard.update_log.delete();
    for (int r = 0; r < count; r++) begin
      operand = vector_words[3 * r + 1];
      if (vector_words[3 * r][0]) begin
        while (ack_queue.size() > 0 || ack_valid) begin
          @(posedge clk);
        end
        write_reg(ADDR_ACCESS_CONN, {22'd0, operand[9:0]});
        write_reg(ADDR_ACCESS_CMD, operand[127:96]);
      end else begin
        ack_queue.push_back(operand);
        expected.push_back(vector_words[3 * r + 2][95:0]);
      end
    end
    drain();
    if (scoreboard.update_log.size() != expected.size()) begin
      fail($sformatf("sequence: %0d updates for %0d events", scoreboard.update_log.size(), expected.size()));
    end
    // updates of one connection in file order; connections of different lanes in any order
    foreach (expected[e]) begin
      found = -1;
      foreach (scoreboard.update_log[u]) begin
        if (found < 0 && scoreboard.update_log[u][9:0] == expected[e][9:0]) begin
          found = u;
        end
      end
      if (found < 0) begin
        fail($sformatf("sequence: no update for %s", update_text(expected[e])));
      end else begin
        if (scoreboard.update_log[found] != expected[e]) begin
          fail($sformatf("sequence: got %s, hand-checked %s", update_text(scoreboard.update_log[found]),
                         update_text(expected[e])));
        end
        scoreboard.update_log.delete(found);
      end
    end
  endtask

  task automatic run_event_vectors();
    int count;
    int base;
    consts_t k;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] model_state;
    logic [127:0] model_filter;
    logic [95:0] model_update;
    logic [95:0] update;
    logic [9:0] conn;
    load_vectors("events.hex", count, 10);
    for (int r = 0; r < count; r++) begin
      base = 10 * r;
      k = vector_constants(base);
      conn = vector_words[base + 1][9:0];
      reference::predict(vector_words[base + 1], k, vector_words[base + 5], vector_words[base + 6],
                    model_state, model_filter, model_update);
      if (model_state != vector_words[base + 7] || model_filter != vector_words[base + 8]
          || model_update != vector_words[base + 9][95:0]) begin
        fail($sformatf("events case %0d: the model differs from the hand-checked result", vector_words[base][31:0]));
      end
      if (k != register_map::active_bank(scoreboard.regs)) begin
        use_constants(k);
      end
      write_state(conn, vector_words[base + 5], vector_words[base + 6]);
      one_event(vector_words[base + 1], update);
      if (update != vector_words[base + 9][95:0]) begin
        fail($sformatf("events case %0d: got %s, hand-checked %s", vector_words[base][31:0], update_text(update),
                       update_text(vector_words[base + 9][95:0])));
      end
      read_state(conn, state, filter);
      if (state != vector_words[base + 7] || filter != vector_words[base + 8]) begin
        fail($sformatf("events case %0d: state %h filter %h, hand-checked %h %h", vector_words[base][31:0], state,
                       filter, vector_words[base + 7], vector_words[base + 8]));
      end
    end
  endtask

  task automatic run_unit_vectors();
    int count;
    consts_t k;
    logic [127:0] state;
    logic [127:0] filter;
    logic [127:0] model_state;
    logic [127:0] model_filter;
    logic [95:0] model_update;
    logic [95:0] update;
    logic [127:0] data;
    logic [127:0] word;
    logic [31:0] expected_cwnd;
    logic [23:0] expected_rate;
    logic [9:0] conn;

    // cube root: a loss event with BETA and MIN_CWND 0 makes dW the old window
    load_vectors("cube_root.hex", count, 1);
    for (int v = 0; v < count; v++) begin
      word = vector_words[v];
      k = register_map::spec_reset_consts();
      k.c = word[105:96];
      k.beta = '0;
      k.min_cwnd = '0;
      conn = 10'(500 + v);
      state = default_state(1'b0, word[95:64]);
      data = ack_encode(conn, 32'd1460, 32'd0, 20'd0, 20'h0_1000, 1'b1, 1'b0);
      reference::predict(data, k, state, '0, model_state, model_filter, model_update);
      if (model_filter[53:32] != word[21:0]) begin
        fail($sformatf("cube_root vector %0d: model k %0d, hand-checked %0d", v, model_filter[53:32], word[21:0]));
      end
      if (k.c == '0) begin
        // CUBIC_C = 0 cannot be written, so this vector checks the model alone
        continue;
      end
      if (k != register_map::active_bank(scoreboard.regs)) begin
        use_constants(k);
      end
      write_state(conn, state, '0);
      one_event(data, update);
      read_state(conn, state, filter);
      if (filter[53:32] != word[21:0]) begin
        fail($sformatf("cube_root vector %0d: k %0d, hand-checked %0d", v, filter[53:32], word[21:0]));
      end
    end

    // CUBIC increment: avoidance at elapsed time 0 with k = 0 makes the target W_max
    use_constants(register_map::spec_reset_consts());
    load_vectors("cubic_increment.hex", count, 1);
    for (int v = 0; v < count; v++) begin
      word = vector_words[v];
      conn = 10'(600 + v);
      state = '0;
      state[31:0] = word[95:64];
      state[95:64] = word[127:96];
      state[115:96] = 20'h0_2000;
      data = ack_encode(conn, word[63:32], 32'd0, 20'd0, 20'h0_2000, 1'b0, 1'b0);
      expected_cwnd = ({32'd0, word[95:64]} + {32'd0, word[31:0]}) > 64'hFFFF_FFFF ? 32'hFFFF_FFFF
                      : word[95:64] + word[31:0];
      reference::predict(data, register_map::spec_reset_consts(), state, '0, model_state, model_filter, model_update);
      if (model_update[47:16] != expected_cwnd) begin
        fail($sformatf("cubic_increment vector %0d: model cwnd %0d, hand-checked %0d", v, model_update[47:16],
                       expected_cwnd));
      end
      write_state(conn, state, '0);
      one_event(data, update);
      if (update[47:16] != expected_cwnd) begin
        fail($sformatf("cubic_increment vector %0d: cwnd %0d, hand-checked %0d", v, update[47:16], expected_cwnd));
      end
    end

    // BBR rate: the first sample from an empty filter with every gain 1.0 is the pacing rate
    k = register_map::spec_reset_consts();
    for (int g = 0; g < 8; g++) begin
      k.gain[g] = 10'd256;
    end
    use_constants(k);
    load_vectors("bbr_rate.hex", count, 1);
    for (int v = 0; v < count; v++) begin
      word = vector_words[v];
      conn = 10'(700 + v);
      data = ack_encode(conn, 32'd1460, word[127:96], word[83:64], 20'h0_0400, 1'b0, 1'b0);
      expected_rate = word[83:64] == '0 ? 24'd0 : word[23:0];
      reference::predict(data, k, default_state(1'b1, 32'd14600), '0, model_state, model_filter,
                    model_update);
      if (model_update[71:48] != expected_rate) begin
        fail($sformatf("bbr_rate vector %0d: model rate %0d, hand-checked %0d", v, model_update[71:48],
                       expected_rate));
      end
      init_conn(conn, 1'b1);
      one_event(data, update);
      if (update[71:48] != expected_rate) begin
        fail($sformatf("bbr_rate vector %0d: pacing %0d, hand-checked %0d", v, update[71:48], expected_rate));
      end
    end
  endtask

  // One CUBIC connection through a loss at 100 segments, two ACKs more than 2^20 - 1 us apart and
  // the saturation of the elapsed time, with every expected value worked out by hand (reset
  // constants: cs = 410 * 421 = 172,610) and typed in here, so that the design is checked without
  // the model. Times of the ACK link are 20 bits, so an ACK 2^20 + 600,000 us after the previous
  // one carries an arrival 600,000 us after it (modulo 2^20) and the elapsed time advances by
  // 600,000 us.
  task automatic check_cubic_words(input string step_name, input logic [9:0] conn,
      input logic [127:0] state_expected, input logic [127:0] filter_expected);
    logic [127:0] state;
    logic [127:0] filter;
    read_state(conn, state, filter);
    if (state != state_expected || filter != filter_expected) begin
      fail($sformatf("CUBIC epoch, %s: state %h filter %h, hand-checked %h %h", step_name, state, filter,
                     state_expected, filter_expected));
    end
  endtask

  task automatic cubic_epoch_event(input string step_name, input logic [127:0] data, input logic [31:0] cwnd_expected);
    logic [95:0] update;
    one_event(data, update);
    if (update[47:16] != cwnd_expected) begin
      fail($sformatf("CUBIC epoch, %s: cwnd %0d, hand-checked %0d", step_name, update[47:16], cwnd_expected));
    end
  endtask

  task automatic run_cubic_epoch();
    localparam logic [9:0] CONN = 10'd900;
    logic [127:0] state;
    logic [127:0] filter;
    use_constants(register_map::spec_reset_consts());
    init_conn(CONN, 1'b0);
    // slow start: 14,600 + 131,400 = 146,000 (100 segments)
    cubic_epoch_event("slow start", ack_encode(CONN, 32'd131_400, '0, '0, 20'h0_8000, 1'b0, 1'b0), 32'd146_000);
    // loss: 146,000 * 717 / 1024 = 102,228.5: 102,228; dW 43,772; 172,610 * 4,115^3 =
    // 12,027,502,925,233,750 <= 43,772 * 2^38 = 12,031,955,742,752,768 < 172,610 * 4,116^3: k 4,115
    cubic_epoch_event("loss", ack_encode(CONN, 32'd1460, '0, '0, 20'h1_0000, 1'b1, 1'b0), 32'd102_228);
    check_cubic_words("after the loss", CONN, {12'h000, 20'h1_0000, 32'd146_000, 32'd102_228, 32'd102_228},
                      {74'd0, 22'd4_115, 32'd0});
    // 0.5 s later (arrival 0x8A120), one window acknowledged: elapsed 500,000, tu 488, d 3,627;
    // floor(172,610 * 3,627 / 1024) = 611,383, floor(3,627^2 / 1024) = 12,846,
    // term floor(611,383 * 12,846 / 2^18) = 29,959: target and cwnd 146,000 - 29,959 = 116,041
    cubic_epoch_event("0.5 s", ack_encode(CONN, 32'd102_228, '0, '0, 20'h8_A120, 1'b0, 1'b0), 32'd116_041);
    // 2^20 + 600,000 us later: arrival 0x8A120 + 1,648,576 mod 2^20 = 0x1C8E0, below the previous
    // arrival, so the step is 0x1C8E0 - 0x8A120 + 2^20 = 600,000 and the elapsed time 1,100,000
    // (0x10C8E0, above 2^20; not 2,148,576); tu 1,074, d 3,041; floor(172,610 * 3,041 / 1024) =
    // 512,604, floor(3,041^2 / 1024) = 9,030, term floor(512,604 * 9,030 / 2^18) = 17,657:
    // target 128,343; inc (128,343 - 116,041) * 116,041 / 116,041 = 12,302: cwnd 128,343
    cubic_epoch_event("gap", ack_encode(CONN, 32'd116_041, '0, '0, 20'h1_C8E0, 1'b0, 1'b0), 32'd128_343);
    check_cubic_words("after the gap", CONN, {12'h000, 20'h1_C8E0, 32'd146_000, 32'd102_228, 32'd128_343},
                      {74'd0, 22'd4_115, 32'd1_100_000});
    // elapsed written as 0xFFFFF000; a step of 0x2000 saturates it at 2^32 - 1; tu 4,194,303,
    // d clamped at 2^21 - 1, term floor(353,505,111 * 4,294,963,200 / 2^18) > 2^32: target 2^32 - 1;
    // inc (4,294,967,295 - 128,343) * 1,460 / 128,343 = 48,857,085.1: cwnd 48,985,428
    state = {12'h000, 20'h1_C8E0, 32'd146_000, 32'd102_228, 32'd128_343};
    filter = {74'd0, 22'd4_115, 32'hFFFF_F000};
    write_state(CONN, state, filter);
    cubic_epoch_event("saturation", ack_encode(CONN, 32'd1460, '0, '0, 20'h1_E8E0, 1'b0, 1'b0), 32'd48_985_428);
    check_cubic_words("elapsed saturated", CONN, {12'h000, 20'h1_E8E0, 32'd146_000, 32'd102_228, 32'd48_985_428},
                      {74'd0, 22'd4_115, 32'hFFFF_FFFF});
    // one more microsecond: elapsed stays 2^32 - 1, target 2^32 - 1;
    // inc (4,294,967,295 - 48,985,428) * 1,460 / 48,985,428 = 126,550.6: cwnd 49,111,978
    cubic_epoch_event("held", ack_encode(CONN, 32'd1460, '0, '0, 20'h1_E8E1, 1'b0, 1'b0), 32'd49_111_978);
    check_cubic_words("elapsed held", CONN, {12'h000, 20'h1_E8E1, 32'd146_000, 32'd102_228, 32'd49_111_978},
                      {74'd0, 22'd4_115, 32'hFFFF_FFFF});
  endtask

  task automatic run_vectors();
    void'($value$plusargs("cases_dir=%s", cases_dir));
    scoreboard.log_updates = 1;
    power_up(20);
    run_sequence_vectors();
    run_event_vectors();
    run_unit_vectors();
    run_cubic_epoch();
    final_checks(80, 200);
  endtask

  // main

  initial begin
    for (int conn = 0; conn < NUM_CONNS; conn++) begin
      excluded[conn] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_tail=%d", idle_tail));
    rng = new({32'h5DEE_CE66, seed});
    idle_rng = new({32'h7A3C_19E5, seed});
    source = new(rng);
    $display("run %s, clock period %0.3f ns, seed %0d", test_name, period_ns, seed);
    fork
      run_clock();
      run_drivers();
    join_none
    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "latency": run_latency();
      "forward": run_forward();
      "random": run_random();
      "axi": run_axi();
      "cbrt": run_cbrt();
      "arith": run_arith();
      "resets": run_resets();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (bench_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench_report::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
