module gharial_cce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [127:0] ack_data,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [95:0]  upd_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase
);

  import cce_pkg::*;

  logic                   core_rst;
  logic                   core_port_rst;
  logic                   ctl_rst;
  logic                   ctl_port_rst;
  logic                   joint_rst;
  logic                   ctl_clk;

  // control port to the core-domain registers
  logic                   write_request;
  logic [9:0]             write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   write_busy;
  logic                   write_done;
  logic [1:0]             write_response;
  logic                   read_request;
  logic [9:0]             read_address;
  logic                   read_done;
  logic [1:0]             read_response;
  logic [31:0]            read_data;
  logic                   core_ready;

  // state access and constants
  logic                   access_valid;
  logic [9:0]             access_conn;
  logic [1:0]             access_command;
  logic                   access_algorithm;
  logic                   access_accepted;
  logic [127:0]           access_write_state;
  logic [127:0]           access_write_filter;
  logic [1:0]             access_done;
  logic [1:0][127:0]      access_read_state;
  logic [1:0][127:0]      access_read_filter;
  logic [1:0][1:0]        bank_in_flight;
  logic [1:0]             sweep_done;
  logic                   active_bank;
  consts_t                consts_bank0;
  consts_t                consts_bank1;

  // lane queues
  logic [1:0]             head_valid;
  lane_event_t [1:0]      head_event;
  logic [1:0]             head_pop;

  // updates and credits
  logic [1:0]             credit_available;
  logic [1:0]             credit_take;
  logic [1:0]             update_valid;
  update_t [1:0]          update;
  logic [1:0]             fifo_pop;

  // shared cube root
  logic                   cbrt_free;
  logic [1:0]             cbrt_reserve;
  logic [1:0]             cbrt_start;
  logic [1:0][18:0]       cbrt_scale;
  logic [1:0][31:0]       cbrt_dw;
  logic [21:0]            cbrt_root;

  // The scan chains are stitched in the layout.
  assign scan_out = '0;

  // clocks and resets
  cce_rst_sync u_rst_sync (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .core_rst(core_rst),
    .core_port_rst(core_port_rst),
    .ctl_rst(ctl_rst),
    .ctl_port_rst(ctl_port_rst),
    .joint_rst(joint_rst)
  );

  cce_clk_div u_clk_div (
    .clk(clk),
    .joint_rst(joint_rst),
    .test_mode(test_mode),
    .ctl_clk(ctl_clk)
  );

  // control port
  cce_axi u_axi (
    .ctl_clk(ctl_clk),
    .ctl_rst(ctl_rst),
    .ctl_port_rst(ctl_port_rst),
    .core_port_rst(core_port_rst),
    .joint_rst(joint_rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_phase(axi_phase),
    .core_ready(core_ready),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_busy(write_busy),
    .write_done(write_done),
    .write_response(write_response),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_response(read_response),
    .read_data(read_data)
  );

  cce_csr u_csr (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_busy(write_busy),
    .write_done(write_done),
    .write_response(write_response),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_response(read_response),
    .read_data(read_data),
    .core_ready(core_ready),
    .sweep_done(sweep_done),
    .access_valid(access_valid),
    .access_conn(access_conn),
    .access_command(access_command),
    .access_algorithm(access_algorithm),
    .access_accepted(access_accepted),
    .access_write_state(access_write_state),
    .access_write_filter(access_write_filter),
    .access_done(access_done),
    .access_read_state(access_read_state),
    .access_read_filter(access_read_filter),
    .bank_in_flight(bank_in_flight),
    .active_bank(active_bank),
    .consts_bank0(consts_bank0),
    .consts_bank1(consts_bank1)
  );

  // ACK port and lane queues
  cce_ingress u_ingress (
    .clk(clk),
    .core_rst(core_rst),
    .core_port_rst(core_port_rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .access_valid(access_valid),
    .access_conn(access_conn),
    .access_command(access_command),
    .access_algorithm(access_algorithm),
    .access_accepted(access_accepted),
    .head_valid(head_valid),
    .head_event(head_event),
    .head_pop(head_pop)
  );

  // lanes
  cce_lane #(.LANE(1'b0)) u_lane0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .head_valid(head_valid[0]),
    .head_event(head_event[0]),
    .head_pop(head_pop[0]),
    .active_bank(active_bank),
    .consts_bank0(consts_bank0),
    .consts_bank1(consts_bank1),
    .bank_in_flight(bank_in_flight[0]),
    .credit_available(credit_available[0]),
    .credit_take(credit_take[0]),
    .update_valid(update_valid[0]),
    .update(update[0]),
    .cbrt_free(cbrt_free),
    .cbrt_reserve(cbrt_reserve[0]),
    .cbrt_start(cbrt_start[0]),
    .cbrt_scale(cbrt_scale[0]),
    .cbrt_dw(cbrt_dw[0]),
    .cbrt_root(cbrt_root),
    .access_write_state(access_write_state),
    .access_write_filter(access_write_filter),
    .access_done(access_done[0]),
    .access_read_state(access_read_state[0]),
    .access_read_filter(access_read_filter[0]),
    .sweep_done(sweep_done[0])
  );

  cce_lane #(.LANE(1'b1)) u_lane1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .head_valid(head_valid[1]),
    .head_event(head_event[1]),
    .head_pop(head_pop[1]),
    .active_bank(active_bank),
    .consts_bank0(consts_bank0),
    .consts_bank1(consts_bank1),
    .bank_in_flight(bank_in_flight[1]),
    .credit_available(credit_available[1]),
    .credit_take(credit_take[1]),
    .update_valid(update_valid[1]),
    .update(update[1]),
    .cbrt_free(cbrt_free),
    .cbrt_reserve(cbrt_reserve[1]),
    .cbrt_start(cbrt_start[1]),
    .cbrt_scale(cbrt_scale[1]),
    .cbrt_dw(cbrt_dw[1]),
    .cbrt_root(cbrt_root),
    .access_write_state(access_write_state),
    .access_write_filter(access_write_filter),
    .access_done(access_done[1]),
    .access_read_state(access_read_state[1]),
    .access_read_filter(access_read_filter[1]),
    .sweep_done(sweep_done[1])
  );

  // Shared cube root. The lanes' start cycles never coincide, so lane 0's start
  // selects the operands.
  cce_cbrt u_cbrt (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .reserve(cbrt_reserve),
    .free(cbrt_free),
    .start(cbrt_start[0] | cbrt_start[1]),
    .scale(cbrt_start[0] ? cbrt_scale[0] : cbrt_scale[1]),
    .dw(cbrt_start[0] ? cbrt_dw[0] : cbrt_dw[1]),
    .root(cbrt_root)
  );

  // Egress credits, one counter beside each lane; the floorplan finds them by name
  cce_credit u_credit0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .credit_take(credit_take[0]),
    .fifo_pop(fifo_pop[0]),
    .credit_available(credit_available[0])
  );

  cce_credit u_credit1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .credit_take(credit_take[1]),
    .fifo_pop(fifo_pop[1]),
    .credit_available(credit_available[1])
  );

  // update port
  cce_egress u_egress (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update(update),
    .pop(fifo_pop),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data)
  );

  // shared cube-root invariants
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(cbrt_start[0] && cbrt_start[1])) else $error("both lanes start the cube root in one cycle");
      assert (!(cbrt_reserve[0] && cbrt_reserve[1])) else $error("both lanes reserve the cube root in one cycle");
    end
  end

endmodule
