package cce_tb_pkg;

  import cce_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_ACCESS_CONN = 12'h010;
  localparam logic [11:0] ADDR_ACCESS_CMD = 12'h014;
  localparam logic [11:0] ADDR_ACCESS_STATE = 12'h020;
  localparam logic [11:0] ADDR_ACCESS_FILTER = 12'h030;
  localparam logic [11:0] ADDR_CUBIC_C = 12'h100;
  localparam logic [11:0] ADDR_CUBIC_BETA = 12'h104;
  localparam logic [11:0] ADDR_CWND_GAIN = 12'h108;
  localparam logic [11:0] ADDR_BW_WINDOW = 12'h10C;
  localparam logic [11:0] ADDR_RTT_WINDOW = 12'h110;
  localparam logic [11:0] ADDR_MIN_CWND = 12'h114;
  localparam logic [11:0] ADDR_INIT_CWND = 12'h118;
  localparam logic [11:0] ADDR_GAIN = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h4343_4501;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_INIT = 2'd2;

  localparam int NUM_CONNS = 1024;

  typedef enum int {
    REG_ID,
    REG_STATUS,
    REG_CONTROL,
    REG_ACCESS_CONN,
    REG_ACCESS_CMD,
    REG_ACCESS_STATE,
    REG_ACCESS_FILTER,
    REG_CONST,
    REG_UNMAPPED
  } reg_kind_t;

  // Registers as the bench mirrors them: both constant banks, the bank select and the
  // state access registers.
  typedef struct packed {
    logic         active;
    consts_t      bank1;
    consts_t      bank0;
    logic [9:0]   access_conn;
    logic [127:0] access_state;
    logic [127:0] access_filter;
  } regs_t;

  // Register behaviour from the interface specification. Static class methods are compiled
  // once instead of at every call, which keeps the bench small in Verilator.
  class register_map;

    static function reg_kind_t reg_kind(input logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word == ADDR_ID) begin
        return REG_ID;
      end
      if (word == ADDR_STATUS) begin
        return REG_STATUS;
      end
      if (word == ADDR_CONTROL) begin
        return REG_CONTROL;
      end
      if (word == ADDR_ACCESS_CONN) begin
        return REG_ACCESS_CONN;
      end
      if (word == ADDR_ACCESS_CMD) begin
        return REG_ACCESS_CMD;
      end
      if (word >= ADDR_ACCESS_STATE && word <= ADDR_ACCESS_STATE + 12'hC) begin
        return REG_ACCESS_STATE;
      end
      if (word >= ADDR_ACCESS_FILTER && word <= ADDR_ACCESS_FILTER + 12'hC) begin
        return REG_ACCESS_FILTER;
      end
      if (word >= ADDR_CUBIC_C && word <= ADDR_INIT_CWND) begin
        return REG_CONST;
      end
      if (word >= ADDR_GAIN && word <= ADDR_GAIN + 12'h1C) begin
        return REG_CONST;
      end
      return REG_UNMAPPED;
    endfunction

    // reset values from the register map
    static function consts_t spec_reset_consts();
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
      for (int i = 2; i < 8; i++) begin
        k.gain[i] = 10'd256;
      end
      return k;
    endfunction

    static function regs_t reset_regs();
      regs_t r;
      r.active = 1'b0;
      r.bank0 = spec_reset_consts();
      r.bank1 = spec_reset_consts();
      r.access_conn = '0;
      r.access_state = '0;
      r.access_filter = '0;
      return r;
    endfunction

    static function logic [31:0] strobe_merge(input logic [31:0] old_value, input logic [31:0] data,
        input logic [3:0] strb);
      logic [31:0] merged;
      for (int b = 0; b < 4; b++) begin
        merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      end
      return merged;
    endfunction

    static function logic [31:0] const_read(input consts_t k, input logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      case (word)
        ADDR_CUBIC_C: return {22'd0, k.c};
        ADDR_CUBIC_BETA: return {22'd0, k.beta};
        ADDR_CWND_GAIN: return {22'd0, k.cwnd_gain};
        ADDR_BW_WINDOW: return {16'd0, k.bw_window};
        ADDR_RTT_WINDOW: return {12'd0, k.rtt_window};
        ADDR_MIN_CWND: return k.min_cwnd;
        ADDR_INIT_CWND: return k.init_cwnd;
        default: begin
          if (word >= ADDR_GAIN && word <= ADDR_GAIN + 12'h1C) begin
            return {22'd0, k.gain[word[4:2]]};
          end
          return '0;
        end
      endcase
    endfunction

    static function consts_t const_write(input consts_t k, input logic [11:0] addr, input logic [31:0] data,
        input logic [3:0] strb);
      consts_t written;
      logic [31:0] merged;
      written = k;
      merged = strobe_merge(const_read(k, addr), data, strb);
      case ({addr[11:2], 2'b00})
        ADDR_CUBIC_C: written.c = merged[9:0];
        ADDR_CUBIC_BETA: written.beta = merged[9:0];
        ADDR_CWND_GAIN: written.cwnd_gain = merged[9:0];
        ADDR_BW_WINDOW: written.bw_window = merged[15:0];
        ADDR_RTT_WINDOW: written.rtt_window = merged[19:0];
        ADDR_MIN_CWND: written.min_cwnd = merged;
        ADDR_INIT_CWND: written.init_cwnd = merged;
        default: written.gain[addr[4:2]] = merged[9:0];
      endcase
      return written;
    endfunction

    static function consts_t inactive_bank(input regs_t r);
      return r.active ? r.bank0 : r.bank1;
    endfunction

    static function consts_t active_bank(input regs_t r);
      return r.active ? r.bank1 : r.bank0;
    endfunction

    static function regs_t set_inactive_bank(input regs_t r, input consts_t k);
      regs_t written;
      written = r;
      if (r.active) begin
        written.bank0 = k;
      end else begin
        written.bank1 = k;
      end
      return written;
    endfunction

    // Read value of every register but STATUS, which the scoreboard builds itself
    static function logic [31:0] reg_read(input regs_t r, input logic [11:0] addr);
      case (reg_kind(addr))
        REG_ID: return ID_VALUE;
        REG_ACCESS_CONN: return {22'd0, r.access_conn};
        REG_ACCESS_STATE: return r.access_state[32*addr[3:2] +: 32];
        REG_ACCESS_FILTER: return r.access_filter[32*addr[3:2] +: 32];
        REG_CONST: return const_read(inactive_bank(r), addr);
        default: return '0;
      endcase
    endfunction

    // Plain register writes: the registers after the write and the response
    static function void reg_write(input regs_t r, input logic [11:0] addr, input logic [31:0] data,
        input logic [3:0] strb, output regs_t written, output logic [1:0] resp);
      logic [31:0] merged;
      consts_t k;
      written = r;
      resp = RESP_OKAY;
      merged = strobe_merge(reg_read(r, addr), data, strb);
      case (reg_kind(addr))
        REG_ACCESS_CONN: written.access_conn = merged[9:0];
        REG_ACCESS_STATE: written.access_state[32*addr[3:2] +: 32] = merged;
        REG_ACCESS_FILTER: written.access_filter[32*addr[3:2] +: 32] = merged;
        REG_CONST: begin
          k = const_write(inactive_bank(r), addr, data, strb);
          if ({addr[11:2], 2'b00} == ADDR_CUBIC_C && k.c == '0) begin
            resp = RESP_SLVERR;
          end else begin
            written = set_inactive_bank(r, k);
          end
        end
        REG_CONTROL: begin
          if (data[0]) begin
            written.active = !r.active;
          end
        end
        REG_ACCESS_CMD: begin
          if (data[1:0] == 2'd3) begin
            resp = RESP_SLVERR;
          end
        end
        default: resp = RESP_SLVERR;
      endcase
    endfunction

  endclass

  class bench_report;

    static int     errors = 0;
    static longint edge_now = 0;

    static function void fail(input string text);
      errors++;
      $display("ERROR at edge %0d: %s", edge_now, text);
      if (errors >= 20) begin
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    endfunction

  endclass

  // xorshift64, the same sequence in every simulator
  class bench_random;

    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

  endclass

  class reference;

    static function void predict(input logic [127:0] data, input consts_t k, input logic [127:0] state_in,
        input logic [127:0] filter_in, output logic [127:0] state_out, output logic [127:0] filter_out,
        output logic [95:0] update);
      process_event(decode_ack(data), k, state_in, filter_in, state_out, filter_out, update);
    endfunction

  endclass

  function automatic logic [127:0] ack_encode(input logic [9:0] conn, input logic [31:0] bytes,
      input logic [31:0] delivered, input logic [19:0] rtt, input logic [19:0] arrival, input logic loss,
      input logic ecn);
    logic [127:0] data;
    data = '0;
    data[9:0] = conn;
    data[47:16] = bytes;
    data[79:48] = delivered;
    data[99:80] = rtt;
    data[119:100] = arrival;
    data[120] = loss;
    data[121] = ecn;
    return data;
  endfunction

  function automatic string update_text(input logic [95:0] update);
    return $sformatf("conn %0d alg %0d loss %0d ecn %0d cwnd %0d pacing %0d rsv %0h/%0h", update[9:0],
                     update[10], update[11], update[12], update[47:16], update[71:48], update[15:13],
                     update[95:72]);
  endfunction

  function automatic string event_text(input logic [127:0] data);
    return $sformatf("conn %0d bytes %0d deliv %0d rtt %0d arrival %0d loss %0d ecn %0d", data[9:0], data[47:16],
                     data[79:48], data[99:80], data[119:100], data[120], data[121]);
  endfunction

  function automatic logic [63:0] common_divisor(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] rest;
    while (b != '0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // x with a * x = 1 modulo m, for a and m coprime and m > 1
  function automatic logic [63:0] inverse_modulo(input logic [63:0] a, input logic [63:0] m);
    longint r_old;
    longint r;
    longint x_old;
    longint x;
    longint q;
    longint t;
    r_old = longint'(a % m);
    r = longint'(m);
    x_old = 1;
    x = 0;
    while (r != 0) begin
      q = r_old / r;
      t = r_old - q * r;
      r_old = r;
      r = t;
      t = x_old - q * x;
      x_old = x;
      x = t;
    end
    if (x_old < 0) begin
      x_old = x_old + longint'(m);
    end
    return 64'(x_old);
  endfunction

  // Arrival time of a CUBIC event whose elapsed time will be as near to wanted as one step allows
  function automatic logic [19:0] cubic_arrival(input logic [127:0] state, input logic [127:0] filter,
      input longint wanted);
    longint step;
    step = wanted - longint'(filter[31:0]);
    if (step < 0) begin
      step = 0;
    end
    if (step > 64'sh F_FFFF) begin
      step = 64'sh F_FFFF;
    end
    return state[115:96] + 20'(step);
  endfunction

  // The CUBIC target window of the Arithmetic section for an avoidance event at arrival
  function automatic logic [31:0] cubic_target(input logic [127:0] state, input logic [127:0] filter,
      input logic [9:0] c, input logic [19:0] arrival);
    logic [19:0] step;
    logic [32:0] sum;
    logic [31:0] elapsed;
    step = arrival - state[115:96];
    sum = {1'b0, filter[31:0]} + {13'd0, step};
    elapsed = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    return cubic_window(cubic_scale(c), state[95:64], filter[53:32], elapsed);
  endfunction

  // Random ACK events; arrival times advance per connection
  class event_source;

    bench_random random;
    int          loss_percent = 0;
    int          ecn_percent = 0;
    int          rtt_zero_percent = 0;
    bit          reserved_random = 0;
    logic [31:0] conn_time[NUM_CONNS];

    function new(input bench_random source);
      random = source;
      for (int conn = 0; conn < NUM_CONNS; conn++) begin
        conn_time[conn] = 32'(conn * 7919);
      end
    endfunction

    function logic [127:0] next_event(input logic [9:0] conn, input bit loss_allowed);
      logic [31:0] bytes;
      logic [31:0] delivered;
      logic [19:0] rtt;
      logic [31:0] step;
      logic loss;
      logic ecn;
      logic [127:0] data;
      int pick;
      pick = random.below(100);
      if (pick < 70) begin
        bytes = 32'd1000 + (random.next() % 4000);
      end else if (pick < 90) begin
        bytes = random.next() % 65536;
      end else if (pick < 97) begin
        bytes = random.next();
      end else begin
        bytes = '0;
      end
      delivered = random.chance(85) ? random.next() % 200000 : random.next();
      pick = random.below(100);
      if (pick < rtt_zero_percent) begin
        rtt = '0;
      end else if (pick < 25) begin
        rtt = 20'd1 + 20'(random.next() % 300);
      end else if (pick < 85) begin
        rtt = 20'd1 + 20'(random.next() % 100000);
      end else begin
        rtt = 20'(random.next() % 32'hF_FFFF) + 20'd1;
      end
      pick = random.below(100);
      if (pick < 15) begin
        step = random.next() % 16;
      end else if (pick < 40) begin
        step = random.next() % 600;
      end else if (pick < 70) begin
        step = random.next() % 4000;
      end else if (pick < 92) begin
        step = random.next() % 400000;
      end else begin
        step = random.next() % 32'h10_0000;
      end
      conn_time[conn] = conn_time[conn] + step;
      loss = loss_allowed && random.chance(loss_percent);
      ecn = loss_allowed && random.chance(ecn_percent);
      data = ack_encode(conn, bytes, delivered, rtt, conn_time[conn][19:0], loss, ecn);
      if (reserved_random) begin
        data[15:10] = 6'(random.next());
        data[127:122] = 6'(random.next());
      end
      return data;
    endfunction

  endclass

endpackage
