// Port checker of gharial_cce: predicts every update and AXI response from what it sees
module cce_tb_scoreboard
  import cce_model_pkg::*;
  import cce_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         ctl_rst_n,
  input logic         test_mode,
  input logic         ack_valid,
  input logic         ack_ready,
  input logic [127:0] ack_data,
  input logic         upd_valid,
  input logic         upd_ready,
  input logic [95:0]  upd_data,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [11:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [11:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_phase
);

  // The falling edge of clk is the sampling point: inputs change a quarter period after the
  // rising edge, so everything sampled here is what the next rising edge takes. The ports
  // follow a reset pin within 6 core cycles, so they are judged from the seventh sample with the
  // pin asserted.
  localparam int CORE_GRACE = 6;
  localparam int CORE_AXI_GRACE = 6;
  localparam int CTL_GRACE = 6;
  localparam int BOTH_GRACE = 6;
  localparam int SWEEP_LIMIT = 520;
  localparam int CTL_READY_LIMIT = 8;
  localparam int LATENCY_LIMIT = 30;
  localparam int REPEAT_LIMIT = 26;
  // commit to update handshake through the output FIFO and the update register, with a cycle of
  // merge between the lanes
  localparam int COMMIT_TO_UPDATE = 3;

  typedef struct {
    logic [127:0] data;
    logic [9:0]   conn;
    longint       accept_edge;
    int           gen_min;
    int           gen_max;
  } item_t;

  typedef struct {
    logic [9:0]   conn;
    logic [1:0]   command;
    logic [127:0] state;
    logic [127:0] filter;
    longint       after_seq;
    bit           done;
  } access_t;

  // timing
  longint edge_count = 0;
  bit     started = 0;

  // resets, in samples
  int  core_age = 0;
  int  ctl_age = 0;
  int  both_age = 0;
  int  core_release_age = 0;
  int  ctl_release_age = 0;
  int  both_quiet = 0;
  bit  sweeping = 0;
  bit  core_ready = 0;
  bit  sweep_late_reported = 0;
  bit  axi_ready_after_core = 0;
  bit  aw_ready_after_ctl = 0;
  bit  ar_ready_after_ctl = 0;
  bit  orphan_possible = 0;
  bit  bresp_clear = 0;
  bit  rresp_clear = 0;
  int  core_resets = 0;
  int  ctl_resets = 0;

  // Edges at which the logic behind the ports takes a reset, from the pins by the timing of
  // the interface specification. The pins are taken at every rising edge of clk, as the
  // synchronizers take them; newest in bit 0.
  logic [3:0] core_pin_edges = '1;
  logic [3:0] ctl_pin_edges = '1;
  bit  control_edge_next = 0;
  bit  control_reset_taken = 0;
  bit  edge_control = 0;
  bit  edge_joint = 0;
  bit  edge_core_reset = 0;
  bit  edge_ctl_reset = 0;
  bit  core_reset_seen = 0;
  bit  ack_offer = 0;
  bit  aw_offer = 0;
  bit  w_offer = 0;
  bit  b_offer = 0;
  bit  ar_offer = 0;
  bit  r_offer = 0;
  bit  ack_waiting = 0;
  bit  request_waiting = 0;
  bit  master_waiting = 0;

  // control-clock phase
  logic phase_seen = 0;
  logic mode_seen = 0;
  int   mode_quiet = 0;
  int   since_change = 1000;
  bit   control_next = 0;
  bit   parity_known = 0;
  bit   parity_value = 0;

  // handshakes at the coming rising edge
  bit ack_fire = 0;
  bit upd_fire = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;

  // previous sample, for stability rules
  logic        prev_upd_valid = 0;
  logic [95:0] prev_upd_data = '0;
  bit          prev_upd_fire = 0;
  logic        prev_bvalid = 0;
  logic [1:0]  prev_bresp = '0;
  bit          prev_b_fire = 0;
  logic        prev_rvalid = 0;
  logic [31:0] prev_rdata = '0;
  logic [1:0]  prev_rresp = '0;
  bit          prev_r_fire = 0;
  logic [4:0]  prev_axi_out = '0;
  logic [35:0] prev_axi_payload = '0;

  // events and state mirror
  item_t        lane_items[2][$];
  logic [127:0] state_mirror[NUM_CONNS];
  logic [127:0] filter_mirror[NUM_CONNS];
  longint       accepted_seq[NUM_CONNS];
  longint       popped_seq[NUM_CONNS];
  access_t      accesses[$];
  consts_t      gen_consts[$];
  int           lane_gen[2];

  // registers
  regs_t regs;
  regs_t regs_alt;
  bit    alt_valid = 0;

  // write channel
  bit           wr_aw_seen = 0;
  bit           wr_w_seen = 0;
  bit           wr_busy = 0;
  logic [11:0]  wr_addr = '0;
  logic [31:0]  wr_data = '0;
  logic [3:0]   wr_strb = '0;
  logic [1:0]   wr_expect = '0;
  regs_t        wr_after;
  bit           wr_is_access = 0;
  bit           wr_is_swap = 0;
  bit           wr_core_hit = 0;
  bit           wr_core_strict = 0;
  bit           wr_response_early = 0;
  bit           wr_response_seen = 0;

  // read channel
  bit           rd_busy = 0;
  logic [11:0]  rd_addr = '0;
  logic [31:0]  rd_allowed[$];
  bit           rd_core_hit = 0;
  bit           rd_response_early = 0;
  bit           rd_response_seen = 0;

  bit swap_busy = 0;
  int     swap_gen = 0;
  int     answered_swap_gen = 0;
  longint swap_answer_edge = 0;
  longint backpressure_edge = 0;
  bit access_busy = 0;

  // figures and counts read by the bench
  longint acks_accepted = 0;
  longint updates_checked = 0;
  longint responses_checked = 0;
  longint flushed_items = 0;
  longint reset_edge_offers = 0;
  longint bank_choices = 0;
  longint ambiguous_choices = 0;
  bit     measure_latency = 0;
  int     latency_max = 0;
  longint last_out_edge[NUM_CONNS];
  longint prev_out_edge[NUM_CONNS];
  int     last_latency[NUM_CONNS];
  bit     log_updates = 0;
  logic [95:0] update_log[$];
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;
  logic [1:0]  last_bresp = '0;
  bit     strict_latency = 0;
  bit     trace = 0;

  // error reporting

  task automatic fail(input string text);
    bench_report::fail(text);
  endtask

  // state mirror

  task automatic clear_core();
    for (int lane = 0; lane < 2; lane++) begin
      flushed_items += lane_items[lane].size();
      lane_items[lane].delete();
      lane_gen[lane] = 0;
    end
    for (int conn = 0; conn < NUM_CONNS; conn++) begin
      state_mirror[conn] = default_state(1'b0, register_map::spec_reset_consts().init_cwnd);
      filter_mirror[conn] = '0;
      accepted_seq[conn] = 0;
      popped_seq[conn] = 0;
    end
    accesses.delete();
    gen_consts.delete();
    gen_consts.push_back(register_map::spec_reset_consts());
    regs = register_map::reset_regs();
    swap_busy = 0;
    access_busy = 0;
    answered_swap_gen = 0;
    swap_answer_edge = 0;
  endtask

  function automatic int current_gen();
    return gen_consts.size() - 1;
  endfunction

  // Applies every finished access of conn whose place in the connection's order is reached
  task automatic apply_accesses(input logic [9:0] conn);
    int index;
    index = 0;
    while (index < accesses.size()) begin
      if (accesses[index].conn == conn && accesses[index].after_seq == popped_seq[conn]) begin
        if (!accesses[index].done) begin
          return;
        end
        if (accesses[index].command != CMD_READ) begin
          state_mirror[conn] = accesses[index].state;
          filter_mirror[conn] = accesses[index].filter;
        end
        accesses.delete(index);
      end else begin
        index++;
      end
    end
  endtask

  // Words of conn after every event and access now ahead of a new access
  task automatic project_state(input logic [9:0] conn, output logic [127:0] state, output logic [127:0] filter);
    longint seq;
    logic [127:0] state_next;
    logic [127:0] filter_next;
    logic [95:0] update;
    int lane;
    int gen;
    state = state_mirror[conn];
    filter = filter_mirror[conn];
    seq = popped_seq[conn];
    lane = conn[0];
    for (int a = 0; a < accesses.size(); a++) begin
      if (accesses[a].conn == conn && accesses[a].after_seq == seq && accesses[a].command != CMD_READ) begin
        state = accesses[a].state;
        filter = accesses[a].filter;
      end
    end
    for (int i = 0; i < lane_items[lane].size(); i++) begin
      if (lane_items[lane][i].conn == conn) begin
        gen = lane_items[lane][i].gen_min > lane_gen[lane] ? lane_items[lane][i].gen_min : lane_gen[lane];
        if (gen != lane_items[lane][i].gen_max) begin
          fail($sformatf("bench: access to conn %0d behind an event of undecided constants bank", conn));
        end
        reference::predict(lane_items[lane][i].data, gen_consts[gen], state, filter, state_next,
                      filter_next, update);
        state = state_next;
        filter = filter_next;
        seq++;
        for (int a = 0; a < accesses.size(); a++) begin
          if (accesses[a].conn == conn && accesses[a].after_seq == seq && accesses[a].command != CMD_READ) begin
            state = accesses[a].state;
            filter = accesses[a].filter;
          end
        end
      end
    end
  endtask

  // ACK acceptance

  task automatic accept_ack(input logic [127:0] data);
    item_t item;
    logic [9:0] conn;
    conn = data[9:0];
    for (int a = 0; a < accesses.size(); a++) begin
      if (accesses[a].conn == conn && !accesses[a].done) begin
        fail($sformatf("bench: ACK on conn %0d accepted while an access to it is pending", conn));
      end
    end
    item.data = data;
    item.conn = conn;
    item.accept_edge = edge_count + 1;
    item.gen_max = current_gen();
    item.gen_min = swap_busy ? current_gen() - 1 : current_gen();
    lane_items[conn[0]].push_back(item);
    accepted_seq[conn]++;
    acks_accepted++;
  endtask

  // Update check

  task automatic check_update(input logic [95:0] got);
    item_t item;
    int lane;
    logic [9:0] conn;
    ack_event_t ev;
    logic [127:0] state_in;
    logic [127:0] filter_in;
    logic [127:0] state_out;
    logic [127:0] filter_out;
    logic [95:0] expected;
    logic [127:0] chosen_state;
    logic [127:0] chosen_filter;
    logic [95:0] first_expected;
    logic [127:0] first_state;
    logic [127:0] first_filter;
    int low;
    int chosen;
    int latency;
    longint limit_edge;
    bit found;
    bit new_bank_fits;

    lane = got[0];
    if (lane_items[lane].size() == 0) begin
      fail($sformatf("unexpected update: %s", update_text(got)));
      return;
    end
    item = lane_items[lane].pop_front();
    conn = item.conn;
    if (got[9:0] != conn) begin
      fail($sformatf("lane %0d update out of order: expected conn %0d (accepted at edge %0d), got %s", lane, conn,
                     item.accept_edge, update_text(got)));
    end
    apply_accesses(conn);
    ev = decode_ack(item.data);
    state_in = state_mirror[conn];
    filter_in = filter_mirror[conn];
    low = item.gen_min > lane_gen[lane] ? item.gen_min : lane_gen[lane];
    found = 0;
    new_bank_fits = 0;
    chosen = low;
    for (int gen = low; gen <= item.gen_max; gen++) begin
      reference::predict(item.data, gen_consts[gen], state_in, filter_in, state_out, filter_out, expected);
      if (gen == low) begin
        first_expected = expected;
        first_state = state_out;
        first_filter = filter_out;
      end
      if (expected == got && gen >= answered_swap_gen) begin
        new_bank_fits = 1;
      end
      if (expected == got) begin
        if (!found) begin
          found = 1;
          chosen = gen;
          chosen_state = state_out;
          chosen_filter = filter_out;
        end else if (state_out != chosen_state || filter_out != chosen_filter) begin
          ambiguous_choices++;
        end
      end
    end
    if (item.gen_max > low) begin
      bank_choices++;
    end
    // The swap response comes once every event of the old bank has committed. An update that only
    // the old bank explains, later than that allows without backpressure, came from a late commit.
    if (found && !new_bank_fits && low < answered_swap_gen && backpressure_edge < swap_answer_edge - LATENCY_LIMIT
        && edge_count + 1 > swap_answer_edge + COMMIT_TO_UPDATE) begin
      fail($sformatf("conn %0d: update of an event under the old constants bank %0d cycles after the swap response",
                     conn, edge_count + 1 - swap_answer_edge));
    end
    if (!found) begin
      fail($sformatf("update mismatch on conn %0d (lane %0d, accepted edge %0d, banks %0d..%0d)\n  event    %s\n  state in %h filter in %h\n  expected %s\n  got      %s",
                     conn, lane, item.accept_edge, low, item.gen_max, event_text(item.data), state_in, filter_in,
                     update_text(first_expected), update_text(got)));
      chosen_state = first_state;
      chosen_filter = first_filter;
    end else begin
      lane_gen[lane] = chosen;
    end
    state_mirror[conn] = chosen_state;
    filter_mirror[conn] = chosen_filter;

    // fields the interface specification fixes, apart from the arithmetic
    if (got[11] != ev.loss || got[12] != ev.ecn) begin
      fail($sformatf("update flags differ from the event: %s", update_text(got)));
    end
    if (got[15:13] != '0 || got[95:72] != '0) begin
      fail($sformatf("update reserved bits not 0: %s", update_text(got)));
    end
    if (got[10] != state_in[127]) begin
      fail($sformatf("update algorithm bit differs from the state word: %s", update_text(got)));
    end
    if (!got[10] && got[71:48] != '0) begin
      fail($sformatf("CUBIC update with a pacing rate: %s", update_text(got)));
    end

    latency = int'(edge_count + 1 - item.accept_edge);
    if (measure_latency && latency > latency_max) begin
      latency_max = latency;
    end
    // Without backpressure or contention an update leaves within LATENCY_LIMIT cycles of its ACK, or
    // within REPEAT_LIMIT cycles of the previous update of its connection when that one was in flight.
    if (strict_latency) begin
      limit_edge = item.accept_edge + LATENCY_LIMIT;
      if (last_out_edge[conn] != 0 && last_out_edge[conn] + REPEAT_LIMIT > limit_edge) begin
        limit_edge = last_out_edge[conn] + REPEAT_LIMIT;
      end
      if (edge_count + 1 > limit_edge) begin
        fail($sformatf("conn %0d update %0d cycles after its ACK, %0d after the connection's previous one (limits %0d, %0d)",
                       conn, latency, edge_count + 1 - last_out_edge[conn], LATENCY_LIMIT, REPEAT_LIMIT));
      end
    end
    last_latency[conn] = latency;
    prev_out_edge[conn] = last_out_edge[conn];
    last_out_edge[conn] = edge_count + 1;
    if (log_updates) begin
      update_log.push_back(got);
    end
    popped_seq[conn]++;
    apply_accesses(conn);
    updates_checked++;
  endtask

  // AXI write channel

  task automatic start_write();
    access_t access;
    logic [127:0] state;
    logic [127:0] filter;
    register_map::reg_write(regs, wr_addr, wr_data, wr_strb, wr_after, wr_expect);
    wr_busy = 1;
    wr_is_access = 0;
    wr_is_swap = 0;
    wr_response_seen = 0;
    wr_response_early = 0;
    wr_core_hit = wr_core_hit || core_age > 0 || sweeping;
    if (wr_expect != RESP_OKAY || wr_core_hit) begin
      return;
    end
    case (register_map::reg_kind(wr_addr))
      REG_CONTROL: begin
        if (wr_data[0]) begin
          wr_is_swap = 1;
          swap_busy = 1;
          gen_consts.push_back(register_map::inactive_bank(regs));
          swap_gen = current_gen();
          for (int lane = 0; lane < 2; lane++) begin
            for (int i = 0; i < lane_items[lane].size(); i++) begin
              lane_items[lane][i].gen_max = current_gen();
            end
          end
        end
      end
      REG_ACCESS_CMD: begin
        wr_is_access = 1;
        access_busy = 1;
        access.conn = regs.access_conn;
        access.command = wr_data[1:0];
        access.after_seq = accepted_seq[regs.access_conn];
        access.done = 0;
        case (wr_data[1:0])
          CMD_READ: begin
            project_state(regs.access_conn, state, filter);
            access.state = state;
            access.filter = filter;
            wr_after.access_state = state;
            wr_after.access_filter = filter;
          end
          CMD_WRITE: begin
            access.state = regs.access_state;
            access.filter = regs.access_filter;
          end
          default: begin
            access.state = default_state(wr_data[8], gen_consts[current_gen()].init_cwnd);
            access.filter = '0;
          end
        endcase
        accesses.push_back(access);
      end
      default: ;
    endcase
  endtask

  function automatic bit plain_register(input logic [11:0] addr);
    reg_kind_t kind;
    kind = register_map::reg_kind(addr);
    return kind == REG_CONST || kind == REG_ACCESS_CONN || kind == REG_ACCESS_STATE || kind == REG_ACCESS_FILTER;
  endfunction

  task automatic finish_write(input logic [1:0] resp);
    bit allowed;
    last_bresp = resp;
    if (wr_core_hit) begin
      // A write whose address and data were both in before the core reset must see SLVERR
      // unless its response was already on its way; one split by the reset may see either.
      allowed = (resp == RESP_SLVERR) || (resp == wr_expect && (wr_response_early || !wr_core_strict));
      if (!allowed) begin
        fail($sformatf("write to 0x%03h outstanding at a core reset answered %0d, not SLVERR", wr_addr, resp));
      end
    end else if (resp != wr_expect) begin
      fail($sformatf("write 0x%08h strobes %b to 0x%03h answered %0d, expected %0d", wr_data, wr_strb, wr_addr,
                     resp, wr_expect));
    end
    if (!wr_core_hit && resp == RESP_OKAY) begin
      regs = wr_after;
      if (alt_valid) begin
        regs_alt = apply_same_write(regs_alt);
      end
      // a write repeated after a control reset gives both outcomes the same registers
      if (alt_valid && regs_alt == regs) begin
        alt_valid = 0;
      end
      if (wr_is_access) begin
        for (int a = 0; a < accesses.size(); a++) begin
          if (!accesses[a].done) begin
            accesses[a].done = 1;
            apply_accesses(accesses[a].conn);
            break;
          end
        end
      end
    end
    if (wr_core_hit && plain_register(wr_addr) && wr_expect == RESP_OKAY && !alt_valid) begin
      // the effect of a write cut by a core reset is undefined
      regs_alt = apply_same_write(regs);
      alt_valid = 1;
    end
    if (wr_is_access) begin
      for (int a = 0; a < accesses.size(); a++) begin
        if (!accesses[a].done) begin
          accesses.delete(a);
          break;
        end
      end
      access_busy = 0;
    end
    if (wr_is_swap) begin
      swap_busy = 0;
    end
    wr_busy = 0;
    wr_aw_seen = 0;
    wr_w_seen = 0;
    wr_core_hit = 0;
    wr_core_strict = 0;
    responses_checked++;
  endtask

  function automatic regs_t apply_same_write(input regs_t r);
    regs_t written;
    logic [1:0] resp;
    register_map::reg_write(r, wr_addr, wr_data, wr_strb, written, resp);
    if (wr_is_access) begin
      written.access_state = wr_after.access_state;
      written.access_filter = wr_after.access_filter;
    end
    return resp == RESP_OKAY ? written : r;
  endfunction

  // AXI read channel

  task automatic add_allowed(input logic [31:0] value);
    foreach (rd_allowed[i]) begin
      if (rd_allowed[i] == value) begin
        return;
      end
    end
    rd_allowed.push_back(value);
  endtask

  task automatic collect_read_values();
    logic [31:0] status;
    bit swap_bit;
    bit access_bit;
    bit bank;
    // a read cut by a core reset may only answer OKAY with a value from before the reset
    if (core_age > CORE_GRACE || sweeping) begin
      return;
    end
    case (register_map::reg_kind(rd_addr))
      REG_STATUS: begin
        for (int b = 0; b < 2; b++) begin
          for (int s = 0; s < 2; s++) begin
            for (int a = 0; a < 2; a++) begin
              bank = b[0] ? !regs.active : regs.active;
              swap_bit = s[0];
              access_bit = a[0];
              if ((b == 1 || s == 1) && !swap_busy) begin
                continue;
              end
              if (a == 1 && !access_busy) begin
                continue;
              end
              status = {28'd0, access_bit, swap_bit, bank, 1'b1};
              add_allowed(status);
            end
          end
        end
      end
      default: begin
        add_allowed(register_map::reg_read(regs, rd_addr));
        if (wr_busy && wr_expect == RESP_OKAY) begin
          add_allowed(register_map::reg_read(wr_after, rd_addr));
        end
        if (alt_valid) begin
          add_allowed(register_map::reg_read(regs_alt, rd_addr));
        end
      end
    endcase
  endtask

  task automatic finish_read(input logic [31:0] data, input logic [1:0] resp);
    bit matched;
    logic [1:0] expect_resp;
    logic [31:0] alt_value;
    logic [31:0] main_value;
    last_rdata = data;
    last_rresp = resp;
    expect_resp = register_map::reg_kind(rd_addr) == REG_UNMAPPED ? RESP_SLVERR : RESP_OKAY;
    if (rd_core_hit && resp == RESP_SLVERR) begin
      rd_busy = 0;
      rd_core_hit = 0;
      responses_checked++;
      return;
    end
    if (rd_core_hit && !rd_response_early) begin
      fail($sformatf("read of 0x%03h outstanding at a core reset answered %0d, not SLVERR", rd_addr, resp));
    end
    if (resp != expect_resp) begin
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", rd_addr, resp, expect_resp));
    end else if (resp == RESP_SLVERR) begin
      if (data != '0) begin
        fail($sformatf("read of unmapped 0x%03h gave 0x%08h, not 0", rd_addr, data));
      end
    end else begin
      matched = 0;
      foreach (rd_allowed[i]) begin
        if (rd_allowed[i] == data) begin
          matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h%s", rd_addr, data, rd_allowed[0],
                       rd_allowed.size() > 1 ? $sformatf(" or one of %0d others", rd_allowed.size() - 1) : ""));
      end
      if (alt_valid && register_map::reg_kind(rd_addr) != REG_STATUS) begin
        alt_value = register_map::reg_read(regs_alt, rd_addr);
        main_value = register_map::reg_read(regs, rd_addr);
        if (alt_value != main_value) begin
          if (data == alt_value) begin
            regs = regs_alt;
          end
          alt_valid = 0;
        end
      end
    end
    rd_busy = 0;
    rd_core_hit = 0;
    responses_checked++;
  endtask

  // resets

  task automatic core_flush();
    bit pending_write;
    pending_write = wr_busy && wr_expect == RESP_OKAY && plain_register(wr_addr);
    clear_core();
    if (pending_write) begin
      regs_alt = apply_same_write(register_map::reset_regs());
      alt_valid = 1;
    end else begin
      alt_valid = 0;
    end
  endtask

  task automatic ctl_flush();
    if (wr_busy) begin
      if (wr_is_swap) begin
        fail("bench: a swap was cut by a control reset; the bench cannot follow it");
      end else if (wr_is_access) begin
        orphan_possible = 1;
        for (int a = 0; a < accesses.size(); a++) begin
          if (!accesses[a].done) begin
            if (accesses[a].command != CMD_READ) begin
              fail("bench: a state write or INIT was cut by a control reset; the bench cannot follow it");
            end
            accesses.delete(a);
            break;
          end
        end
        access_busy = 0;
        if (alt_valid) begin
          fail("bench: two writes of unknown outcome");
        end
        regs_alt = wr_after;
        alt_valid = !wr_core_hit;
      end else if (!wr_core_hit && wr_expect == RESP_OKAY) begin
        if (alt_valid) begin
          fail("bench: two writes of unknown outcome");
        end
        regs_alt = wr_after;
        alt_valid = 1;
      end
    end
    wr_busy = 0;
    wr_aw_seen = 0;
    wr_w_seen = 0;
    wr_core_hit = 0;
    wr_core_strict = 0;
    rd_busy = 0;
    rd_core_hit = 0;
    rd_allowed.delete();
  endtask

  // sampling

  always @(posedge clk) begin
    edge_count++;
    bench_report::edge_now = edge_count;
    reset_edges();
  end

  // The core logic takes the reset at the fifth rising edge after rst_n falls, four edges after
  // the first synchronizer stage. ctl_clk passes the edges at which the divider's phase is set;
  // the phase toggles, and is held set while both synchronized resets are asserted. The control
  // reset is taken into the control domain at the first control edge after the second stage has
  // taken it, and the control logic takes it at the next control edge.
  task automatic reset_edges();
    edge_core_reset = !core_pin_edges[3];
    edge_control = control_edge_next;
    edge_joint = !core_pin_edges[1] && !ctl_pin_edges[1];
    edge_ctl_reset = control_edge_next && control_reset_taken;
    if (control_edge_next) begin
      control_reset_taken = !ctl_pin_edges[1];
    end
    control_edge_next = edge_joint ? 1'b1 : !control_edge_next;
    core_pin_edges = {core_pin_edges[2:0], rst_n};
    ctl_pin_edges = {ctl_pin_edges[2:0], ctl_rst_n};
  endtask

  initial begin
    // The design's own assertions judge its state, which is random until the first reset has
    // reached it; they are switched on when the scoreboard starts.
    $assertoff;
    for (int conn = 0; conn < NUM_CONNS; conn++) begin
      last_out_edge[conn] = 0;
      prev_out_edge[conn] = 0;
      last_latency[conn] = 0;
    end
    trace = $test$plusargs("trace");
    clear_core();
    regs_alt = register_map::reset_regs();
    wr_after = register_map::reset_regs();
    if (reset_consts() != register_map::spec_reset_consts()) begin
      fail("model reset constants differ from the register map");
    end
  end

  always @(negedge clk) begin
    sample();
  end

  task automatic sample();
    logic [4:0] axi_out;
    logic [35:0] axi_payload;
    bit last_edge_control;

    // resets
    if (!rst_n) begin
      core_age++;
      core_release_age = 0;
    end else begin
      if (core_age > 0) begin
        sweeping = 1;
        core_ready = 0;
        axi_ready_after_core = 0;
        sweep_late_reported = 0;
      end
      core_age = 0;
      core_release_age++;
    end
    if (!ctl_rst_n) begin
      ctl_age++;
      ctl_release_age = 0;
    end else begin
      if (ctl_age > 0) begin
        aw_ready_after_ctl = 0;
        ar_ready_after_ctl = 0;
      end
      ctl_age = 0;
      ctl_release_age++;
    end
    if (!rst_n && !ctl_rst_n) begin
      both_age++;
      both_quiet = 0;
      parity_known = 0;
    end else begin
      both_age = 0;
      both_quiet++;
    end
    if (core_age == 1) begin
      core_resets++;
      sweeping = 0;
      core_ready = 0;
    end
    if (core_age > 0) begin
      if (wr_busy) begin
        wr_core_hit = 1;
        wr_core_strict = 1;
      end else if (wr_aw_seen || wr_w_seen) begin
        wr_core_hit = 1;
      end
      if (rd_busy) begin
        rd_core_hit = 1;
      end
    end
    if (ctl_age == 1) begin
      ctl_resets++;
    end
    if (!started && core_age > CORE_GRACE && ctl_age > CTL_GRACE) begin
      started = 1;
      $asserton;
    end

    // control-clock phase
    if (axi_phase !== phase_seen) begin
      since_change = 0;
    end else if (since_change < 1000) begin
      since_change++;
    end
    phase_seen = axi_phase;
    if (test_mode !== mode_seen) begin
      mode_quiet = 0;
    end else if (mode_quiet < 1000) begin
      mode_quiet++;
    end
    mode_seen = test_mode;
    // in test mode ctl_clk is clk, so every core edge is a control edge
    last_edge_control = (since_change == 0) || test_mode === 1'b1;
    control_next = (since_change == 1) || test_mode === 1'b1;

    if (!started) begin
      ack_fire = 0;
      upd_fire = 0;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
      return;
    end

    check_reset_handshakes();

    if (core_age == CORE_GRACE + 1) begin
      core_flush();
    end
    if (ctl_age == CTL_GRACE + 1) begin
      ctl_flush();
    end

    check_ports(last_edge_control);

    // handshakes at the coming edge
    ack_fire = (ack_valid === 1'b1) && (ack_ready === 1'b1);
    upd_fire = (upd_valid === 1'b1) && (upd_ready === 1'b1);
    aw_fire = control_next && (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
    w_fire = control_next && (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
    b_fire = control_next && (axi_bvalid === 1'b1) && (axi_bready === 1'b1);
    ar_fire = control_next && (axi_arvalid === 1'b1) && (axi_arready === 1'b1);
    r_fire = control_next && (axi_rvalid === 1'b1) && (axi_rready === 1'b1);

    if (trace && (aw_fire || w_fire || b_fire || ar_fire || r_fire || core_age == 1 || ctl_age == 1
                  || (rst_n && core_release_age == 1) || (ctl_rst_n && ctl_release_age == 1))) begin
      $display("trace edge %0d: rst_n %b ctl_rst_n %b aw %b %03h w %b %08h/%b b %b %0d ar %b %03h r %b %08h/%0d",
               edge_count + 1, rst_n, ctl_rst_n, aw_fire, axi_awaddr, w_fire, axi_wdata, axi_wstrb, b_fire, axi_bresp,
               ar_fire, axi_araddr, r_fire, axi_rdata, axi_rresp);
    end
    if (upd_ready !== 1'b1) begin
      backpressure_edge = edge_count;
    end
    if (upd_fire) begin
      check_update(upd_data);
    end
    if (ack_fire) begin
      if (core_age > CORE_GRACE) begin
        fail("ACK accepted while the core is in reset");
      end else if (sweeping) begin
        fail("ACK accepted during the initialization sweep");
      end
      accept_ack(ack_data);
    end

    // response valids first seen
    if (wr_busy && !wr_response_seen && axi_bvalid === 1'b1) begin
      wr_response_seen = 1;
      if (wr_is_swap && !wr_core_hit) begin
        answered_swap_gen = swap_gen;
        swap_answer_edge = edge_count;
      end
      wr_response_early = (core_age <= CORE_AXI_GRACE && !sweeping);
    end
    if (rd_busy && !rd_response_seen && axi_rvalid === 1'b1) begin
      rd_response_seen = 1;
      rd_response_early = (core_age <= CORE_AXI_GRACE && !sweeping);
    end

    if (rd_busy) begin
      collect_read_values();
    end
    if (b_fire) begin
      if (!wr_busy) begin
        fail("write response without a write");
      end else begin
        finish_write(axi_bresp);
      end
    end
    if (r_fire) begin
      if (!rd_busy) begin
        fail("read data without a read");
      end else begin
        finish_read(axi_rdata, axi_rresp);
      end
    end
    if (aw_fire) begin
      if (ctl_age > CTL_GRACE) begin
        fail("write address accepted in control reset");
      end
      if (wr_aw_seen) begin
        fail("second write address accepted before the response");
      end
      wr_aw_seen = 1;
      wr_addr = axi_awaddr;
      wr_core_hit = wr_core_hit || core_age > 0 || sweeping;
    end
    if (w_fire) begin
      if (ctl_age > CTL_GRACE) begin
        fail("write data accepted in control reset");
      end
      if (wr_w_seen) begin
        fail("second write data accepted before the response");
      end
      wr_w_seen = 1;
      wr_data = axi_wdata;
      wr_strb = axi_wstrb;
      wr_core_hit = wr_core_hit || core_age > 0 || sweeping;
    end
    if ((aw_fire || w_fire) && wr_aw_seen && wr_w_seen && !wr_busy) begin
      start_write();
    end
    if (ar_fire) begin
      if (ctl_age > CTL_GRACE) begin
        fail("read address accepted in control reset");
      end
      rd_busy = 1;
      rd_addr = axi_araddr;
      rd_allowed.delete();
      rd_core_hit = (core_age > 0 || sweeping);
      rd_response_seen = 0;
      rd_response_early = 0;
      collect_read_values();
    end

    // valid and ready before the coming edge, a transfer there if it is a control edge
    ack_offer = (ack_valid === 1'b1) && (ack_ready === 1'b1);
    aw_offer = (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
    w_offer = (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
    b_offer = (axi_bvalid === 1'b1) && (axi_bready === 1'b1);
    ar_offer = (axi_arvalid === 1'b1) && (axi_arready === 1'b1);
    r_offer = (axi_rvalid === 1'b1) && (axi_rready === 1'b1);
    ack_waiting = (ack_valid === 1'b1);
    request_waiting = (axi_awvalid === 1'b1) || (axi_wvalid === 1'b1) || (axi_arvalid === 1'b1);
    master_waiting = (axi_bready === 1'b1) || (axi_rready === 1'b1);

    // remembered for the next sample
    axi_out = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    axi_payload = {axi_bresp, axi_rdata, axi_rresp};
    prev_axi_out = axi_out;
    prev_axi_payload = axi_payload;
    prev_upd_valid = upd_valid;
    prev_upd_data = upd_data;
    prev_upd_fire = upd_fire;
    prev_bvalid = axi_bvalid;
    prev_bresp = axi_bresp;
    prev_b_fire = b_fire;
    prev_rvalid = axi_rvalid;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;
    prev_r_fire = r_fire;
  endtask

  // No transfer completes at an edge at which the logic behind its port takes a reset: the
  // ACK port and the AXI address and write data channels stand in front of the core logic,
  // and every AXI channel in front of the control logic. upd_valid falls without a handshake
  // only when the core logic takes its reset, so it shows that edge too. In test mode the pins
  // reach the ports and the logic at the same edge, and nothing is offered during a reset.
  task automatic check_reset_handshakes();
    bit core_dropped;
    bit core_logic;
    bit axi_request;
    bit axi_any;
    if (test_mode !== 1'b0 || mode_quiet < 8) begin
      return;
    end
    if ($isunknown(axi_phase)) begin
      fail("axi_phase unknown");
    end else if (since_change == 0 && !edge_control) begin
      fail("axi_phase changed at a core edge that the divider's timing does not make a control edge");
    end else if (edge_control && !edge_joint && since_change != 0) begin
      fail("axi_phase did not change at a control edge of the divider's timing");
    end
    core_dropped = (prev_upd_valid === 1'b1) && !prev_upd_fire && (upd_valid === 1'b0);
    if (core_dropped && !edge_core_reset) begin
      fail("upd_valid fell without a handshake at an edge at which the core logic takes no reset");
    end
    core_reset_seen = core_reset_seen || core_dropped;
    core_logic = edge_core_reset || core_reset_seen;
    axi_request = edge_control && (aw_offer || w_offer || ar_offer);
    axi_any = edge_control && (aw_offer || w_offer || ar_offer || b_offer || r_offer);
    if ((core_logic && (ack_waiting || (edge_control && request_waiting)))
        || (edge_ctl_reset && (request_waiting || master_waiting))) begin
      reset_edge_offers++;
    end
    assert (!(core_logic && ack_offer)) else begin
      fail("ACK accepted at an edge at which the core logic takes its reset");
    end
    assert (!(core_logic && axi_request)) else begin
      fail($sformatf("AXI request taken at an edge at which the core logic takes its reset (aw %b w %b ar %b)",
                     aw_offer, w_offer, ar_offer));
    end
    assert (!(edge_ctl_reset && axi_any)) else begin
      fail($sformatf("AXI transfer at an edge at which the control logic takes its reset (aw %b w %b b %b ar %b r %b)",
                     aw_offer, w_offer, b_offer, ar_offer, r_offer));
    end
    if (rst_n === 1'b1 && core_pin_edges == '1) begin
      core_reset_seen = 0;
    end
  endtask

  task automatic check_ports(input bit last_edge_control);
    logic [4:0] axi_out;
    bit phase_checked;

    // known values
    if ($isunknown({ack_ready, upd_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_phase})) begin
      fail("a control output is unknown");
    end
    if (upd_valid === 1'b1 && $isunknown(upd_data)) begin
      fail("upd_data unknown while upd_valid");
    end
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
      fail("axi_bresp unknown while axi_bvalid");
    end
    if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) begin
      fail("axi_rdata or axi_rresp unknown while axi_rvalid");
    end

    // core reset and sweep
    if (core_age > CORE_GRACE) begin
      if (ack_ready !== 1'b0 || upd_valid !== 1'b0) begin
        fail($sformatf("core reset: ack_ready %b upd_valid %b, expected 0", ack_ready, upd_valid));
      end
    end
    if (core_age > CORE_AXI_GRACE) begin
      if (axi_awready !== 1'b0 || axi_arready !== 1'b0) begin
        fail($sformatf("core reset: axi_awready %b axi_arready %b, expected 0", axi_awready, axi_arready));
      end
    end
    if (sweeping) begin
      if (ack_ready === 1'b1) begin
        sweeping = 0;
        core_ready = 1;
      end else begin
        if (upd_valid !== 1'b0) begin
          fail("upd_valid during the sweep");
        end
        if (axi_awready !== 1'b0 || axi_arready !== 1'b0) begin
          fail($sformatf("sweep: axi_awready %b axi_arready %b, expected 0", axi_awready, axi_arready));
        end
        if (core_release_age > SWEEP_LIMIT + 1 && !sweep_late_reported) begin
          sweep_late_reported = 1;
          fail($sformatf("ack_ready still 0 %0d cycles after rst_n released", core_release_age));
        end
      end
    end else if (rst_n && core_age == 0 && !core_ready && ack_ready === 1'b1) begin
      core_ready = 1;
    end
    if (rst_n && ctl_rst_n) begin
      if (axi_awready === 1'b1 || wr_aw_seen || wr_busy) begin
        axi_ready_after_core = 1;
      end
      if (core_release_age == SWEEP_LIMIT + 2 && !axi_ready_after_core && ctl_release_age > CTL_READY_LIMIT + 2
          && core_resets > 0) begin
        fail($sformatf("axi_awready still 0 %0d cycles after rst_n released", SWEEP_LIMIT));
      end
    end

    // control reset
    if (ctl_age > CTL_GRACE) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("control reset: awready %b wready %b arready %b bvalid %b rvalid %b, expected 0",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
    if (ctl_rst_n) begin
      if (axi_awready === 1'b1 || wr_aw_seen) begin
        aw_ready_after_ctl = 1;
      end
      if (axi_arready === 1'b1 || rd_busy) begin
        ar_ready_after_ctl = 1;
      end
      if (ctl_release_age == CTL_READY_LIMIT + 2 && ctl_resets > 0 && !orphan_possible && core_ready && rst_n
          && (!aw_ready_after_ctl || !ar_ready_after_ctl)) begin
        fail($sformatf("axi_awready or axi_arready still 0 %0d cycles after ctl_rst_n released", CTL_READY_LIMIT));
      end
      if (orphan_possible && axi_awready === 1'b1) begin
        orphan_possible = 0;
      end
    end

    // response registers read 0 after a control reset until the first response
    if (ctl_age > CTL_GRACE) begin
      bresp_clear = 1;
      rresp_clear = 1;
    end
    if (axi_bvalid === 1'b1) begin
      bresp_clear = 0;
    end
    if (axi_rvalid === 1'b1) begin
      rresp_clear = 0;
    end
    if (bresp_clear && axi_bresp !== 2'b00) begin
      fail($sformatf("axi_bresp %b after a control reset, before the first write response", axi_bresp));
    end
    if (rresp_clear && {axi_rresp, axi_rdata} !== '0) begin
      fail($sformatf("axi_rresp %b axi_rdata 0x%08h after a control reset, before the first read response", axi_rresp,
                     axi_rdata));
    end

    // both resets clear the control-clock phase
    if (both_age > BOTH_GRACE && axi_phase !== 1'b0) begin
      fail("axi_phase not cleared while both resets are asserted");
    end

    // in test mode axi_phase toggles at every core edge from the first edge after the joint reset
    if (test_mode === 1'b1 && mode_quiet > 2 && both_quiet >= 2 && since_change != 0) begin
      fail("axi_phase did not toggle at a core edge in test mode");
    end

    // control-clock phase keeps its rhythm and, through a single reset, its parity
    phase_checked = (both_quiet > 40) && (mode_quiet > 40) && test_mode === 1'b0;
    if (phase_checked) begin
      if (since_change > 1) begin
        fail("axi_phase did not toggle on every second core edge");
      end
      if (last_edge_control) begin
        if (!parity_known) begin
          parity_known = 1;
          parity_value = edge_count[0];
        end else if (edge_count[0] != parity_value) begin
          fail("the control-clock phase moved without both resets");
          parity_value = edge_count[0];
        end
      end
    end

    // AXI outputs move only at control edges
    axi_out = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    if (phase_checked && !last_edge_control
        && (axi_out != prev_axi_out || {axi_bresp, axi_rdata, axi_rresp} != prev_axi_payload)) begin
      fail("an AXI output changed at a core edge that is not a control edge");
    end

    // handshake rules
    if (wr_aw_seen && axi_awready === 1'b1) begin
      fail("axi_awready 1 between write address and response");
    end
    if (wr_w_seen && axi_wready === 1'b1) begin
      fail("axi_wready 1 between write data and response");
    end
    if (rd_busy && axi_arready === 1'b1) begin
      fail("axi_arready 1 between read address and data");
    end
    if (ctl_age == 0 && both_quiet > 2) begin
      if (prev_bvalid === 1'b1 && !prev_b_fire && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)) begin
        fail("axi_bvalid or axi_bresp changed before the response was taken");
      end
      if (prev_rvalid === 1'b1 && !prev_r_fire
          && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp)) begin
        fail("axi_rvalid, axi_rdata or axi_rresp changed before the data was taken");
      end
      if (axi_bvalid === 1'b1 && !wr_busy) begin
        fail("axi_bvalid without a write in progress");
      end
      if (axi_rvalid === 1'b1 && !rd_busy) begin
        fail("axi_rvalid without a read in progress");
      end
    end
    if (core_age == 0 && prev_upd_valid === 1'b1 && !prev_upd_fire
        && (upd_valid !== 1'b1 || upd_data !== prev_upd_data)) begin
      fail("upd_valid or upd_data changed before the update was taken");
    end
  endtask

endmodule
