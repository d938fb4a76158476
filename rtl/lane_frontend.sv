// Detector lane front end

module lane_frontend
  import niltava_pkg::*;
#(
  // slot cycle after a flush, by default that of lane 0
  parameter logic [3:0] FLUSH_PHASE = 4'd1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              issue_valid,
  input  logic [6:0]        issue_channel,
  input  logic [5:0]        issue_config,
  input  logic              issue_init,
  input  logic [7:0]        issue_frame,
  input  logic [31:0]       sample_data,
  input  logic [31:0]       context_rdata,
  input  logic              carrier_error_valid,
  input  logic [15:0]       carrier_error,
  output logic              correlation_valid,
  output logic [7:0][11:0]  correlation_i,
  output logic [7:0][11:0]  correlation_q,
  output logic              second_half,
  output logic              frontend_we,
  output logic [31:0]       frontend_wdata
);

  // Unit schedule, in cycles after the issue cycle t0. Each value is the first cycle in which the unit's inputs are
  // readable from registers. The interpolator, timing loop and correlator start as soon as the combiner, the filter
  // and the timing discriminator have their samples, and the correlations leave at t0 + 44.
  localparam int INTERPOLATOR_FIRST = 17;
  localparam int ANTENNA_FIRST = 23;
  localparam int TIMING_FIRST = 26;
  localparam int CORRELATOR_FIRST = 29;
  localparam int CORRELATION_CYCLE = 44;
  localparam int CARRIER_FIRST = 57;
  localparam int WRITE_FIRST = LANE_SLOT_CYCLES * WRITEBACK_SLOTS + WRITE_LEAD;

  // Loop gains and scales of the lane datapath
  localparam int PSI_SHIFT = 2;
  localparam int PSI_GAIN = 3;
  localparam int TED_SHIFT = 4;
  localparam int TED_SCALE = 9;
  localparam int TED_SCALE_SLOW = 10;
  localparam int TED_LEVEL = 32;
  localparam int TAU_KP = 0;
  localparam int TAU_KI = 8;
  localparam int TAU_STEP = 2;
  localparam int TAU_HOLD = 8;
  localparam int TAU_EDGE_ERROR = 4;
  localparam int TAU_EDGE_INTEG = 1023;
  localparam int TAU_WINDOW = 15;
  localparam int TAU_QUIET = 4;
  localparam int CORR_SHIFT = 6;
  localparam int CAR_KI = 14;
  localparam int CAR_KP = 20;

  // Hold lines shift once a slot, in a cycle where their input still belongs to this slot, and their last stage
  // covers the write-back cycle of its word.
  localparam int SPAN_SHIFT = READ_LEAD + 4;
  localparam int CARRIER_SHIFT = 22;
  localparam int HISTORY_SHIFT = 29;
  localparam int COMBINED_SHIFT = 32;
  localparam int ANTENNA_SHIFT = 40;
  localparam int TIMING_SHIFT = 59;

  typedef struct packed {
    logic valid;
    logic init;
    logic half_rate;
    logic modulation_index;
    logic frame_odd;
    logic second_half;
  } slot_t;

  logic [3:0]   phase;
  slot_t [4:0]  slot;
  logic [31:0]  sample_in;
  logic [31:0]  context_in;
  logic         carrier_error_valid_in;
  logic [15:0]  carrier_error_in;

  // Register the lane inputs before any logic, because they arrive over the crossbar.
  always_ff @(posedge clk) begin
    sample_in <= sample_data;
    context_in <= context_rdata;
    carrier_error_valid_in <= carrier_error_valid;
    carrier_error_in <= carrier_error;
  end

  // Count the cycles of the lane slot, phase 0 at t0. A flush moves the count onto the slot grid
  // that a realignment starts, so the next issue finds it at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (flush) begin
      phase <= FLUSH_PHASE;
    end else if (issue_valid) begin
      phase <= 4'd1;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Slots come every 16 cycles, so an issue off the count may only restart an idle lane after its clock stopped.
  issue_on_count: assert property (@(posedge clk) disable iff (!rst_n) issue_valid |-> phase == 4'd0 || slot == '0);

  // Advance the slot records at every slot start. slot[n] is the slot issued n slots ago from t0 + 1 on. A 100 kbaud
  // frame is a second half when the parity of the issue frame equals TAU[8], which is known by the first advance.
  logic [31:0] timing_word;
  logic        slot_start;

  assign slot_start = phase == 4'd0 || issue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (flush) begin
      slot <= '0;
    end else if (slot_start) begin
      slot[0].valid <= issue_valid;
      slot[0].init <= issue_init;
      slot[0].half_rate <= issue_config[CFG_RATE];
      slot[0].modulation_index <= issue_config[CFG_INDEX];
      slot[0].frame_odd <= issue_frame[0];
      slot[0].second_half <= 1'b0;
      slot[1] <= slot[0];
      slot[1].second_half <= slot[0].half_rate && slot[0].frame_odd == timing_word[8];
      slot[4:2] <= slot[3:1];
    end
  end

  // derotate and combine the antennas
  logic [31:0]         carrier_phase;
  logic [31:0]         carrier_frequency;
  logic [15:0]         antenna_offset;
  logic [15:0]         carrier_error_old;
  logic [3:0][15:0]    combined;
  logic signed [18:0]  antenna_correlation_i;
  logic signed [18:0]  antenna_correlation_q;

  lane_derotator u_derotator (
    .clk                   (clk),
    .phase                 (phase),
    .sample_in             (sample_in),
    .context_in            (context_in),
    .carrier_phase         (carrier_phase),
    .carrier_frequency     (carrier_frequency),
    .antenna_offset        (antenna_offset),
    .carrier_error_last    (carrier_error_old),
    .combined              (combined),
    .antenna_correlation_i (antenna_correlation_i),
    .antenna_correlation_q (antenna_correlation_q)
  );

  // update the antenna 1 offset
  logic [15:0]        antenna_offset_next;
  logic signed [15:0] antenna_error;

  lane_antenna_loop #(
    .FIRST     (ANTENNA_FIRST),
    .PSI_SHIFT (PSI_SHIFT),
    .PSI_GAIN  (PSI_GAIN)
  ) u_antenna_loop (
    .clk           (clk),
    .phase         (phase),
    .correlation_i (antenna_correlation_i),
    .correlation_q (antenna_correlation_q),
    .offset        (antenna_offset),
    .offset_next   (antenna_offset_next),
    .offset_error  (antenna_error)
  );

  // interpolate
  logic [31:0]      history_word;
  logic [3:0][8:0]  interpolated_i;
  logic [3:0][8:0]  interpolated_q;

  lane_interpolator #(
    .FIRST (INTERPOLATOR_FIRST)
  ) u_interpolator (
    .clk          (clk),
    .phase        (phase),
    .context_in   (context_in),
    .combined     (combined),
    .history_word (history_word),
    .timing_word  (timing_word),
    .output_i     (interpolated_i),
    .output_q     (interpolated_q)
  );

  // Keep the span value of the last frame, from context 0 word 3, until the slow discriminator uses it.
  logic [15:0] span_early;

  lane_slot_delay #(
    .WIDTH  (16),
    .STAGES (2),
    .PHASE  (SPAN_SHIFT % LANE_SLOT_CYCLES)
  ) u_span_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  (context_in[31:16]),
    .data_out (span_early)
  );

  // update the timing loop, at 100 kbaud only in second halves
  logic [31:0] timing_next;
  logic [15:0] span_late;
  logic        timing_update;

  assign timing_update = !slot[2].half_rate || slot[2].second_half;

  lane_timing_loop #(
    .FIRST          (TIMING_FIRST),
    .TED_SHIFT      (TED_SHIFT),
    .TED_SCALE      (TED_SCALE),
    .TED_SCALE_SLOW (TED_SCALE_SLOW),
    .TED_LEVEL      (TED_LEVEL),
    .TAU_KP         (TAU_KP),
    .TAU_KI         (TAU_KI),
    .TAU_STEP       (TAU_STEP),
    .TAU_HOLD       (TAU_HOLD),
    .TAU_EDGE_ERROR (TAU_EDGE_ERROR),
    .TAU_EDGE_INTEG (TAU_EDGE_INTEG),
    .TAU_WINDOW     (TAU_WINDOW),
    .TAU_QUIET      (TAU_QUIET)
  ) u_timing_loop (
    .clk         (clk),
    .phase       (phase),
    .sample_i    (interpolated_i),
    .sample_q    (interpolated_q),
    .timing_word (timing_word),
    .span_early  (span_early),
    .update      (timing_update),
    .half_rate   (slot[2].half_rate),
    .span_late   (span_late),
    .timing_next (timing_next)
  );

  // correlate against the eight waveforms
  lane_correlator #(
    .FIRST      (CORRELATOR_FIRST),
    .CORR_SHIFT (CORR_SHIFT)
  ) u_correlator (
    .clk              (clk),
    .phase            (phase),
    .modulation_index (slot[1].modulation_index),
    .half_rate        (slot[1].half_rate),
    .second_half      (slot[1].second_half),
    .sample_i         (interpolated_i),
    .sample_q         (interpolated_q),
    .correlation_i    (correlation_i),
    .correlation_q    (correlation_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_valid <= 1'b0;
      second_half <= 1'b0;
    end else if (flush) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= phase == 4'((CORRELATION_CYCLE - 1) % LANE_SLOT_CYCLES) && slot[2].valid && !slot[2].init;
      second_half <= slot[2].second_half;
    end
  end

  // hold the carrier state until the phase error returns
  logic [31:0] carrier_phase_held;
  logic [31:0] carrier_frequency_held;
  logic [15:0] carrier_error_held;

  lane_slot_delay #(
    .WIDTH  (80),
    .STAGES (3),
    .PHASE  (CARRIER_SHIFT % LANE_SLOT_CYCLES)
  ) u_carrier_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  ({carrier_phase, carrier_frequency, carrier_error_old}),
    .data_out ({carrier_phase_held, carrier_frequency_held, carrier_error_held})
  );

  // update the carrier loop
  logic [31:0] carrier_phase_next;
  logic [31:0] carrier_frequency_next;
  logic [15:0] carrier_error_last;

  lane_carrier_loop #(
    .FIRST  (CARRIER_FIRST),
    .CAR_KI (CAR_KI),
    .CAR_KP (CAR_KP)
  ) u_carrier_loop (
    .clk               (clk),
    .phase             (phase),
    .carrier_phase     (carrier_phase_held),
    .carrier_frequency (carrier_frequency_held),
    .error_held        (carrier_error_held),
    .error_valid       (carrier_error_valid_in),
    .error             (carrier_error_in),
    .phase_next        (carrier_phase_next),
    .frequency_next    (carrier_frequency_next),
    .error_last        (carrier_error_last)
  );

  // hold the other results until the write-back
  logic [15:0]      antenna_offset_held;
  logic [15:0]      antenna_error_held;
  logic [15:0]      span_held;
  logic [31:0]      history_held;
  logic [3:0][15:0] combined_held;
  logic [31:0]      timing_held;

  lane_slot_delay #(
    .WIDTH  (48),
    .STAGES (2),
    .PHASE  (ANTENNA_SHIFT % LANE_SLOT_CYCLES)
  ) u_antenna_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  ({span_late, antenna_error, antenna_offset_next}),
    .data_out ({span_held, antenna_error_held, antenna_offset_held})
  );

  lane_slot_delay #(
    .WIDTH  (32),
    .STAGES (3),
    .PHASE  (HISTORY_SHIFT % LANE_SLOT_CYCLES)
  ) u_history_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  (history_word),
    .data_out (history_held)
  );

  lane_slot_delay #(
    .WIDTH  (64),
    .STAGES (3),
    .PHASE  (COMBINED_SHIFT % LANE_SLOT_CYCLES)
  ) u_combined_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  (combined),
    .data_out (combined_held)
  );

  lane_slot_delay #(
    .WIDTH  (32),
    .STAGES (1),
    .PHASE  (TIMING_SHIFT % LANE_SLOT_CYCLES)
  ) u_timing_delay (
    .clk      (clk),
    .phase    (phase),
    .data_in  (timing_next),
    .data_out (timing_held)
  );

  // write back context banks 0 and 1 of the slot issued four slots earlier
  logic [3:0]  write_step;
  logic [2:0]  word;
  logic [31:0] result_word;

  assign write_step = phase - 4'((WRITE_FIRST - 1) % LANE_SLOT_CYCLES);
  assign word = write_step[2:0];

  always_comb begin
    case (word)
      3'd0: result_word = carrier_phase_next;
      3'd1: result_word = carrier_frequency_next;
      3'd2: result_word = {carrier_error_last, antenna_offset_held};
      3'd3: result_word = {span_held, antenna_error_held};
      3'd4: result_word = history_held;
      3'd5: result_word = {combined_held[1], combined_held[0]};
      3'd6: result_word = {combined_held[3], combined_held[2]};
      default: result_word = timing_held;
    endcase
  end

  // Write start values (TAU of two samples, all else zero) in a slot that initializes the channel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontend_we <= 1'b0;
      frontend_wdata <= '0;
    end else begin
      frontend_we <= (write_step <= 4'd7) && slot[4].valid && !flush;
      if (slot[4].init) begin
        frontend_wdata <= word == 3'd7 ? 32'd128 : 32'd0;
      end else begin
        frontend_wdata <= result_word;
      end
    end
  end

endmodule
