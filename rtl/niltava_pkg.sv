// NILTAVA-DEMOD shared constants

package niltava_pkg;

  // frame and slots
  localparam int CHANNELS = 128;
  localparam int FRAME_CYCLES = 512;
  localparam int SLOT_CYCLES = 4;
  localparam int LANE_SLOT_CYCLES = 16;
  localparam int SAMPLES_PER_FRAME = 4;

  // lane slot timing, in cycles after the issue cycle t0 at the lane's ports
  // Read data of bank u, word w (and sample j = w in phase 0) reaches the lane at t0 + READ_LEAD + 4u + w.
  // The lane drives survivor read addresses, and all writes of bank u word w, at t0 + WRITE_LEAD + 4u + w.
  localparam int READ_LEAD = 6;
  localparam int WRITE_LEAD = 2;

  // Writes in a slot's window belong to the channel issued WRITEBACK_SLOTS lane slots earlier.
  localparam int WRITEBACK_SLOTS = 4;

  // The decision half and the pair-phase update leave the lane at t0 + DECISION_LEAD.
  localparam int DECISION_LEAD = WRITE_LEAD + 15;

  // The schedule frame starts this many cycles before the input frame, so that the decisions of
  // the last slots reach the reorder buffer before their release at every lane count. A
  // realignment restarts the schedule at this cycle.
  localparam int SCHEDULE_LEAD = 32;

  // A slot issued in frame f writes, at its write-back, the decision for output frame f + 1,
  // which belongs to the symbol whose first sample arrived in frame f + 1 - LATENCY_FRAMES.
  localparam int DECISION_FRAMES = 61;

  // fixed latency, first sample to release
  localparam int LATENCY_FRAMES = 62;
  localparam int LATENCY_CYCLES = LATENCY_FRAMES * FRAME_CYCLES;

  // channel configuration bits
  localparam int CFG_ENABLE = 0;
  localparam int CFG_RATE = 1;
  localparam int CFG_INDEX = 2;
  localparam int CFG_FEC = 3;
  localparam int CFG_PAIR_PHASE = 4;
  localparam int CFG_SFD_SEARCH = 5;
  localparam int CFG_BITS = 6;

  // configuration opcodes
  localparam logic [3:0] OP_WRITE_CHANNEL = 4'd1;
  localparam logic [3:0] OP_READ_CHANNEL = 4'd2;
  localparam logic [3:0] OP_READ_LANE = 4'd3;
  localparam logic [3:0] OP_WRITE_GLOBAL = 4'd4;
  localparam logic [3:0] OP_READ_GLOBAL = 4'd5;

  // read-back kinds
  localparam logic [1:0] RB_CHANNEL = 2'd0;
  localparam logic [1:0] RB_LANE = 2'd1;
  localparam logic [1:0] RB_GLOBAL = 2'd2;
  localparam logic [1:0] RB_NOT_SERVED = 2'd3;

  // output word types on m_axis_tuser
  localparam logic [1:0] TYPE_DECISION = 2'd0;
  localparam logic [1:0] TYPE_READBACK = 2'd1;

  // global registers
  localparam logic [15:0] ID_VALUE = 16'h4E44;
  localparam logic [15:0] SFD_RESET = 16'h904E;

  // scan chains: 0 to 6 on clk_core, 7 on clk_pkt
  localparam int SCAN_CHAINS = 8;

endpackage
