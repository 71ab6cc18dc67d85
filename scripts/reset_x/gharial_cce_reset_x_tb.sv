`timescale 1ns/100fs

// Four-state power-up and single resets at the minimum lengths of the interface specification
module gharial_cce_reset_x_tb;

  localparam int SWEEP_CYCLES = 520;
  localparam int CONTROL_READY_CYCLES = 8;
  localparam int SETTLE_CYCLES = 32;
  localparam int REPORT_LIMIT = 20;

  // Clock period of the design file, from the run script; the precision of 100 fs keeps
  // half of 1.111 ns whole
  real          period_ns;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [127:0] ack_data = '0;
  logic         upd_valid;
  logic         upd_ready = 1'b1;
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
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  gharial_cce dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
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
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_phase(axi_phase)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "RESET X FAIL: no clock period given (+period_ns)");
    end
    $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2) clk = ~clk;
  end

  // scan_out is a test output: in functional mode it shows the last flop of each chain,
  // which is datapath state without a reset, so it is not a control output here.
  localparam int OUTPUTS = 10;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"ack_ready", "upd_valid", "axi_awready", "axi_wready",
                                               "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
                                               "axi_rresp", "axi_phase"};
  localparam int OUTPUT_WIDTHS [OUTPUTS] = '{1, 1, 1, 1, 1, 2, 1, 1, 2, 1};

  // Spare flops that a metal-only change uses, and named flops, from the run script: each must
  // be known from the first release of the resets on, like the control outputs
  int used_count;
  logic [15:0] used_values;
  gharial_cce_reset_x_used_flops used_flops (
    .count(used_count),
    .values(used_values)
  );

  int cycle = 0;
  int errors = 0;
  int first_known = -1;
  bit checking = 1'b0;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic [15:0] first_unknown_value [OUTPUTS];
  int used_unknown_cycles [16];
  int used_first_unknown [16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [15:0] output_value(input int index);
    case (index)
      0: return 16'(ack_ready);
      1: return 16'(upd_valid);
      2: return 16'(axi_awready);
      3: return 16'(axi_wready);
      4: return 16'(axi_bvalid);
      5: return 16'(axi_bresp);
      6: return 16'(axi_arready);
      7: return 16'(axi_rvalid);
      8: return 16'(axi_rresp);
      default: return 16'(axi_phase);
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s", message);
    end
  endtask

  // Outputs are sampled in the middle of the cycle, away from the clock edge
  always @(negedge clk) begin
    bit all_known;
    all_known = 1'b1;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(output_value(index))) begin
        all_known = 1'b0;
        if (checking) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            first_unknown_value[index] = output_value(index);
          end
          unknown_cycles[index]++;
        end
      end
    end
    if (all_known && first_known < 0) begin
      first_known = cycle;
    end
    for (int index = 0; index < used_count; index++) begin
      if (checking && $isunknown(used_values[index])) begin
        if (used_unknown_cycles[index] == 0) begin
          used_first_unknown[index] = cycle;
        end
        used_unknown_cycles[index]++;
      end
    end
  end

  task automatic report_unknown();
    string value;
    int spare_count;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        value = "";
        for (int bit_index = OUTPUT_WIDTHS[index] - 1; bit_index >= 0; bit_index--) begin
          value = {value, $sformatf("%b", first_unknown_value[index][bit_index])};
        end
        fail($sformatf("%s unknown in %0d cycles after the first release, first in cycle %0d (%s)",
                       OUTPUT_NAMES[index], unknown_cycles[index], first_unknown[index], value));
      end
    end
    for (int index = 0; index < used_count; index++) begin
      if (used_unknown_cycles[index] > 0) begin
        fail($sformatf("%s %s unknown in %0d cycles after the first release, first in cycle %0d",
                       used_flops.kind(index), used_flops.name(index), used_unknown_cycles[index],
                       used_first_unknown[index]));
      end
    end
    spare_count = 0;
    for (int index = 0; index < used_count; index++) begin
      if (used_flops.kind(index) == "used spare flop") begin
        spare_count++;
      end
    end
    if (spare_count > 0) begin
      $display("used spare flops observed: %0d", spare_count);
    end
    if (used_count > spare_count) begin
      $display("named flops observed: %0d", used_count - spare_count);
    end
  endtask

  // Holds the chosen resets low for the given number of rising edges of clk,
  // changing the pins in the middle of a cycle
  task automatic pulse_reset(input bit core, input bit control, input int length);
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
    end
    if (control) begin
      ctl_rst_n = 1'b0;
    end
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  typedef enum {ACK_READY, WRITE_READY, READ_READY} ready_t;

  function automatic logic ready_value(input ready_t which);
    case (which)
      ACK_READY: return ack_ready;
      WRITE_READY: return axi_awready;
      default: return axi_arready;
    endcase
  endfunction

  // Counts the cycles from the release until the signal reads 1, up to the limit
  task automatic expect_ready(input ready_t which, input int limit, output int waited);
    waited = 0;
    while (ready_value(which) !== 1'b1 && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (ready_value(which) !== 1'b1) begin
      fail($sformatf("cycle %0d: %s not 1 within %0d cycles of the release", cycle, which.name(), limit));
    end
  endtask

  task automatic watch_release(input string name, input bit core, input int window);
    int ack_wait;
    int write_wait;
    int read_wait;
    int start;
    start = cycle;
    ack_wait = 0;
    fork
      begin
        if (core) begin
          expect_ready(ACK_READY, SWEEP_CYCLES, ack_wait);
        end
      end
      begin
        expect_ready(WRITE_READY, core ? SWEEP_CYCLES : CONTROL_READY_CYCLES, write_wait);
      end
      begin
        expect_ready(READ_READY, core ? SWEEP_CYCLES : CONTROL_READY_CYCLES, read_wait);
      end
    join
    while (cycle - start < window) begin
      @(negedge clk);
    end
    $display("%s: ready after release: ack_ready %0d, axi_awready %0d, axi_arready %0d cycles",
             name, ack_wait, write_wait, read_wait);
  endtask

  int joint_cycles;
  int core_cycles;
  int control_cycles;

  initial begin
    if (!$value$plusargs("joint_cycles=%d", joint_cycles)) begin
      joint_cycles = 18;
    end
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 10;
    end
    if (!$value$plusargs("control_cycles=%d", control_cycles)) begin
      control_cycles = 8;
    end

    // power-up: both resets from time 0
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (joint_cycles) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    if (first_known >= 0) begin
      $display("control outputs all known from cycle %0d, both resets released after cycle %0d",
               first_known, joint_cycles);
    end else begin
      $display("control outputs not all known when both resets are released after cycle %0d",
               joint_cycles);
    end
    watch_release("both resets", 1'b1, SWEEP_CYCLES + SETTLE_CYCLES);

    pulse_reset(1'b1, 1'b0, core_cycles);
    watch_release("rst_n alone", 1'b1, SWEEP_CYCLES + SETTLE_CYCLES);

    pulse_reset(1'b0, 1'b1, control_cycles);
    watch_release("ctl_rst_n alone", 1'b0, SETTLE_CYCLES);

    report_unknown();
    $display("reset lengths: both %0d, rst_n %0d, ctl_rst_n %0d core cycles; %0d cycles simulated",
             joint_cycles, core_cycles, control_cycles, cycle);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d errors", errors);
      $fatal(1, "control outputs unknown or not ready after reset");
    end
    $finish;
  end

endmodule
