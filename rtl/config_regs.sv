// Channel configuration, global registers and read-back answers

module config_regs
  import niltava_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             config_valid,
  input  logic [6:0]       config_channel,
  input  logic [31:0]      config_data,
  input  logic             align_error,
  input  logic             schedule_jump,
  input  logic [15:0]      input_frame,
  input  logic             readback_overflow,

  input  logic [6:0]       lookup_channel,
  output logic [5:0]       lookup_config,
  output logic             lookup_init,
  input  logic             init_done,
  input  logic [6:0]       init_done_channel,
  output logic [3:0]       lane_enabled,

  input  logic [6:0]       enable_channel,
  output logic             enable_value,

  input  logic             slot_read_start,
  input  logic [6:0]       slot_read_channel,
  input  logic [1:0]       slot_read_lane,
  input  logic [3:0][31:0] lane_context_rdata,
  output logic             pending_valid,
  output logic [1:0]       pending_lane,

  input  logic             decision_slot,
  input  logic [1:0]       decision_lane,
  input  logic [6:0]       decision_channel,
  input  logic             decision_issued,
  input  logic [3:0]       lane_phase_update,
  input  logic [3:0]       lane_phase_value,

  output logic [15:0]      sfd,
  output logic             answer_valid,
  output logic [31:0]      answer_data
);

  localparam int SERVED = 32 * LANES;

  logic [CHANNELS-1:0][CFG_BITS-1:0] channel_config;
  logic [CHANNELS-1:0]               needs_init;
  logic                              restart_all;

  logic [3:0]  opcode;
  logic        request_served;
  logic        write_channel;
  logic        read_channel;
  logic        read_lane;
  logic        write_global;
  logic        read_global;
  logic        bad_request;
  logic        phase_write;
  logic [6:0]  phase_channel;
  logic        phase_value;
  logic [5:0]  global_address;
  logic [15:0] global_value;
  logic [3:0]  status;
  logic        refuse_lane;

  logic [1:0]  immediate_kind;
  logic [5:0]  immediate_address;
  logic        immediate_refused;
  logic        immediate_valid;
  logic [15:0] immediate_head;
  logic [15:0] immediate_value;

  logic        pending_bound;
  logic [6:0]  pending_channel;
  logic [4:0]  pending_field;
  logic [4:0]  capture_count;
  logic [1:0]  capture_lane;
  logic        lane_answer_valid;
  logic [31:0] lane_answer_data;
  logic [31:0] captured_word;

  // decode the request
  assign opcode = config_data[31:28];
  assign request_served = ({1'b0, config_channel} < 8'(SERVED));
  assign write_channel = config_valid & (opcode == OP_WRITE_CHANNEL);
  assign read_channel = config_valid & (opcode == OP_READ_CHANNEL);
  assign read_lane = config_valid & (opcode == OP_READ_LANE);
  assign write_global = config_valid & (opcode == OP_WRITE_GLOBAL);
  assign read_global = config_valid & (opcode == OP_READ_GLOBAL);
  assign bad_request = config_valid & ~(write_channel | read_channel | read_lane | write_global | read_global);
  assign refuse_lane = read_lane & request_served & pending_valid;
  assign global_address = config_data[21:16];

  // take the lanes' pair phase in a register first, since the lanes sit far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write <= 1'b0;
      phase_channel <= '0;
      phase_value <= 1'b0;
    end else begin
      phase_write <= decision_slot & decision_issued & lane_phase_update[decision_lane];
      phase_channel <= decision_channel;
      phase_value <= lane_phase_value[decision_lane];
    end
  end

  // Restart every enabled channel after a realignment, from one register near the channel bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_all <= 1'b0;
    end else begin
      restart_all <= schedule_jump;
    end
  end

  // per-channel registers, kept only for served channels
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    if (channel < SERVED) begin : g_served
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          channel_config[channel] <= '0;
          needs_init[channel] <= 1'b0;
        end else begin
          if (write_channel && config_channel == 7'(channel)) begin
            channel_config[channel] <= config_data[CFG_BITS-1:0];
          end else if (phase_write && phase_channel == 7'(channel)) begin
            channel_config[channel][CFG_PAIR_PHASE] <= phase_value;
          end
          if (write_channel && config_channel == 7'(channel)
              && config_data[CFG_ENABLE] && !channel_config[channel][CFG_ENABLE]) begin
            needs_init[channel] <= 1'b1;
          end else if (restart_all && channel_config[channel][CFG_ENABLE]) begin
            needs_init[channel] <= 1'b1;
          end else if (init_done && init_done_channel == 7'(channel)) begin
            needs_init[channel] <= 1'b0;
          end
        end
      end
    end else begin : g_unserved
      assign channel_config[channel] = '0;
      assign needs_init[channel] = 1'b0;
    end
  end

  // lookups for the scheduler and the reorder buffer
  assign lookup_config = channel_config[lookup_channel];
  assign lookup_init = needs_init[lookup_channel];

  // The reorder buffer sits at the far edge, so its enable lookup leaves from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_value <= 1'b0;
    end else begin
      enable_value <= channel_config[enable_channel][CFG_ENABLE];
    end
  end

  // lanes with an enabled channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enabled <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_enabled[lane] <= 1'b0;
        for (int channel = lane; channel < SERVED; channel += LANES) begin
          if (channel_config[channel][CFG_ENABLE]) begin
            lane_enabled[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      sfd <= SFD_RESET;
    end else begin
      if (write_global && global_address == 6'h02) begin
        status <= status & ~config_data[3:0];
      end
      if (align_error) begin
        status[0] <= 1'b1;
      end
      if (readback_overflow) begin
        status[1] <= 1'b1;
      end
      if (bad_request) begin
        status[2] <= 1'b1;
      end
      if (refuse_lane) begin
        status[3] <= 1'b1;
      end
      if (write_global && global_address == 6'h03) begin
        sfd <= config_data[15:0];
      end
    end
  end

  always_comb begin
    case (global_address)
      6'h00: global_value = ID_VALUE;
      6'h01: global_value = {8'(SERVED), 4'd0, 4'(LANES)};
      6'h02: global_value = {12'd0, status};
      6'h03: global_value = sfd;
      6'h04: global_value = input_frame;
      default: global_value = '0;
    endcase
  end

  // Answers that leave at once take two stages: the first registers the request with the
  // values it reads, the second builds the word.
  always_comb begin
    immediate_kind = RB_CHANNEL;
    immediate_address = 6'd0;
    immediate_refused = 1'b0;
    if (read_channel) begin
      immediate_kind = request_served ? RB_CHANNEL : RB_NOT_SERVED;
    end else if (read_global) begin
      immediate_kind = RB_GLOBAL;
      immediate_address = global_address;
    end else if (read_lane) begin
      immediate_kind = request_served ? RB_LANE : RB_NOT_SERVED;
      immediate_address = {1'b0, config_data[4:0]};
      immediate_refused = request_served;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      immediate_valid <= 1'b0;
      immediate_head <= '0;
      immediate_value <= '0;
    end else begin
      immediate_valid <= read_channel | read_global | (read_lane & (~request_served | pending_valid));
      immediate_head <= {immediate_kind,
                         read_global ? 7'd0 : config_channel,
                         immediate_address,
                         immediate_refused};
      if (read_channel && request_served) begin
        immediate_value <= {10'd0, channel_config[config_channel]};
      end else if (read_global) begin
        immediate_value <= global_value;
      end else begin
        immediate_value <= 16'd0;
      end
    end
  end

  // Hold one lane-state read until the channel's next slot. The capture counts from the slot's
  // first context read to the requested word on the lane's read bus.
  assign captured_word = lane_context_rdata[capture_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bound <= 1'b0;
      pending_channel <= '0;
      pending_field <= '0;
      pending_lane <= '0;
      capture_count <= '0;
      capture_lane <= '0;
      lane_answer_valid <= 1'b0;
      lane_answer_data <= '0;
    end else begin
      if (read_lane && request_served && !pending_valid) begin
        pending_valid <= 1'b1;
        pending_bound <= 1'b0;
        pending_channel <= config_channel;
        pending_field <= config_data[4:0];
        pending_lane <= 2'(config_channel % 7'(LANES));
      end
      if (pending_valid && !pending_bound && slot_read_start && slot_read_channel == pending_channel) begin
        pending_bound <= 1'b1;
        capture_lane <= slot_read_lane;
        capture_count <= 5'd3 + {1'b0, pending_field[4:1]};
      end
      if (capture_count != 5'd0) begin
        capture_count <= capture_count - 5'd1;
      end
      if (capture_count == 5'd1) begin
        lane_answer_valid <= 1'b1;
        lane_answer_data <= {RB_LANE, pending_channel, 1'b0, pending_field, 1'b0,
                             pending_field[0] ? captured_word[31:16] : captured_word[15:0]};
      end
      if (lane_answer_valid && !immediate_valid) begin
        lane_answer_valid <= 1'b0;
        pending_valid <= 1'b0;
        pending_bound <= 1'b0;
      end

      // Drop a read still pending at a realignment. Its answer would fall in the output stop
      // that the realignment starts, and the next read is then accepted at once.
      if (schedule_jump) begin
        pending_valid <= 1'b0;
        pending_bound <= 1'b0;
        capture_count <= 5'd0;
        lane_answer_valid <= 1'b0;
      end
    end
  end

  // answer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= immediate_valid | lane_answer_valid;
      answer_data <= immediate_valid ? {immediate_head, immediate_value} : lane_answer_data;
    end
  end

endmodule
