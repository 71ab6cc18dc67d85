// One update lane: issue, in-flight tags, the four SRAMs of its two banks, the arithmetic and
// commit. An issued event reads its state and filter words in s1, takes them or the commit
// register's words in s2, enters the arithmetic from the state register in s3 and commits in
// s24. What the arithmetic does not carry (the filter word of a CUBIC event or a READ access,
// the event's connection and flags) waits in the slot buffer from s3 to s23; for a CUBIC
// event the filter word's elapsed time is replaced by the new one from s3. The state word
// of a READ access waits in a register of its own, as the control port runs one access at a
// time.
module cce_lane #(parameter logic LANE = 1'b0) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 head_valid,
  input  cce_pkg::lane_event_t head_event,
  output logic                 head_pop,
  input  logic                 active_bank,
  input  cce_pkg::consts_t     consts_bank0,
  input  cce_pkg::consts_t     consts_bank1,
  output logic [1:0]           bank_in_flight,
  input  logic                 credit_available,
  output logic                 credit_take,
  output logic                 update_valid,
  output cce_pkg::update_t     update,
  input  logic                 cbrt_free,
  output logic                 cbrt_reserve,
  output logic                 cbrt_start,
  output logic [18:0]          cbrt_scale,
  output logic [31:0]          cbrt_dw,
  input  logic [21:0]          cbrt_root,
  input  logic [127:0]         access_write_state,
  input  logic [127:0]         access_write_filter,
  output logic                 access_done,
  output logic [127:0]         access_read_state,
  output logic [127:0]         access_read_filter,
  output logic                 sweep_done
);

  import cce_pkg::*;

  // issue
  logic        hold;
  logic        forward;
  logic        issue_cycle;
  logic        issue_valid;
  lane_event_t issue_event;
  logic        issue_bank;
  logic [7:0]  issue_forward;
  logic        commit_valid;
  logic        commit_bank;

  cce_issue #(.LANE(LANE)) u_issue (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_event(head_event),
    .head_pop(head_pop),
    .hold(hold),
    .forward(forward),
    .sweep_done(sweep_done),
    .credit_available(credit_available),
    .credit_take(credit_take),
    .cbrt_free(cbrt_free),
    .cbrt_reserve(cbrt_reserve),
    .active_bank(active_bank),
    .commit_valid(commit_valid),
    .commit_bank(commit_bank),
    .bank_in_flight(bank_in_flight),
    .issue_cycle(issue_cycle),
    .issue_valid(issue_valid),
    .issue_event(issue_event),
    .issue_bank(issue_bank),
    .issue_forward(issue_forward)
  );

  cce_inflight u_inflight (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .issue_cycle(issue_cycle),
    .issue(head_pop),
    .head_conn(head_event.ack.conn[9:1]),
    .hold(hold),
    .forward(forward)
  );

  // SRAM ports, shared by the state and filter macro of a bank
  logic               write_valid;
  logic [1:0]         write_banks;
  logic [7:0]         write_address;
  logic [127:0]       write_state;
  logic [127:0]       write_filter;
  logic [1:0]         read_request;
  logic [1:0]         write_request;
  logic [1:0]         ram_enable;
  logic [1:0][7:0]    ram_address;
  logic [1:0][127:0]  state_read;
  logic [1:0][127:0]  filter_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_request[bank] = issue_valid & (issue_event.ack.conn[1] == 1'(bank));
    assign write_request[bank] = write_valid & write_banks[bank];
    assign ram_enable[bank] = read_request[bank] | write_request[bank];
    assign ram_address[bank] = write_request[bank] ? write_address : issue_event.ack.conn[9:2];

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(read_request[bank] && write_request[bank])) else $error("lane %0d bank %0d SRAMs see a read and a write on one edge", LANE, bank);
      end
    end
  end

  cce_sram u_state_ram0 (
    .clk(clk),
    .ce(ram_enable[0]),
    .we(write_request[0]),
    .addr(ram_address[0]),
    .wdata(write_state),
    .rdata(state_read[0])
  );

  cce_sram u_state_ram1 (
    .clk(clk),
    .ce(ram_enable[1]),
    .we(write_request[1]),
    .addr(ram_address[1]),
    .wdata(write_state),
    .rdata(state_read[1])
  );

  cce_sram u_filter_ram0 (
    .clk(clk),
    .ce(ram_enable[0]),
    .we(write_request[0]),
    .addr(ram_address[0]),
    .wdata(write_filter),
    .rdata(filter_read[0])
  );

  cce_sram u_filter_ram1 (
    .clk(clk),
    .ce(ram_enable[1]),
    .we(write_request[1]),
    .addr(ram_address[1]),
    .wdata(write_filter),
    .rdata(filter_read[1])
  );

  // Forward multiplexer (s2). The issue register still holds the event in s2, because the
  // lane issues at most every second cycle.
  logic [255:0] read_words;
  logic [255:0] commit_words;
  logic [255:0] forward_words;

  assign read_words = issue_event.ack.conn[1] ? {filter_read[1], state_read[1]} : {filter_read[0], state_read[0]};
  assign commit_words = {write_filter, write_state};

  for (genvar part = 0; part < 8; part++) begin : g_forward
    assign forward_words[32*part +: 32] = issue_forward[part] ? commit_words[32*part +: 32] : read_words[32*part +: 32];
  end

  // valid pipeline, s2 to s23
  localparam int SLOT_ENTRIES = (STAGE_RESULT - STAGE_STATE) / 2 + 1;

  logic [STAGE_RESULT:2]   stage_valid;
  logic [SLOT_ENTRIES-1:0] slot_write_select;
  logic [SLOT_ENTRIES-1:0] slot_read_select;
  logic                    valid_enable;
  logic                    valid_clk;

  // The slot pointers move only with stage_valid, so they share its gate, which closes
  // once the pipeline is empty.
  assign valid_enable = core_rst | issue_valid | (|stage_valid);

  cce_icg #(.DRIVE(2)) u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_RESULT-1:2], issue_valid};
    end
  end

  // state register (s3)
  logic         state_clk;
  logic [127:0] state_s3;
  logic [127:0] filter_s3;
  lane_event_t  event_s3;
  logic         bank_s3;
  consts_t      consts_s3;

  cce_icg #(.DRIVE(4)) u_state_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_s3 <= forward_words[127:0];
    filter_s3 <= forward_words[255:128];
    event_s3 <= issue_event;
    bank_s3 <= issue_bank;
    consts_s3 <= issue_bank ? consts_bank1 : consts_bank0;
  end

  logic ack_s3;
  logic cubic_valid;
  logic bbr_valid;

  assign ack_s3 = stage_valid[STAGE_STATE] & ~event_s3.access;
  assign cubic_valid = ack_s3 & ~state_s3[127];
  assign bbr_valid = ack_s3 & state_s3[127];

  // slot buffer, written in s3 and read in s22 and s23

  typedef struct packed {
    logic [127:0] filter;
    logic [9:1]   conn;
    logic         loss;
    logic         ecn;
    logic         algorithm;
    logic         access;
    logic [1:0]   command;
    logic         init_algorithm;
    logic         bank;
  } slot_t;

  slot_t [SLOT_ENTRIES-1:0] slot_entry;
  slot_t                    slot_in;
  slot_t                    slot_out;
  logic [31:0]              cubic_elapsed;

  assign slot_in.filter = cubic_valid ? {filter_s3[127:32], cubic_elapsed} : filter_s3;
  assign slot_in.conn = event_s3.ack.conn[9:1];
  assign slot_in.loss = event_s3.ack.loss;
  assign slot_in.ecn = event_s3.ack.ecn;
  assign slot_in.algorithm = state_s3[127];
  assign slot_in.access = event_s3.access;
  assign slot_in.command = event_s3.command;
  assign slot_in.init_algorithm = event_s3.init_algorithm;
  assign slot_in.bank = bank_s3;

  for (genvar index = 0; index < SLOT_ENTRIES; index++) begin : g_slot
    logic  slot_enable;
    logic  slot_clk;
    slot_t value;

    assign slot_enable = stage_valid[STAGE_STATE] & slot_write_select[index];

    cce_icg #(.DRIVE(4)) u_slot_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= slot_in;
    end

    assign slot_entry[index] = value;
  end

  // One-hot pointers, so that the read is an AND-OR tree
  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      slot_write_select <= SLOT_ENTRIES'(1);
      slot_read_select <= SLOT_ENTRIES'(1);
    end else begin
      if (stage_valid[STAGE_STATE]) begin
        slot_write_select <= {slot_write_select[SLOT_ENTRIES-2:0], slot_write_select[SLOT_ENTRIES-1]};
      end
      if (stage_valid[STAGE_RESULT]) begin
        slot_read_select <= {slot_read_select[SLOT_ENTRIES-2:0], slot_read_select[SLOT_ENTRIES-1]};
      end
    end
  end

  always_comb begin
    slot_out = '0;
    for (int index = 0; index < SLOT_ENTRIES; index++) begin
      slot_out = slot_out | (slot_entry[index] & {$bits(slot_t){slot_read_select[index]}});
    end
  end

  // state word read by an access
  logic         read_access_s3;
  logic         access_state_clk;
  logic [127:0] access_state;

  assign read_access_s3 = stage_valid[STAGE_STATE] & event_s3.access & (event_s3.command == ACCESS_READ);

  cce_icg #(.DRIVE(4)) u_access_gate (
    .clk(clk),
    .enable(read_access_s3),
    .test_enable(scan_en),
    .gated_clk(access_state_clk)
  );

  always_ff @(posedge access_state_clk) begin
    access_state <= state_s3;
  end

  // arithmetic
  logic [127:0] cubic_state;
  logic [21:0]  cubic_root;
  logic [127:0] bbr_state;
  logic [127:0] bbr_filter;
  logic         cubic_div_valid;
  logic [63:0]  cubic_div_dividend;
  logic [31:0]  cubic_div_divisor;
  logic         bbr_div_valid;
  logic [63:0]  bbr_div_dividend;
  logic [31:0]  bbr_div_divisor;
  logic         div_valid;
  logic [63:0]  div_dividend;
  logic [31:0]  div_divisor;
  logic [31:0]  div_quotient;

  cce_cubic u_cubic (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid(cubic_valid),
    .in_ack(event_s3.ack),
    .in_state(state_s3),
    .in_filter(filter_s3[53:0]),
    .in_consts(consts_s3),
    .out_state(cubic_state),
    .out_elapsed(cubic_elapsed),
    .out_root(cubic_root),
    .div_valid(cubic_div_valid),
    .div_dividend(cubic_div_dividend),
    .div_divisor(cubic_div_divisor),
    .div_quotient(div_quotient),
    .cbrt_start(cbrt_start),
    .cbrt_scale(cbrt_scale),
    .cbrt_dw(cbrt_dw),
    .cbrt_root(cbrt_root)
  );

  cce_bbr u_bbr (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid(bbr_valid),
    .in_ack(event_s3.ack),
    .in_state(state_s3),
    .in_filter(filter_s3),
    .in_consts(consts_s3),
    .out_state(bbr_state),
    .out_filter(bbr_filter),
    .div_valid(bbr_div_valid),
    .div_dividend(bbr_div_dividend),
    .div_divisor(bbr_div_divisor),
    .div_quotient(div_quotient)
  );

  assign div_valid = cubic_div_valid | bbr_div_valid;
  assign div_dividend = cubic_div_valid ? cubic_div_dividend : bbr_div_dividend;
  assign div_divisor = cubic_div_valid ? cubic_div_divisor : bbr_div_divisor;

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(cubic_div_valid && bbr_div_valid)) else $error("lane %0d divider gets two entries in one cycle", LANE);
    end
  end

  cce_div u_div (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid(div_valid),
    .in_dividend(div_dividend),
    .in_divisor(div_divisor),
    .out_quotient(div_quotient)
  );

  // commit
  cce_commit #(.LANE(LANE)) u_commit (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .load_cycle(~issue_cycle),
    .slot_valid(stage_valid[STAGE_RESULT-1]),
    .result_valid(stage_valid[STAGE_RESULT]),
    .result_conn(slot_out.conn),
    .result_loss(slot_out.loss),
    .result_ecn(slot_out.ecn),
    .result_algorithm(slot_out.algorithm),
    .result_access(slot_out.access),
    .result_command(slot_out.command),
    .result_init_algorithm(slot_out.init_algorithm),
    .result_bank(slot_out.bank),
    .carried_filter(slot_out.filter),
    .carried_state(access_state),
    .cubic_state(cubic_state),
    .cubic_root(cubic_root),
    .bbr_state(bbr_state),
    .bbr_filter(bbr_filter),
    .access_write_state(access_write_state),
    .access_write_filter(access_write_filter),
    .init_cwnd_bank0(consts_bank0.init_cwnd),
    .init_cwnd_bank1(consts_bank1.init_cwnd),
    .commit_valid(commit_valid),
    .commit_bank(commit_bank),
    .write_valid(write_valid),
    .write_banks(write_banks),
    .write_address(write_address),
    .write_state(write_state),
    .write_filter(write_filter),
    .update_valid(update_valid),
    .update(update),
    .access_done(access_done),
    .access_read_state(access_read_state),
    .access_read_filter(access_read_filter),
    .sweep_done(sweep_done)
  );

endmodule
