// Connection tags of the events that a lane has issued and not yet committed, by age. The
// tags shift once per issue cycle, so in an issue cycle entry i holds the event issued
// 2 * (i + 1) cycles earlier. The queue head is held on a match younger than FORWARD_AGE
// and forwarded on a match at FORWARD_AGE, which commits in the head's s2.
module cce_inflight (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic       issue_cycle,
  input  logic       issue,
  input  logic [9:1] head_conn,
  output logic       hold,
  output logic       forward
);

  import cce_pkg::*;

  localparam int ENTRIES = FORWARD_AGE / 2;

  logic [ENTRIES-1:0]       tag_valid;
  logic [ENTRIES-1:0][9:1]  tag_conn;
  logic [ENTRIES-1:0]       match;
  logic                     tag_enable;
  logic                     tag_clk;

  // Valid bits and connections share one gate, open in issue cycles while any tag is
  // valid or an event issues, and in reset. The connections load in reset too; no valid
  // bit selects them then.
  assign tag_enable = core_rst | (issue_cycle & (issue | (|tag_valid)));

  cce_icg #(.DRIVE(4)) u_tag_gate (
    .clk(clk),
    .enable(tag_enable),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  // tag valid bits
  always_ff @(posedge tag_clk) begin
    if (core_rst) begin
      tag_valid <= '0;
    end else if (issue_cycle) begin
      tag_valid <= {tag_valid[ENTRIES-2:0], issue};
    end
  end

  // tag connections
  always_ff @(posedge tag_clk) begin
    tag_conn <= {tag_conn[ENTRIES-2:0], head_conn};
  end

  // match by age
  for (genvar index = 0; index < ENTRIES; index++) begin : g_match
    assign match[index] = tag_valid[index] & (tag_conn[index] == head_conn);
  end

  assign hold = |match[ENTRIES-2:0];
  assign forward = match[ENTRIES-1];

endmodule
