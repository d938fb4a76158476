// Detector lane

module detector_lane
  import niltava_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                issue_valid,
  input  logic [6:0]          issue_channel,
  input  logic [CFG_BITS-1:0] issue_config,
  input  logic                issue_init,
  input  logic [7:0]          issue_frame,
  input  logic [31:0]         sample_data,
  input  logic [31:0]         context_rdata,
  input  logic [7:0]          survivor_rdata,
  output logic [2:0]          survivor_raddr,
  output logic                context_we,
  output logic [31:0]         context_wdata,
  output logic                survivor_we,
  output logic [2:0]          survivor_waddr,
  output logic [7:0]          survivor_wdata,
  output logic                decision_valid,
  output logic [15:0]         decision_half,
  output logic                phase_update,
  output logic                phase_value,
  input  logic [15:0]         sfd_pattern,
  input  logic                scan_en
);

  // The schedule restarts at cycle SCHEDULE_LEAD in the cycle of a flush, and this lane's slots start at
  // schedule cycles 4 LANE modulo 16.
  localparam logic [3:0] FLUSH_PHASE = 4'(SCHEDULE_LEAD + 1 - SLOT_CYCLES * LANE);

  // Time the slots
  logic [3:0]          slot_cycle;
  logic [3:0]          slot_index;
  logic                walk_rate;
  logic                walk_pair_phase;
  logic [5:0]          walk_frame;
  logic                trellis_rate;
  logic                trellis_index;
  logic                trellis_first_half;
  logic [5:0]          trellis_frame;
  logic                decide_valid;
  logic                decide_init;
  logic [CFG_BITS-1:0] decide_config;
  logic [7:0]          decide_frame;
  logic                decide_first_half;
  logic                write_valid;
  logic                write_init;
  logic                write_index;
  logic                write_frame_odd;

  lane_control #(.FLUSH_PHASE(FLUSH_PHASE)) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .issue_valid        (issue_valid),
    .issue_config       (issue_config),
    .issue_init         (issue_init),
    .issue_frame        (issue_frame),
    .timing_top_in      (context_rdata[8]),
    .slot_cycle         (slot_cycle),
    .slot_index         (slot_index),
    .walk_rate          (walk_rate),
    .walk_pair_phase    (walk_pair_phase),
    .walk_frame         (walk_frame),
    .trellis_rate       (trellis_rate),
    .trellis_index      (trellis_index),
    .trellis_first_half (trellis_first_half),
    .trellis_frame      (trellis_frame),
    .decide_valid       (decide_valid),
    .decide_init        (decide_init),
    .decide_config      (decide_config),
    .decide_frame       (decide_frame),
    .decide_first_half  (decide_first_half),
    .write_valid        (write_valid),
    .write_init         (write_init),
    .write_index        (write_index),
    .write_frame_odd    (write_frame_odd),
    .survivor_raddr     (survivor_raddr)
  );

  // Run the front end
  logic              correlation_valid;
  logic [7:0][11:0]  correlation_i;
  logic [7:0][11:0]  correlation_q;
  logic              second_half;
  logic              frontend_we;
  logic [31:0]       frontend_wdata;
  logic              carrier_error_valid;
  logic [15:0]       carrier_error;

  lane_frontend #(.FLUSH_PHASE(FLUSH_PHASE)) u_frontend (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .issue_valid         (issue_valid),
    .issue_channel       (issue_channel),
    .issue_config        (issue_config),
    .issue_init          (issue_init),
    .issue_frame         (issue_frame),
    .sample_data         (sample_data),
    .context_rdata       (context_rdata),
    .carrier_error_valid (carrier_error_valid),
    .carrier_error       (carrier_error),
    .correlation_valid   (correlation_valid),
    .correlation_i       (correlation_i),
    .correlation_q       (correlation_q),
    .second_half         (second_half),
    .frontend_we         (frontend_we),
    .frontend_wdata      (frontend_wdata)
  );

  // Buffer the survivor reads
  logic [15:0][7:0] walk_byte;
  logic [15:0][7:0] held_byte;

  lane_survivor_buffer u_survivor_buffer (
    .clk            (clk),
    .slot_cycle     (slot_cycle),
    .survivor_rdata (survivor_rdata),
    .walk_byte      (walk_byte),
    .held_byte      (held_byte)
  );

  // Run the trellis
  logic [3:0]        read_index;
  logic [7:0][11:0]  symbol_i;
  logic [7:0][11:0]  symbol_q;
  logic              soft_valid;
  logic              soft_bit;
  logic [2:0]        soft_confidence;
  logic [4:0]        soft_value;
  logic [3:0][31:0]  metric_word;
  logic              stored_valid;

  assign read_index = slot_cycle - 4'(READ_LEAD);

  lane_trellis u_trellis (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_cycle          (slot_cycle),
    .metric_capture      (read_index[3:2] == 2'd2),
    .metric_word         (read_index[1:0]),
    .context_rdata       (context_rdata),
    .correlation_valid   (correlation_valid),
    .correlation_i       (correlation_i),
    .correlation_q       (correlation_q),
    .slot_rate           (trellis_rate),
    .slot_first_half     (trellis_first_half),
    .slot_stored_valid   (stored_valid),
    .slot_index          (trellis_index),
    .stored_byte         (held_byte),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .carrier_error_valid (carrier_error_valid),
    .carrier_error       (carrier_error),
    .soft_valid          (soft_valid),
    .soft_bit            (soft_bit),
    .soft_confidence     (soft_confidence),
    .soft_value          (soft_value),
    .metric_out          (metric_word)
  );

  // Trace back the survivors
  logic [7:0][5:0] viterbi_metric_read;
  logic [2:0]      viterbi_state_read;
  logic [2:0]      traceback_state;
  logic [5:0]      traceback_second;

  lane_traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_cycle      (slot_cycle),
    .slot_rate       (walk_rate),
    .slot_pair_phase (walk_pair_phase),
    .slot_frame      (walk_frame),
    .viterbi_metric  (viterbi_metric_read),
    .stored_state    (viterbi_state_read),
    .survivor_byte   (walk_byte),
    .result_state    (traceback_state),
    .result_second   (traceback_second)
  );

  // Gate the Viterbi unit's clock
  logic            viterbi_clk;
  logic            viterbi_enable;
  logic            viterbi_start;
  logic [4:0]      viterbi_first_value;
  logic [7:0][5:0] viterbi_metric_held;
  logic [7:0]      viterbi_survivor;
  logic [7:0][5:0] viterbi_metric_new;

  // Run the Viterbi clock while reset is held, as the lane clock does.
  clock_gate u_viterbi_gate (
    .clk       (clk),
    .enable    (viterbi_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (viterbi_clk)
  );

  lane_viterbi u_viterbi (
    .clk          (viterbi_clk),
    .rst_n        (rst_n),
    .start        (viterbi_start),
    .first_value  (viterbi_first_value),
    .second_value (soft_value),
    .metric_in    (viterbi_metric_held),
    .survivor     (viterbi_survivor),
    .metric_out   (viterbi_metric_new)
  );

  // Update context bank 3 and decide
  logic [3:0][31:0] state_word;

  lane_decision u_decision (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .slot_cycle          (slot_cycle),
    .slot_index          (slot_index),
    .early_frame         (trellis_frame),
    .early_rate          (trellis_rate),
    .slot_valid          (decide_valid),
    .slot_init           (decide_init),
    .slot_config         (decide_config),
    .slot_frame          (decide_frame),
    .slot_first_half     (decide_first_half),
    .write_valid         (write_valid),
    .write_init          (write_init),
    .write_frame_odd     (write_frame_odd),
    .context_rdata       (context_rdata),
    .sfd_pattern         (sfd_pattern),
    .held_byte           (held_byte),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .soft_valid          (soft_valid),
    .soft_bit            (soft_bit),
    .soft_confidence     (soft_confidence),
    .soft_value          (soft_value),
    .viterbi_survivor    (viterbi_survivor),
    .viterbi_metric_new  (viterbi_metric_new),
    .traceback_state     (traceback_state),
    .traceback_second    (traceback_second),
    .stored_valid        (stored_valid),
    .viterbi_metric_read (viterbi_metric_read),
    .viterbi_state_read  (viterbi_state_read),
    .viterbi_start       (viterbi_start),
    .viterbi_enable      (viterbi_enable),
    .viterbi_first_value (viterbi_first_value),
    .viterbi_metric_held (viterbi_metric_held),
    .context_word        (state_word),
    .survivor_we         (survivor_we),
    .survivor_waddr      (survivor_waddr),
    .survivor_wdata      (survivor_wdata),
    .decision_valid      (decision_valid),
    .decision_half       (decision_half),
    .phase_update        (phase_update),
    .phase_value         (phase_value)
  );

  // Write back context banks 2 and 3
  // The front end drives banks 0 and 1 from its own registers in the same cycles, so only the select is registered here.
  logic        back_select;
  logic        back_we;
  logic [31:0] back_wdata;
  logic [31:0] start_metric;
  logic [1:0]  write_word;

  assign write_word = slot_index[1:0];
  assign start_metric = (write_index && write_word[0]) ? 32'hFFFF_FFFF : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_select <= 1'b0;
      back_we <= 1'b0;
      back_wdata <= 32'd0;
    end else begin
      back_select <= slot_index[3];
      back_we <= slot_index[3] && write_valid && !flush;
      if (write_init) begin
        back_wdata <= slot_index[2] ? 32'd0 : start_metric;
      end else begin
        back_wdata <= slot_index[2] ? state_word[write_word] : metric_word[write_word];
      end
    end
  end

  assign context_we = back_select ? back_we : frontend_we;

  // Check the front end's half against the lane's own
  assert property (@(posedge clk) disable iff (!rst_n)
    correlation_valid |-> second_half == (trellis_rate && !trellis_first_half))
    else $error("detector_lane %0d: front end and back end disagree on the 100 kbaud half", LANE);
  assign context_wdata = back_select ? back_wdata : frontend_wdata;

endmodule
