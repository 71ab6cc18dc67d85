// One update lane: issue, in-flight tags, the four SRAMs of its two banks, the arithmetic and
// commit. An issued event reads its state and filter words in s1, takes them or the commit
// register's words in s2, enters the arithmetic from the state register in s3 and commits in
// s24. What an event carries to its commit waits in one place, the lane's slot buffer, from
// s3 to s23: its connection and flags, and a payload whose meaning the algorithm bit selects
// (the CUBIC fields of the new words, the BBR samples and times, or the filter word of a READ
// access). The state word of a READ access waits in a register of its own, as the control
// port runs one access at a time.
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
  localparam int SLOT_ENTRIES = (STAGE_RESULT - STAGE_STATE) / 2;
  localparam int FLOOR_STAGE = 6;
  localparam int TARGET_STAGE = 8;
  localparam int SAMPLE_STAGE = 14;

  logic [STAGE_RESULT:2]   stage_valid;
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

  // state register (s3). The constants are read from the event's bank where a stage needs
  // them: the control port writes a bank only while no event under it is in flight.
  logic         state_clk;
  logic [127:0] state_s3;
  logic [127:0] filter_s3;
  lane_event_t  event_s3;
  logic         bank_s3;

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
  end

  logic ack_s3;
  logic cubic_valid;
  logic bbr_valid;

  assign ack_s3 = stage_valid[STAGE_STATE] & ~event_s3.access;
  assign cubic_valid = ack_s3 & ~state_s3[127];
  assign bbr_valid = ack_s3 & state_s3[127];

  // Slot buffer: one entry per event from the end of s3 to the end of s23. An entry is
  // written whole in s3; a CUBIC congestion event writes its ssthresh again in s6 and a BBR
  // event its samples in s14. The lane issues every second cycle at most, so s6 and s14
  // fall on the other parity from s3, and each of these writes has the bus to itself.
  // Each stage that reads or writes an entry has a one-hot pointer that moves with the
  // valid bit of its stage: events pass every stage in issue order.
  typedef struct packed {
    logic [9:1]                   conn;
    logic                         loss;
    logic                         ecn;
    logic                         algorithm;
    logic                         access;
    logic [1:0]                   command;
    logic                         init_algorithm;
    logic                         bank;
    logic [SLOT_PAYLOAD_BITS-1:0] payload;
  } slot_t;

  slot_t [SLOT_ENTRIES-1:0]     slot_entry;
  slot_t                        slot_in;
  slot_t                        slot_out;
  cubic_slot_t                  cubic_slot_in;
  logic [62:0]                  bbr_time_in;
  bbr_slot_t                    bbr_slot_in;
  logic [SLOT_PAYLOAD_BITS-1:0] payload_bus;
  logic                         slot_write;
  logic                         floor_write;
  logic [31:0]                  floor_cwnd;
  logic                         samples_write;
  logic [119:0]                 new_samples;
  logic [SLOT_ENTRIES-1:0]      write_select;
  logic [SLOT_ENTRIES-1:0]      floor_select;
  logic [SLOT_ENTRIES-1:0]      target_select;
  logic [SLOT_ENTRIES-1:0]      sample_select;
  logic [SLOT_ENTRIES-1:0]      read_select;

  assign slot_write = stage_valid[STAGE_STATE];

  assign bbr_slot_in = {bbr_time_in, filter_s3[119:0]};

  assign slot_in.conn = event_s3.ack.conn[9:1];
  assign slot_in.loss = event_s3.ack.loss;
  assign slot_in.ecn = event_s3.ack.ecn;
  assign slot_in.algorithm = state_s3[127];
  assign slot_in.access = event_s3.access;
  assign slot_in.command = event_s3.command;
  assign slot_in.init_algorithm = event_s3.init_algorithm;
  assign slot_in.bank = bank_s3;

  always_comb begin
    if (event_s3.access) begin
      slot_in.payload = SLOT_PAYLOAD_BITS'(filter_s3);
    end else if (state_s3[127]) begin
      slot_in.payload = bbr_slot_in;
    end else begin
      slot_in.payload = cubic_slot_in;
    end
  end

  // the later writes take the bus in the cycles that have no s3 write
  always_comb begin
    payload_bus = slot_in.payload;
    if (floor_write) begin
      payload_bus[151:120] = floor_cwnd;
    end
    if (samples_write) begin
      payload_bus[119:0] = new_samples;
    end
  end

  for (genvar index = 0; index < SLOT_ENTRIES; index++) begin : g_slot
    logic                       entry_write;
    logic                       entry_clk;
    logic                       ssthresh_clk;
    logic                       samples_clk;
    logic [$bits(slot_t)-1:0]   bus_entry;
    logic [$bits(slot_t)-1:152] upper_register;
    logic [151:120]             ssthresh_register;
    logic [119:0]               samples_register;

    assign bus_entry = {slot_in[$bits(slot_t)-1:SLOT_PAYLOAD_BITS], payload_bus};
    assign entry_write = slot_write & write_select[index];

    cce_icg #(.DRIVE(4)) u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    cce_icg #(.DRIVE(2)) u_ssthresh_gate (
      .clk(clk),
      .enable(entry_write | (floor_write & floor_select[index])),
      .test_enable(scan_en),
      .gated_clk(ssthresh_clk)
    );

    cce_icg #(.DRIVE(4)) u_samples_gate (
      .clk(clk),
      .enable(entry_write | (samples_write & sample_select[index])),
      .test_enable(scan_en),
      .gated_clk(samples_clk)
    );

    always_ff @(posedge entry_clk) begin
      upper_register <= bus_entry[$bits(slot_t)-1:152];
    end

    always_ff @(posedge ssthresh_clk) begin
      ssthresh_register <= bus_entry[151:120];
    end

    always_ff @(posedge samples_clk) begin
      samples_register <= bus_entry[119:0];
    end

    assign slot_entry[index] = {upper_register, ssthresh_register, samples_register};
  end

  // one-hot pointers, so that each read is an AND-OR tree
  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      write_select <= SLOT_ENTRIES'(1);
      floor_select <= SLOT_ENTRIES'(1);
      target_select <= SLOT_ENTRIES'(1);
      sample_select <= SLOT_ENTRIES'(1);
      read_select <= SLOT_ENTRIES'(1);
    end else begin
      if (stage_valid[STAGE_STATE]) begin
        write_select <= {write_select[SLOT_ENTRIES-2:0], write_select[SLOT_ENTRIES-1]};
      end
      if (stage_valid[FLOOR_STAGE]) begin
        floor_select <= {floor_select[SLOT_ENTRIES-2:0], floor_select[SLOT_ENTRIES-1]};
      end
      if (stage_valid[TARGET_STAGE]) begin
        target_select <= {target_select[SLOT_ENTRIES-2:0], target_select[SLOT_ENTRIES-1]};
      end
      if (stage_valid[SAMPLE_STAGE]) begin
        sample_select <= {sample_select[SLOT_ENTRIES-2:0], sample_select[SLOT_ENTRIES-1]};
      end
      if (stage_valid[STAGE_RESULT]) begin
        read_select <= {read_select[SLOT_ENTRIES-2:0], read_select[SLOT_ENTRIES-1]};
      end
    end
  end

  // reads: CUBIC w_max and cwnd in s8, BBR samples, minimum RTT and gain index in s14, and
  // the whole entry in s22 and s23
  cubic_slot_t target_read;
  bbr_slot_t   sample_read;
  logic [63:0] target_fields;
  logic [142:0] sample_fields;

  always_comb begin
    target_fields = '0;
    sample_fields = '0;
    slot_out = '0;
    for (int index = 0; index < SLOT_ENTRIES; index++) begin
      target_fields = target_fields | (slot_entry[index].payload[117:54] & {64{target_select[index]}});
      sample_fields = sample_fields | ({slot_entry[index].payload[182:180], slot_entry[index].payload[139:0]} & {143{sample_select[index]}});
      slot_out = slot_out | (slot_entry[index] & {$bits(slot_t){read_select[index]}});
    end
  end

  always_comb begin
    target_read = '0;
    target_read.cwnd = target_fields[63:32];
    target_read.w_max = target_fields[31:0];
    sample_read = '0;
    sample_read.cycle_index = sample_fields[142:140];
    sample_read.min_rtt = sample_fields[139:120];
    sample_read.samples = sample_fields[119:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(slot_write && (floor_write || samples_write))) else $error("lane %0d slot buffer gets two writes in one cycle", LANE);
      assert (!(floor_write && !stage_valid[FLOOR_STAGE])) else $error("lane %0d ssthresh write outside s6", LANE);
      assert (!(samples_write && !stage_valid[SAMPLE_STAGE])) else $error("lane %0d samples write outside s14", LANE);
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
  cubic_slot_t  result_cubic;
  logic         cubic_result;
  logic [31:0]  cubic_cwnd;
  logic [21:0]  cubic_root;
  logic [23:0]  bbr_pacing;
  logic [31:0]  bbr_cwnd;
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

  assign result_cubic = slot_out.payload;
  assign cubic_result = stage_valid[STAGE_RESULT-1] & ~slot_out.access & ~slot_out.algorithm;

  cce_cubic u_cubic (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid(cubic_valid),
    .in_ack(event_s3.ack),
    .in_state(state_s3),
    .in_filter(filter_s3[53:0]),
    .in_bank(bank_s3),
    .consts_bank0(consts_bank0),
    .consts_bank1(consts_bank1),
    .slot_data(cubic_slot_in),
    .floor_write(floor_write),
    .floor_cwnd(floor_cwnd),
    .target_read(target_read),
    .result_valid(cubic_result),
    .result_read(result_cubic),
    .out_cwnd(cubic_cwnd),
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
    .in_filter(filter_s3[119:0]),
    .in_bank(bank_s3),
    .consts_bank0(consts_bank0),
    .consts_bank1(consts_bank1),
    .slot_time(bbr_time_in),
    .sample_read(sample_read),
    .samples_write(samples_write),
    .new_samples(new_samples),
    .out_pacing(bbr_pacing),
    .out_cwnd(bbr_cwnd),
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
    .payload(slot_out.payload),
    .carried_state(access_state),
    .cubic_cwnd(cubic_cwnd),
    .cubic_root(cubic_root),
    .bbr_pacing(bbr_pacing),
    .bbr_cwnd(bbr_cwnd),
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
