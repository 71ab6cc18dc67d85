package cce_pkg;

  // sizing
  localparam int NUM_LANES = 2;
  localparam int CONN_BITS = 10;
  localparam int ADDR_BITS = 8;

  // pipeline offsets from the issue decision (s0)
  localparam int STAGE_STATE = 3;
  localparam int STAGE_RESULT = 23;
  localparam int STAGE_COMMIT = 24;
  localparam int FORWARD_AGE = 22;

  // shared resources
  localparam int EGRESS_CREDITS = 14;
  localparam int LANE_QUEUE_DEPTH = 4;
  // The cube root takes CBRT_STEPS cycles after its start, and its root is read in the
  // cycle after the last step, in which the next root may already start: congestion events
  // therefore issue at least CBRT_STEPS + 1 cycles apart.
  localparam int CBRT_STEPS = 11;
  localparam int CBRT_RESERVE = CBRT_STEPS + 1;
  localparam int DIV_LATENCY = 10;
  localparam int MUL_LATENCY = 2;

  // access commands
  localparam logic [1:0] ACCESS_READ = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_INIT = 2'd2;

  typedef struct packed {
    logic [9:0]  conn;
    logic [31:0] bytes;
    logic [31:0] delivered;
    logic [19:0] rtt;
    logic [19:0] arrival;
    logic        loss;
    logic        ecn;
  } ack_t;

  typedef struct packed {
    logic        access;
    logic [1:0]  command;
    logic        init_algorithm;
    ack_t        ack;
  } lane_event_t;

  typedef struct packed {
    logic [9:0]      c;
    logic [9:0]      beta;
    logic [9:0]      cwnd_gain;
    logic [15:0]     bw_window;
    logic [19:0]     rtt_window;
    logic [31:0]     min_cwnd;
    logic [31:0]     init_cwnd;
    logic [7:0][9:0] gain;
  } consts_t;

  // Slot payload: the fields that an event carries from s3 to its commit, in its lane's slot
  // buffer. The algorithm bit selects the meaning of the payload, and a READ access keeps its
  // filter word in bits [127:0]. The BBR samples are replaced in s14 and the CUBIC ssthresh
  // of a congestion event in s6, so those two fields do not overlap.
  localparam int SLOT_PAYLOAD_BITS = 183;

  typedef struct packed {
    logic [10:0] unused;
    logic [19:0] last;
    logic [31:0] ssthresh;
    logic        avoidance;
    logic        congestion;
    logic [31:0] cwnd;
    logic [31:0] w_max;
    logic [21:0] k;
    logic [31:0] elapsed;
  } cubic_slot_t;

  typedef struct packed {
    logic [2:0]   cycle_index;
    logic [19:0]  cycle_stamp;
    logic [19:0]  min_rtt_stamp;
    logic [19:0]  min_rtt;
    logic [119:0] samples;
  } bbr_slot_t;

  typedef struct packed {
    logic [9:0]  conn;
    logic        algorithm;
    logic        loss;
    logic        ecn;
    logic [31:0] cwnd;
    logic [23:0] pacing;
  } update_t;

endpackage
