// Result select and commit register of one lane. The event's kind is decoded from its slot in
// s22 and registered, so that in s23 the new state and filter words are chosen by registered
// selects. The words are built here from the slot payload and the few fields that the
// arithmetic registers late: a CUBIC event's window, and k, which is the new root after a
// congestion event and the carried k otherwise; a BBR event's pacing rate and window. In s24
// the commit register drives the SRAM write of both words of the event's bank, the update
// record of an ACK event and the answer of an access. After core reset the same registers run
// the sweep, which writes the default CUBIC word and a zero filter word to every address of
// both banks in the lane's write cycles.
module cce_commit #(parameter logic LANE = 1'b0) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             load_cycle,
  input  logic             slot_valid,
  input  logic             result_valid,
  input  logic [9:1]       result_conn,
  input  logic             result_loss,
  input  logic             result_ecn,
  input  logic             result_algorithm,
  input  logic             result_access,
  input  logic [1:0]       result_command,
  input  logic             result_init_algorithm,
  input  logic             result_bank,
  input  logic [cce_pkg::SLOT_PAYLOAD_BITS-1:0] payload,
  input  logic [127:0]     carried_state,
  input  logic [31:0]      cubic_cwnd,
  input  logic [21:0]      cubic_root,
  input  logic [23:0]      bbr_pacing,
  input  logic [31:0]      bbr_cwnd,
  input  logic [127:0]     access_write_state,
  input  logic [127:0]     access_write_filter,
  input  logic [31:0]      init_cwnd_bank0,
  input  logic [31:0]      init_cwnd_bank1,
  output logic             commit_valid,
  output logic             commit_bank,
  output logic             write_valid,
  output logic [1:0]       write_banks,
  output logic [7:0]       write_address,
  output logic [127:0]     write_state,
  output logic [127:0]     write_filter,
  output logic             update_valid,
  output cce_pkg::update_t update,
  output logic             access_done,
  output logic [127:0]     access_read_state,
  output logic [127:0]     access_read_filter,
  output logic             sweep_done
);

  import cce_pkg::*;

  localparam logic [31:0] SWEEP_CWND = 32'd14600;
  localparam logic [19:0] DEFAULT_MIN_RTT = 20'hF_FFFF;
  localparam logic [31:0] DEFAULT_SSTHRESH = 32'hFFFF_FFFF;

  // sweep
  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       sweep_load;
  logic       commit_load;
  logic       control_enable;
  logic       control_clk;

  assign sweep_load = sweep_active & load_cycle;
  assign commit_load = result_valid | sweep_load;

  // sweep and commit control, clocked only while a commit loads or drains
  assign control_enable = core_rst | commit_load | commit_valid | write_valid;

  cce_icg #(.DRIVE(1)) u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_load) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweep_active;

  // result select register (s23)
  logic       select_enable;
  logic       select_clk;
  logic       select_default;
  logic       select_write;
  logic       select_read;
  logic       select_bbr;
  logic       select_cubic;
  logic       select_cubic_root;
  logic       default_algorithm;
  logic [9:1] select_conn;
  logic       select_loss;
  logic       select_ecn;
  logic       select_algorithm;
  logic       select_access;
  logic       select_bank;
  logic       select_sweep;

  assign select_enable = slot_valid | sweep_active;

  cce_icg #(.DRIVE(2)) u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_default <= sweep_active | (result_access & (result_command == ACCESS_INIT));
    select_write <= ~sweep_active & result_access & (result_command == ACCESS_WRITE);
    select_read <= ~sweep_active & result_access & (result_command == ACCESS_READ);
    select_bbr <= ~sweep_active & ~result_access & result_algorithm;
    select_cubic <= ~sweep_active & ~result_access & ~result_algorithm;
    select_cubic_root <= ~sweep_active & ~result_access & ~result_algorithm & (result_loss | result_ecn);
    default_algorithm <= ~sweep_active & result_init_algorithm;
    select_conn <= result_conn;
    select_loss <= result_loss;
    select_ecn <= result_ecn;
    select_algorithm <= result_algorithm;
    select_access <= result_access;
    select_bank <= result_bank;
    select_sweep <= sweep_active;
  end

  // default words
  logic [31:0]  default_cwnd;
  logic [127:0] default_state;

  always_comb begin
    if (select_sweep) begin
      default_cwnd = SWEEP_CWND;
    end else if (select_bank) begin
      default_cwnd = init_cwnd_bank1;
    end else begin
      default_cwnd = init_cwnd_bank0;
    end
  end

  always_comb begin
    default_state = '0;
    default_state[31:0] = default_cwnd;
    if (default_algorithm) begin
      default_state[75:56] = DEFAULT_MIN_RTT;
      default_state[127] = 1'b1;
    end else begin
      default_state[63:32] = DEFAULT_SSTHRESH;
    end
  end

  // words of an ACK event, from the slot payload; reserved bits are 0
  cubic_slot_t  cubic_fields;
  bbr_slot_t    bbr_fields;
  logic [21:0]  cubic_k;
  logic [127:0] cubic_state;
  logic [127:0] cubic_filter;
  logic [127:0] bbr_state;
  logic [127:0] bbr_filter;
  logic [127:0] carried_filter;

  assign cubic_fields = payload;
  assign bbr_fields = payload;
  assign cubic_k = select_cubic_root ? cubic_root : cubic_fields.k;
  assign cubic_state = {12'd0, cubic_fields.last, cubic_fields.w_max, cubic_fields.ssthresh, cubic_cwnd};
  assign cubic_filter = {74'd0, cubic_k, cubic_fields.elapsed};
  assign bbr_state = {1'b1, 8'd0, bbr_fields.cycle_index, bbr_fields.cycle_stamp, bbr_fields.min_rtt_stamp, bbr_fields.min_rtt, bbr_pacing, bbr_cwnd};
  assign bbr_filter = {8'd0, bbr_fields.samples};
  assign carried_filter = payload[127:0];

  // result select (s23)
  logic [127:0] next_state;
  logic [127:0] next_filter;

  always_comb begin
    next_state = ({128{select_default}} & default_state)
               | ({128{select_write}} & access_write_state)
               | ({128{select_read}} & carried_state)
               | ({128{select_bbr}} & bbr_state)
               | ({128{select_cubic}} & cubic_state);
    next_filter = ({128{select_write}} & access_write_filter)
                | ({128{select_read}} & carried_filter)
                | ({128{select_cubic}} & cubic_filter)
                | ({128{select_bbr}} & bbr_filter);
  end

  // commit register
  logic       commit_clk;
  logic       commit_access;
  logic [9:1] commit_conn;
  logic       commit_loss;
  logic       commit_ecn;
  logic       commit_algorithm;

  cce_icg #(.DRIVE(4)) u_commit_gate (
    .clk(clk),
    .enable(commit_load),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    write_state <= next_state;
    write_filter <= next_filter;
    write_address <= select_sweep ? sweep_address : select_conn[9:2];
    write_banks <= select_sweep ? 2'b11 : {select_conn[1], ~select_conn[1]};
    commit_access <= select_access;
    commit_conn <= select_conn;
    commit_loss <= select_loss;
    commit_ecn <= select_ecn;
    commit_algorithm <= select_algorithm;
    commit_bank <= select_bank;
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      commit_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      commit_valid <= result_valid;
      write_valid <= commit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(slot_valid && sweep_active)) else $error("lane %0d result during the sweep", LANE);
      assert (!(result_valid && !load_cycle)) else $error("lane %0d result outside its load cycle", LANE);
    end
  end

  // update record and access answer
  assign update_valid = commit_valid & ~commit_access;
  assign update.conn = {commit_conn, LANE};
  assign update.algorithm = commit_algorithm;
  assign update.loss = commit_loss;
  assign update.ecn = commit_ecn;
  assign update.cwnd = write_state[31:0];
  assign update.pacing = commit_algorithm ? write_state[55:32] : '0;

  assign access_done = commit_valid & commit_access;
  assign access_read_state = write_state;
  assign access_read_filter = write_filter;

endmodule
