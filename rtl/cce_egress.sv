// Output FIFO per lane, one entry per egress credit, and a round-robin merge into the update
// port register. Each pop goes back to its lane's credit counter, which sits beside the lane,
// so a commit always finds a free entry. The merge pops at most one head per cycle and, when
// both heads wait, takes the lane that did not pop last.
module cce_egress (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic [1:0]             update_valid,
  input  cce_pkg::update_t [1:0] update,
  output logic [1:0]             pop,
  output logic                   upd_valid,
  input  logic                   upd_ready,
  output logic [95:0]            upd_data
);

  import cce_pkg::*;

  localparam int COUNT_BITS = $clog2(EGRESS_CREDITS + 1);

  logic [1:0]                   head_valid;
  update_t [1:0]                head_record;
  logic [1:0][COUNT_BITS-1:0]   count;
  logic [1:0][EGRESS_CREDITS-1:0] write_select;
  logic [1:0][EGRESS_CREDITS-1:0] read_select;
  logic                         pointer_enable;
  logic                         pointer_clk;

  // pointers and occupancy of both lanes, clocked only when one of them moves
  assign pointer_enable = core_rst | (|update_valid) | (|pop);

  cce_icg #(.DRIVE(4)) u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    update_t [EGRESS_CREDITS-1:0] entry;

    for (genvar index = 0; index < EGRESS_CREDITS; index++) begin : g_entry
      logic    entry_enable;
      logic    entry_clk;
      update_t value;

      assign entry_enable = update_valid[lane] & write_select[lane][index];

      cce_icg #(.DRIVE(4)) u_entry_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= update[lane];
      end

      assign entry[index] = value;
    end

    // one-hot pointers and occupancy
    always_ff @(posedge pointer_clk) begin
      if (core_rst) begin
        count[lane] <= '0;
        write_select[lane] <= EGRESS_CREDITS'(1);
        read_select[lane] <= EGRESS_CREDITS'(1);
      end else begin
        count[lane] <= count[lane] + COUNT_BITS'(update_valid[lane]) - COUNT_BITS'(pop[lane]);
        if (update_valid[lane]) begin
          write_select[lane] <= {write_select[lane][EGRESS_CREDITS-2:0], write_select[lane][EGRESS_CREDITS-1]};
        end
        if (pop[lane]) begin
          read_select[lane] <= {read_select[lane][EGRESS_CREDITS-2:0], read_select[lane][EGRESS_CREDITS-1]};
        end
      end
    end

    always_comb begin
      head_record[lane] = '0;
      for (int index = 0; index < EGRESS_CREDITS; index++) begin
        head_record[lane] = head_record[lane] | (entry[index] & {$bits(update_t){read_select[lane][index]}});
      end
    end

    assign head_valid[lane] = (count[lane] != '0);

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(update_valid[lane] && count[lane] == COUNT_BITS'(EGRESS_CREDITS))) else $error("egress FIFO %0d overflow", lane);
      end
    end
  end

  // round-robin merge
  logic last_lane;
  logic select_lane;
  logic port_free;
  logic pop_any;

  assign select_lane = (head_valid[0] & head_valid[1]) ? ~last_lane : head_valid[1];
  assign port_free = ~upd_valid | upd_ready;
  assign pop_any = port_free & (|head_valid);
  assign pop[0] = pop_any & ~select_lane;
  assign pop[1] = pop_any & select_lane;

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(pop[0] && pop[1])) else $error("egress pops both lanes in one cycle");
    end
  end

  // update port register
  update_t record;
  logic    port_enable;
  logic    port_clk;

  // Valid and data of the port and the merge's last lane share one gate, open whenever
  // any of them may change.
  assign port_enable = core_rst | pop_any | (upd_valid & upd_ready);

  cce_icg #(.DRIVE(4)) u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= pop_any;
    end
    record <= head_record[select_lane];
  end

  always_ff @(posedge port_clk) begin
    if (core_rst) begin
      last_lane <= 1'b1;
    end else if (pop_any) begin
      last_lane <= select_lane;
    end
  end

  // update record layout
  assign upd_data[9:0] = record.conn;
  assign upd_data[10] = record.algorithm;
  assign upd_data[11] = record.loss;
  assign upd_data[12] = record.ecn;
  assign upd_data[15:13] = '0;
  assign upd_data[47:16] = record.cwnd;
  assign upd_data[71:48] = record.pacing;
  assign upd_data[95:72] = '0;

endmodule
