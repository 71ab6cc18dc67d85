// AXI4-Lite slave on the control clock. It collects one write (address and data in
// either order) and one read, passes each to the core-domain registers as a request
// level with its operands held, and answers when the core shows the request done.
// Every path between the two domains starts and ends at a register, so each crossing
// is an ordinary one-core-cycle path.
module cce_axi (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_port_rst,
  input  logic        core_port_rst,
  input  logic        joint_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_phase,

  input  logic        core_ready,
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_busy,
  input  logic        write_done,
  input  logic [1:0]  write_response,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_done,
  input  logic [1:0]  read_response,
  input  logic [31:0] read_data
);

  import cce_pkg::*;

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic address_held;
  logic data_held;
  logic write_failed;
  logic core_settled;
  logic core_settled_next;

  logic address_taken;
  logic data_taken;
  logic address_present;
  logic data_present;
  logic write_failing;
  logic write_pass;
  logic write_refuse;
  logic write_answer;
  logic address_held_next;
  logic data_held_next;
  logic write_request_next;
  logic bvalid_next;
  logic read_taken;
  logic read_answer;
  logic read_request_next;
  logic rvalid_next;

  // After a control reset the port takes nothing until the core has finished
  // whatever it was given before, so an orphaned response never meets a new request.
  assign core_settled_next = core_settled | (~write_busy & ~read_done);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      core_settled <= 1'b0;
    end else begin
      core_settled <= core_settled_next;
    end
  end

  // write channel
  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken = axi_wvalid & axi_wready;
  assign address_present = address_held | address_taken;
  assign data_present = data_held | data_taken;

  // A write that was open while the core went into reset is answered SLVERR without
  // reaching the core. Any other complete write is passed on once the core has
  // finished the previous one.
  assign write_failing = write_failed | ~core_ready;
  assign write_pass = address_present & data_present & ~write_failing & ~write_busy;
  assign write_refuse = address_present & data_present & write_failing;
  assign write_answer = write_request & (write_done | ~core_ready);

  assign address_held_next = address_present & ~write_pass & ~write_refuse;
  assign data_held_next = data_present & ~write_pass & ~write_refuse;
  assign write_request_next = (write_request & ~write_answer) | write_pass;
  assign bvalid_next = (axi_bvalid & ~axi_bready) | write_answer | write_refuse;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_failed <= 1'b0;
      write_request <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_failed <= (write_failed | ((address_present | data_present) & ~core_ready)) & ~write_refuse;
      write_request <= write_request_next;
    end
  end

  // The handshake registers fall one control edge before the control logic takes its
  // reset, and the ready registers also before the core logic takes the core reset, so
  // that no transfer completes at the edge that resets the logic behind it.
  always_ff @(posedge ctl_clk) begin
    if (ctl_port_rst) begin
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_bvalid <= bvalid_next;
      axi_awready <= ~address_held_next & ~write_request_next & ~bvalid_next & core_ready & ~core_port_rst & core_settled_next & ~write_busy;
      axi_wready <= ~data_held_next & ~write_request_next & ~bvalid_next & core_ready & ~core_port_rst & core_settled_next & ~write_busy;
    end
  end

  // Response registers drive ports, so they reset to keep the outputs known.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_bresp <= '0;
    end else if (write_refuse | write_answer) begin
      axi_bresp <= (write_refuse | ~core_ready) ? RESPONSE_SLVERR : write_response;
    end
  end

  // write operands, held until the response
  always_ff @(posedge ctl_clk) begin
    if (address_taken) begin
      write_address <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (data_taken) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // read channel
  assign read_taken = axi_arvalid & axi_arready;
  assign read_answer = read_request & (read_done | ~core_ready);
  assign read_request_next = (read_request & ~read_answer) | read_taken;
  assign rvalid_next = (axi_rvalid & ~axi_rready) | read_answer;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= read_request_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_port_rst) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
      axi_arready <= ~read_request_next & ~rvalid_next & core_ready & ~core_port_rst & core_settled_next & ~read_done;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_rdata <= '0;
      axi_rresp <= '0;
    end else if (read_answer) begin
      axi_rdata <= core_ready ? read_data : '0;
      axi_rresp <= core_ready ? read_response : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_taken) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // control-clock phase seen by the master
  always_ff @(posedge ctl_clk) begin
    if (joint_rst) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // handshake invariants
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst) begin
      assert (!(write_pass && write_request)) else $error("write passed on while another is pending");
      assert (!(read_taken && read_request)) else $error("read taken while another is pending");
      assert (!(write_answer && write_refuse)) else $error("two write responses in one cycle");
    end
  end

endmodule
