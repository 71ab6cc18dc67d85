`timescale 1ns/1ps

// Shift mode at 100 MHz through every scan chain of a layout netlist
module gharial_cce_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int WALKING_BITS = 64;
  localparam int REPORT_LIMIT = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  bit parity [CHAINS];
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  int errors = 0;

  // Named flops, from the run script: their states, and chain, position and SI parity from the
  // flop file
  int named_count;
  logic [15:0] named_states;
  gharial_cce_scan_shift_named_flops named_flops (
    .count(named_count),
    .states(named_states)
  );

  int named_chain [16];
  int named_position [16];
  bit named_parity [16];
  string named_instance [16];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Per chain: a single one, a single zero, then a random stream of its own seed, so
  // that crossed chains differ too
  task automatic make_stimulus(input int total);
    logic [31:0] state [CHAINS];
    stimulus = new[total + 1];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    for (int cycle = 0; cycle <= total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < WALKING_BITS) begin
          stimulus[cycle][chain] = (cycle == 0);
        end else if (cycle < 2 * WALKING_BITS) begin
          stimulus[cycle][chain] = (cycle != WALKING_BITS);
        end else begin
          state[chain] = xorshift(state[chain]);
          stimulus[cycle][chain] = state[chain][31];
        end
      end
    end
  endtask

  // chain file lines: index, length, inversion parity
  task automatic read_chains(input string file);
    int handle;
    int chain;
    int chain_length;
    int chain_parity;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the chain file %s", file);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain != line) begin
        $fatal(1, "chain file %s: line %0d is not chain %0d", file, line + 1, line);
      end
      length[line] = chain_length;
      parity[line] = chain_parity[0];
    end
    $fclose(handle);
  endtask

  // flop file lines: chain, position from scan_in, inversion parity at SI, instance
  task automatic read_flops(input string file);
    int handle;
    int chain;
    int position;
    int flop_parity;
    string flop_name;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the flop file %s", file);
    end
    for (int index = 0; index < named_count; index++) begin
      if ($fscanf(handle, "%d %d %d %s", chain, position, flop_parity, flop_name) != 4) begin
        $fatal(1, "flop file %s: line %0d is missing", file, index + 1);
      end
      if (flop_name != named_flops.name(index)) begin
        $fatal(1, "flop file %s: line %0d names %s, expected %s", file, index + 1, flop_name,
               named_flops.name(index));
      end
      named_chain[index] = chain;
      named_position[index] = position;
      named_parity[index] = flop_parity[0];
      named_instance[index] = flop_name;
    end
    $fclose(handle);
  endtask

  // One named flop loaded with a value by shifting: a single bit of that value among its
  // inverse on the flop's chain, so that the flop holds it after one chain length and
  // scan_out shows it once, after the flops that follow it
  task automatic load_and_unload(input int index, input logic value);
    int chain;
    int position;
    int chain_length;
    int slot;
    int unload;
    int mismatches;
    bit loaded;
    bit seen;
    logic slot_bit;
    logic expected;
    logic [CHAINS-1:0] bits [];
    chain = named_chain[index];
    position = named_position[index];
    chain_length = length[chain];
    slot = chain_length - 1 - position;
    unload = 2 * chain_length - 1 - position;
    slot_bit = value ^ named_parity[index];
    mismatches = 0;
    loaded = 1'b0;
    seen = 1'b0;
    bits = new[2 * chain_length + 1];
    for (int cycle = 0; cycle <= 2 * chain_length; cycle++) begin
      bits[cycle] = '0;
      bits[cycle][chain] = (cycle == slot) ? slot_bit : ~slot_bit;
    end

    // After rising edge n the flop holds the bit shifted in before edge n - position
    scan_in = bits[0];
    for (int cycle = 1; cycle <= 2 * chain_length; cycle++) begin
      @(negedge clk);
      if (cycle > position) begin
        expected = bits[cycle - 1 - position][chain] ^ named_parity[index];
        if (cycle == chain_length) begin
          loaded = named_states[index] === value;
        end
        if (named_states[index] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("ERROR flop %s: cycle %0d of loading %b: state %b, expected %b%s",
                     named_instance[index], cycle, value, named_states[index], expected,
                     cycle == chain_length ? " (not loaded)" : "");
          end
        end
      end
      if (cycle >= chain_length) begin
        expected = bits[cycle - chain_length][chain] ^ parity[chain];
        if (cycle == unload) begin
          seen = scan_out[chain] === (slot_bit ^ parity[chain]);
        end
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("ERROR flop %s: cycle %0d of loading %b: scan_out[%0d] %b, expected %b%s",
                     named_instance[index], cycle, value, chain, scan_out[chain], expected,
                     cycle == unload ? " (the loaded value not seen)" : "");
          end
        end
      end
      scan_in = bits[cycle];
    end
    $display("flop %s: chain %0d, position %0d of %0d: %b %s after %0d cycles, %s at scan_out[%0d] after %0d more, %0d mismatches",
             named_instance[index], chain, position, chain_length, value, loaded ? "loaded" : "NOT loaded",
             chain_length, seen ? "seen" : "NOT seen", chain, unload - chain_length, mismatches);
    errors += mismatches;
  endtask

  task automatic check_chain(input int chain, input int total);
    int arrival;
    int mismatches;
    logic expected;
    arrival = -1;
    mismatches = 0;
    for (int cycle = 0; cycle <= total; cycle++) begin
      if (arrival < 0 && observed[cycle][chain] === (1'b1 ^ parity[chain])) begin
        arrival = cycle;
      end
      if (cycle >= length[chain]) begin
        expected = stimulus[cycle - length[chain]][chain] ^ parity[chain];
        if (observed[cycle][chain] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("ERROR chain %0d: cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                     chain, cycle, observed[cycle][chain], expected, cycle - length[chain]);
          end
        end
      end
    end
    if (arrival != length[chain]) begin
      $display("ERROR chain %0d: the single one came out after %0d cycles, expected %0d",
               chain, arrival, length[chain]);
      mismatches++;
    end
    $display("chain %0d: %0d flops, %s, single one after %0d cycles, %0d bits compared, %0d mismatches",
             chain, length[chain], parity[chain] ? "inverting" : "not inverting", arrival,
             total - length[chain] + 1, mismatches);
    errors += mismatches;
  endtask

  initial begin
    string file;
    int longest;
    int total;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    read_chains(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total = longest + PATTERN_BITS;
    make_stimulus(total);
    observed = new[total + 1];

    // The value seen before rising edge n must be the one shifted in before edge n - length
    scan_in = stimulus[0];
    observed[0] = scan_out;
    for (int cycle = 1; cycle <= total; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, total);
    end

    if (named_count > 0) begin
      if (!$value$plusargs("flops=%s", file)) begin
        $fatal(1, "named flops but no flop file given (+flops=FILE)");
      end
      read_flops(file);
      for (int index = 0; index < named_count; index++) begin
        load_and_unload(index, 1'b1);
        load_and_unload(index, 1'b0);
        total += 4 * length[named_chain[index]];
      end
    end
    $display("%0d shift cycles at %.1f ns", total, PERIOD_NS);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1, "scan chains do not shift as traced");
    end
    $finish;
  end

endmodule
