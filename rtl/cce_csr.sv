// Core-domain registers of the control port: the two constants banks with the swap,
// the state access registers and commands, STATUS and ID. A request from the control
// domain is a held level; it is performed in the first core cycle in which it is seen,
// and done stays up until the request falls. A request that falls before it is done
// (a control reset) is finished and its response dropped.
module cce_csr (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic              write_request,
  input  logic [9:0]        write_address,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,
  output logic              write_busy,
  output logic              write_done,
  output logic [1:0]        write_response,
  input  logic              read_request,
  input  logic [9:0]        read_address,
  output logic              read_done,
  output logic [1:0]        read_response,
  output logic [31:0]       read_data,
  output logic              core_ready,

  input  logic [1:0]        sweep_done,
  output logic              access_valid,
  output logic [9:0]        access_conn,
  output logic [1:0]        access_command,
  output logic              access_algorithm,
  input  logic              access_accepted,
  output logic [127:0]      access_write_state,
  output logic [127:0]      access_write_filter,
  input  logic [1:0]        access_done,
  input  logic [1:0][127:0] access_read_state,
  input  logic [1:0][127:0] access_read_filter,
  input  logic [1:0][1:0]   bank_in_flight,
  output logic              active_bank,
  output cce_pkg::consts_t  consts_bank0,
  output cce_pkg::consts_t  consts_bank1
);

  import cce_pkg::*;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4343_4501;

  // register map, byte addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_ACCESS_CONN = 12'h010;
  localparam logic [11:0] ADDRESS_ACCESS_CMD = 12'h014;
  localparam logic [11:0] ADDRESS_ACCESS_STATE = 12'h020;
  localparam logic [11:0] ADDRESS_ACCESS_FILTER = 12'h030;
  localparam logic [11:0] ADDRESS_CUBIC_C = 12'h100;
  localparam logic [11:0] ADDRESS_CUBIC_BETA = 12'h104;
  localparam logic [11:0] ADDRESS_BBR_CWND_GAIN = 12'h108;
  localparam logic [11:0] ADDRESS_BBR_BW_WINDOW = 12'h10C;
  localparam logic [11:0] ADDRESS_BBR_RTT_WINDOW = 12'h110;
  localparam logic [11:0] ADDRESS_MIN_CWND = 12'h114;
  localparam logic [11:0] ADDRESS_INIT_CWND = 12'h118;
  localparam logic [11:0] ADDRESS_GAIN = 12'h140;

  // reset values of the constants
  localparam logic [9:0] RESET_CUBIC_C = 10'd410;
  localparam logic [9:0] RESET_CUBIC_BETA = 10'd717;
  localparam logic [9:0] RESET_BBR_CWND_GAIN = 10'd512;
  localparam logic [15:0] RESET_BBR_BW_WINDOW = 16'd64;
  localparam logic [19:0] RESET_BBR_RTT_WINDOW = 20'd1_000_000;
  localparam logic [31:0] RESET_MIN_CWND = 32'd5_840;
  localparam logic [31:0] RESET_INIT_CWND = 32'd14_600;
  localparam logic [7:0][9:0] RESET_GAIN = {10'd256, 10'd256, 10'd256, 10'd256, 10'd256, 10'd256, 10'd192, 10'd320};

  logic              swap_pending;
  logic              access_pending;
  logic              write_error;
  logic              read_error;
  logic [3:0][31:0]  state_word;
  logic [3:0][31:0]  filter_word;
  consts_t [1:0]     bank_consts;
  consts_t           inactive_consts;

  logic              write_start;
  logic [31:0]       strobe_mask;
  logic              hit_control;
  logic              hit_conn;
  logic              hit_command;
  logic              hit_state;
  logic              hit_filter;
  logic              hit_c;
  logic              hit_beta;
  logic              hit_cwnd_gain;
  logic              hit_bw_window;
  logic              hit_rtt_window;
  logic              hit_min_cwnd;
  logic              hit_init_cwnd;
  logic              hit_gain;
  logic              hit_constant;
  logic              hit_writable;
  logic [9:0]        merged_c;
  logic              command_refused;
  logic              c_refused;
  logic              write_refused;
  logic              swap_start;
  logic              access_start;
  logic              write_short;
  logic              old_bank_busy;
  logic              swap_finish;
  logic              access_lane;
  logic              access_finish;
  logic              read_capture;
  logic              read_start;
  logic [31:0]       read_value;
  logic              read_mapped;

  logic              conn_clk;
  logic              command_clk;
  logic              read_clk;

  assign inactive_consts = bank_consts[~active_bank];
  assign consts_bank0 = bank_consts[0];
  assign consts_bank1 = bank_consts[1];

  // write decode
  assign write_busy = write_done | swap_pending | access_valid | access_pending;
  assign write_start = write_request & ~write_busy & core_ready;
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign hit_control = write_address == ADDRESS_CONTROL[11:2];
  assign hit_conn = write_address == ADDRESS_ACCESS_CONN[11:2];
  assign hit_command = write_address == ADDRESS_ACCESS_CMD[11:2];
  assign hit_state = write_address[9:2] == ADDRESS_ACCESS_STATE[11:4];
  assign hit_filter = write_address[9:2] == ADDRESS_ACCESS_FILTER[11:4];
  assign hit_c = write_address == ADDRESS_CUBIC_C[11:2];
  assign hit_beta = write_address == ADDRESS_CUBIC_BETA[11:2];
  assign hit_cwnd_gain = write_address == ADDRESS_BBR_CWND_GAIN[11:2];
  assign hit_bw_window = write_address == ADDRESS_BBR_BW_WINDOW[11:2];
  assign hit_rtt_window = write_address == ADDRESS_BBR_RTT_WINDOW[11:2];
  assign hit_min_cwnd = write_address == ADDRESS_MIN_CWND[11:2];
  assign hit_init_cwnd = write_address == ADDRESS_INIT_CWND[11:2];
  assign hit_gain = write_address[9:3] == ADDRESS_GAIN[11:5];

  assign hit_constant = hit_c | hit_beta | hit_cwnd_gain | hit_bw_window | hit_rtt_window | hit_min_cwnd | hit_init_cwnd | hit_gain;
  assign hit_writable = hit_control | hit_conn | hit_command | hit_state | hit_filter | hit_c | hit_beta | hit_cwnd_gain | hit_bw_window | hit_rtt_window | hit_min_cwnd | hit_init_cwnd | hit_gain;

  // C is checked after the strobes, so the bank never holds a C of 0. The check
  // stops only the C register, which keeps it off the other write enables.
  assign merged_c = (write_data[9:0] & strobe_mask[9:0]) | (inactive_consts.c & ~strobe_mask[9:0]);
  assign c_refused = merged_c == '0;
  assign command_refused = write_data[1:0] == 2'd3;
  assign write_refused = ~hit_writable | (hit_command & command_refused) | (hit_c & c_refused);

  assign swap_start = write_start & hit_control & write_data[0];
  assign access_start = write_start & hit_command & ~command_refused;
  assign write_short = write_start & ~swap_start & ~access_start;

  // Handshake, swap and access state, clocked only while a request or an operation is
  // open, or while core_ready follows the sweeps.
  logic control_enable;
  logic control_clk;

  assign control_enable = core_rst | write_request | write_busy | read_request | read_done | (core_ready != (&sweep_done));

  cce_icg #(.DRIVE(1)) u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // core ready: out of reset and both sweeps finished
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &sweep_done;
    end
  end

  // bank swap
  assign old_bank_busy = bank_in_flight[0][~active_bank] | bank_in_flight[1][~active_bank];
  // An event issued in the cycle of the swap write still takes the old bank. It
  // shows in bank_in_flight from the flip edge on, which is the first cycle that
  // the swap looks at, so it is never missed.
  assign swap_finish = swap_pending & ~old_bank_busy;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      active_bank <= active_bank ^ swap_start;
      swap_pending <= (swap_pending & ~swap_finish) | swap_start;
    end
  end

  // state access
  assign access_lane = access_conn[0];
  assign access_finish = access_pending & access_done[access_lane];
  assign read_capture = access_finish & (access_command == ACCESS_READ);

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      access_valid <= (access_valid & ~access_accepted) | access_start;
      access_pending <= (access_pending & ~access_finish) | (access_valid & access_accepted);
    end
  end

  cce_icg #(.DRIVE(1)) u_command_gate (
    .clk(clk),
    .enable(access_start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    access_command <= write_data[1:0];
    access_algorithm <= write_data[8];
  end

  // write handshake: done stays up until the request falls
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_done <= write_request & (write_done | write_short | swap_finish | access_finish);
      write_error <= write_start ? write_refused : write_error;
    end
  end

  assign write_response = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // ACCESS_CONN
  cce_icg #(.DRIVE(1)) u_conn_gate (
    .clk(clk),
    .enable(core_rst | (write_start & hit_conn)),
    .test_enable(scan_en),
    .gated_clk(conn_clk)
  );

  always_ff @(posedge conn_clk) begin
    if (core_rst) begin
      access_conn <= '0;
    end else begin
      access_conn <= (write_data[9:0] & strobe_mask[9:0]) | (access_conn & ~strobe_mask[9:0]);
    end
  end

  // ACCESS_STATE0-3 and ACCESS_FILTER0-3, loaded by the port or by a READ access
  for (genvar word = 0; word < 4; word++) begin : g_access_word
    logic        state_clk;
    logic        filter_clk;
    logic        state_write;
    logic        filter_write;
    logic [31:0] state_value;
    logic [31:0] filter_value;

    assign state_write = write_start & hit_state & (write_address[1:0] == 2'(word));
    assign filter_write = write_start & hit_filter & (write_address[1:0] == 2'(word));

    cce_icg #(.DRIVE(2)) u_state_gate (
      .clk(clk),
      .enable(core_rst | state_write | read_capture),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    cce_icg #(.DRIVE(2)) u_filter_gate (
      .clk(clk),
      .enable(core_rst | filter_write | read_capture),
      .test_enable(scan_en),
      .gated_clk(filter_clk)
    );

    always_ff @(posedge state_clk) begin
      if (core_rst) begin
        state_value <= '0;
      end else if (read_capture) begin
        state_value <= access_read_state[access_lane][32*word +: 32];
      end else begin
        state_value <= (write_data & strobe_mask) | (state_value & ~strobe_mask);
      end
    end

    always_ff @(posedge filter_clk) begin
      if (core_rst) begin
        filter_value <= '0;
      end else if (read_capture) begin
        filter_value <= access_read_filter[access_lane][32*word +: 32];
      end else begin
        filter_value <= (write_data & strobe_mask) | (filter_value & ~strobe_mask);
      end
    end

    assign state_word[word] = state_value;
    assign filter_word[word] = filter_value;
  end

  assign access_write_state = state_word;
  assign access_write_filter = filter_word;

  // constants banks; the port writes only the inactive one
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic             selected;
    logic [9:0]       c;
    logic [9:0]       beta;
    logic [9:0]       cwnd_gain;
    logic [15:0]      bw_window;
    logic [19:0]      rtt_window;
    logic [31:0]      min_cwnd;
    logic [31:0]      init_cwnd;
    logic [7:0][9:0]  gain;
    logic             c_clk;
    logic             beta_clk;
    logic             cwnd_gain_clk;
    logic             bw_window_clk;
    logic             rtt_window_clk;
    logic             min_cwnd_clk;
    logic             init_cwnd_clk;

    assign selected = write_start & (active_bank != 1'(bank));

    // The lanes read a bank's constants from an event's issue to its commit, so a constant
    // is never written while an event under its bank is in flight.
    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(selected && hit_constant && (bank_in_flight[0][bank] || bank_in_flight[1][bank]))) else $error("constants bank %0d written with an event under it in flight", bank);
      end
    end

    cce_icg #(.DRIVE(1)) u_c_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_c & ~c_refused)),
      .test_enable(scan_en),
      .gated_clk(c_clk)
    );

    always_ff @(posedge c_clk) begin
      if (core_rst) begin
        c <= RESET_CUBIC_C;
      end else begin
        c <= merged_c;
      end
    end

    cce_icg #(.DRIVE(1)) u_beta_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_beta)),
      .test_enable(scan_en),
      .gated_clk(beta_clk)
    );

    always_ff @(posedge beta_clk) begin
      if (core_rst) begin
        beta <= RESET_CUBIC_BETA;
      end else begin
        beta <= (write_data[9:0] & strobe_mask[9:0]) | (beta & ~strobe_mask[9:0]);
      end
    end

    cce_icg #(.DRIVE(1)) u_cwnd_gain_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_cwnd_gain)),
      .test_enable(scan_en),
      .gated_clk(cwnd_gain_clk)
    );

    always_ff @(posedge cwnd_gain_clk) begin
      if (core_rst) begin
        cwnd_gain <= RESET_BBR_CWND_GAIN;
      end else begin
        cwnd_gain <= (write_data[9:0] & strobe_mask[9:0]) | (cwnd_gain & ~strobe_mask[9:0]);
      end
    end

    cce_icg #(.DRIVE(2)) u_bw_window_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_bw_window)),
      .test_enable(scan_en),
      .gated_clk(bw_window_clk)
    );

    always_ff @(posedge bw_window_clk) begin
      if (core_rst) begin
        bw_window <= RESET_BBR_BW_WINDOW;
      end else begin
        bw_window <= (write_data[15:0] & strobe_mask[15:0]) | (bw_window & ~strobe_mask[15:0]);
      end
    end

    cce_icg #(.DRIVE(2)) u_rtt_window_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_rtt_window)),
      .test_enable(scan_en),
      .gated_clk(rtt_window_clk)
    );

    always_ff @(posedge rtt_window_clk) begin
      if (core_rst) begin
        rtt_window <= RESET_BBR_RTT_WINDOW;
      end else begin
        rtt_window <= (write_data[19:0] & strobe_mask[19:0]) | (rtt_window & ~strobe_mask[19:0]);
      end
    end

    cce_icg #(.DRIVE(2)) u_min_cwnd_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_min_cwnd)),
      .test_enable(scan_en),
      .gated_clk(min_cwnd_clk)
    );

    always_ff @(posedge min_cwnd_clk) begin
      if (core_rst) begin
        min_cwnd <= RESET_MIN_CWND;
      end else begin
        min_cwnd <= (write_data & strobe_mask) | (min_cwnd & ~strobe_mask);
      end
    end

    cce_icg #(.DRIVE(2)) u_init_cwnd_gate (
      .clk(clk),
      .enable(core_rst | (selected & hit_init_cwnd)),
      .test_enable(scan_en),
      .gated_clk(init_cwnd_clk)
    );

    always_ff @(posedge init_cwnd_clk) begin
      if (core_rst) begin
        init_cwnd <= RESET_INIT_CWND;
      end else begin
        init_cwnd <= (write_data & strobe_mask) | (init_cwnd & ~strobe_mask);
      end
    end

    // pacing gain table
    for (genvar phase = 0; phase < 8; phase++) begin : g_gain
      logic       gain_clk;
      logic [9:0] value;

      cce_icg #(.DRIVE(1)) u_gain_gate (
        .clk(clk),
        .enable(core_rst | (selected & hit_gain & (write_address[2:0] == 3'(phase)))),
        .test_enable(scan_en),
        .gated_clk(gain_clk)
      );

      always_ff @(posedge gain_clk) begin
        if (core_rst) begin
          value <= RESET_GAIN[phase];
        end else begin
          value <= (write_data[9:0] & strobe_mask[9:0]) | (value & ~strobe_mask[9:0]);
        end
      end

      assign gain[phase] = value;
    end

    assign bank_consts[bank] = '{
      c: c,
      beta: beta,
      cwnd_gain: cwnd_gain,
      bw_window: bw_window,
      rtt_window: rtt_window,
      min_cwnd: min_cwnd,
      init_cwnd: init_cwnd,
      gain: gain
    };
  end

  // read decode; constants come from the inactive bank
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_address[9:2] == ADDRESS_ACCESS_STATE[11:4]) begin
      read_value = state_word[read_address[1:0]];
    end else if (read_address[9:2] == ADDRESS_ACCESS_FILTER[11:4]) begin
      read_value = filter_word[read_address[1:0]];
    end else if (read_address[9:3] == ADDRESS_GAIN[11:5]) begin
      read_value = {22'd0, inactive_consts.gain[read_address[2:0]]};
    end else begin
      case (read_address)
        ADDRESS_ID[11:2]: read_value = BLOCK_ID;
        ADDRESS_STATUS[11:2]: read_value = {28'd0, access_valid | access_pending, swap_pending, active_bank, core_ready};
        ADDRESS_CONTROL[11:2]: read_value = '0;
        ADDRESS_ACCESS_CONN[11:2]: read_value = {22'd0, access_conn};
        ADDRESS_ACCESS_CMD[11:2]: read_value = '0;
        ADDRESS_CUBIC_C[11:2]: read_value = {22'd0, inactive_consts.c};
        ADDRESS_CUBIC_BETA[11:2]: read_value = {22'd0, inactive_consts.beta};
        ADDRESS_BBR_CWND_GAIN[11:2]: read_value = {22'd0, inactive_consts.cwnd_gain};
        ADDRESS_BBR_BW_WINDOW[11:2]: read_value = {16'd0, inactive_consts.bw_window};
        ADDRESS_BBR_RTT_WINDOW[11:2]: read_value = {12'd0, inactive_consts.rtt_window};
        ADDRESS_MIN_CWND[11:2]: read_value = inactive_consts.min_cwnd;
        ADDRESS_INIT_CWND[11:2]: read_value = inactive_consts.init_cwnd;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  assign read_start = read_request & ~read_done & core_ready;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_request & (read_done | read_start);
    end
  end

  cce_icg #(.DRIVE(2)) u_read_gate (
    .clk(clk),
    .enable(read_start),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
    read_error <= ~read_mapped;
  end

  assign read_response = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // access and swap invariants
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!access_accepted || access_valid) else $error("access accepted with none offered");
      assert (!(|access_done) || access_pending) else $error("access done with none pending");
      assert (!(access_pending && access_done[~access_lane])) else $error("access done from the other lane");
      assert (!(swap_start && swap_pending)) else $error("swap started while one is pending");
    end
  end

endmodule
