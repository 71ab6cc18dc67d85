// Issue decision and issue register of one lane. The lane issues in every second cycle, lane 0
// in even and lane 1 in odd cycles counted from core reset release. The queue head issues when
// no younger event of its connection is in flight, an ACK event finds an egress credit, a
// congestion event finds the cube root free, and the lane's sweep has finished.
module cce_issue #(parameter logic LANE = 1'b0) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 head_valid,
  input  cce_pkg::lane_event_t head_event,
  output logic                 head_pop,
  input  logic                 hold,
  input  logic                 forward,
  input  logic                 sweep_done,
  input  logic                 credit_available,
  output logic                 credit_take,
  input  logic                 cbrt_free,
  output logic                 cbrt_reserve,
  input  logic                 active_bank,
  input  logic                 commit_valid,
  input  logic                 commit_bank,
  output logic [1:0]           bank_in_flight,
  output logic                 issue_cycle,
  output logic                 issue_valid,
  output cce_pkg::lane_event_t issue_event,
  output logic                 issue_bank,
  output logic [7:0]           issue_forward
);

  import cce_pkg::*;

  // issue phase
  logic phase;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign issue_cycle = (phase == LANE);

  // issue decision
  logic ack_event;
  logic congestion;

  assign ack_event = ~head_event.access;
  assign congestion = ack_event & (head_event.ack.loss | head_event.ack.ecn);

  assign head_pop = issue_cycle & head_valid & sweep_done & ~hold & (~ack_event | credit_available) & (~congestion | cbrt_free);
  assign credit_take = head_pop & ack_event;
  assign cbrt_reserve = head_pop & congestion;

  // issue register
  logic issue_clk;

  cce_icg #(.DRIVE(4)) u_issue_gate (
    .clk(clk),
    .enable(head_pop),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  // One forward select per 32 bits of the forward multiplexer, to cut its fan-out
  always_ff @(posedge issue_clk) begin
    issue_event <= head_event;
    issue_bank <= active_bank;
    issue_forward <= {8{forward}};
  end

  // issue valid and flight counters, clocked only while an event issues or is in flight
  localparam int FLIGHT_BITS = $clog2(STAGE_COMMIT / 2 + 2);

  logic [1:0][FLIGHT_BITS-1:0] flight_count;
  logic                        count_enable;
  logic                        count_clk;

  assign count_enable = core_rst | head_pop | issue_valid | commit_valid;

  cce_icg #(.DRIVE(1)) u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_pop;
    end
  end

  // events in flight by constants bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic issued;
    logic committed;

    assign issued = head_pop & (active_bank == 1'(bank));
    assign committed = commit_valid & (commit_bank == 1'(bank));

    always_ff @(posedge count_clk) begin
      if (core_rst) begin
        flight_count[bank] <= '0;
      end else begin
        flight_count[bank] <= flight_count[bank] + FLIGHT_BITS'(issued) - FLIGHT_BITS'(committed);
      end
    end

    assign bank_in_flight[bank] = (flight_count[bank] != '0);

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(committed && flight_count[bank] == '0)) else $error("lane %0d commits under bank %0d with none in flight", LANE, bank);
      end
    end
  end

endmodule
