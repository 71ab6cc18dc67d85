// ACK port register and one event queue per lane, steered by bit 0 of the connection.
// A state access enters its lane's queue in a cycle in which the port register holds no
// event for that lane, so a waiting access takes the next gap in that lane's ACK traffic.
// ack_ready is registered and promises room two cycles ahead: it is 1 only while every
// queue, counting this cycle's push and no pop, holds at most LANE_QUEUE_DEPTH - 2 events.
module cce_ingress (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    core_port_rst,
  input  logic                    scan_en,
  input  logic                    core_ready,
  input  logic                    ack_valid,
  output logic                    ack_ready,
  input  logic [127:0]            ack_data,
  input  logic                    access_valid,
  input  logic [9:0]              access_conn,
  input  logic [1:0]              access_command,
  input  logic                    access_algorithm,
  output logic                    access_accepted,
  output logic [1:0]              head_valid,
  output cce_pkg::lane_event_t [1:0] head_event,
  input  logic [1:0]              head_pop
);

  import cce_pkg::*;

  localparam int POINTER_BITS = $clog2(LANE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(LANE_QUEUE_DEPTH - 2);

  // ACK field decode
  ack_t ack_fields;

  assign ack_fields.conn = ack_data[9:0];
  assign ack_fields.bytes = ack_data[47:16];
  assign ack_fields.delivered = ack_data[79:48];
  assign ack_fields.rtt = ack_data[99:80];
  assign ack_fields.arrival = ack_data[119:100];
  assign ack_fields.loss = ack_data[120];
  assign ack_fields.ecn = ack_data[121];

  // port register
  logic port_valid;
  ack_t port_ack;
  logic accept;
  logic ready_next;
  logic port_enable;
  logic port_clk;

  assign accept = ack_valid & ack_ready;

  // Data, valid and ready of the port share one gate, open whenever any of them may change.
  // The port reset spans the core reset.
  assign port_enable = core_port_rst | accept | port_valid | (ready_next != ack_ready);

  cce_icg #(.DRIVE(4)) u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
    port_ack <= ack_fields;
  end

  // ack_ready falls on the port reset, two edges before the core reset clears the port
  // register, so that no event is taken at the edge of the core reset.
  always_ff @(posedge port_clk) begin
    if (core_port_rst) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= ready_next;
    end
  end

  // access event
  lane_event_t access_event;

  always_comb begin
    access_event = '0;
    access_event.access = 1'b1;
    access_event.command = access_command;
    access_event.init_algorithm = access_algorithm;
    access_event.ack.conn = access_conn;
  end

  lane_event_t port_event;

  always_comb begin
    port_event = '0;
    port_event.ack = port_ack;
  end

  // lane queues
  logic [1:0]                  push_port;
  logic [1:0]                  push_access;
  logic [1:0]                  push;
  logic [1:0][COUNT_BITS-1:0]  count;
  logic [1:0][COUNT_BITS-1:0]  count_pushed;
  logic [1:0]                  room;
  logic [1:0][POINTER_BITS-1:0] write_pointer;
  logic [1:0][POINTER_BITS-1:0] read_pointer;
  logic                        pointer_enable;
  logic                        pointer_clk;

  // pointers and occupancy of both queues, clocked only on a push or a pop
  assign pointer_enable = core_rst | (|push) | (|head_pop);

  cce_icg #(.DRIVE(1)) u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lane_event_t [LANE_QUEUE_DEPTH-1:0] entry;
    lane_event_t                        push_event;

    assign push_port[lane] = port_valid & (port_ack.conn[0] == 1'(lane));
    assign push_access[lane] = access_valid & (access_conn[0] == 1'(lane)) & ~push_port[lane] & (count[lane] != COUNT_BITS'(LANE_QUEUE_DEPTH));
    assign push[lane] = push_port[lane] | push_access[lane];
    assign push_event = push_port[lane] ? port_event : access_event;

    for (genvar index = 0; index < LANE_QUEUE_DEPTH; index++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      lane_event_t value;

      assign entry_enable = push[lane] & (write_pointer[lane] == POINTER_BITS'(index));

      cce_icg #(.DRIVE(4)) u_entry_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_event;
      end

      assign entry[index] = value;
    end

    // pointers and occupancy
    always_ff @(posedge pointer_clk) begin
      if (core_rst) begin
        count[lane] <= '0;
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
      end else begin
        count[lane] <= count[lane] + COUNT_BITS'(push[lane]) - COUNT_BITS'(head_pop[lane]);
        if (push[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (head_pop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        end
      end
    end

    assign head_valid[lane] = (count[lane] != '0);
    assign head_event[lane] = entry[read_pointer[lane]];
    assign count_pushed[lane] = count[lane] + COUNT_BITS'(push[lane]);
    assign room[lane] = (count_pushed[lane] <= READY_LIMIT);

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(push[lane] && count[lane] == COUNT_BITS'(LANE_QUEUE_DEPTH) && !head_pop[lane])) else $error("lane queue %0d overflow", lane);
        assert (!(head_pop[lane] && count[lane] == '0)) else $error("lane queue %0d pop while empty", lane);
      end
    end
  end

  assign ready_next = core_ready & room[0] & room[1];
  assign access_accepted = |push_access;

endmodule
