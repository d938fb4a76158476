// Slot issue and bank schedule

module lane_scheduler
  import niltava_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            timebase_valid,
  input  logic [8:0]      schedule_cycle,
  input  logic [7:0]      schedule_frame,
  input  logic            schedule_cut,
  input  logic            schedule_jump,

  output logic [6:0]      lookup_channel,
  input  logic [5:0]      lookup_config,
  input  logic            lookup_init,
  output logic            init_done,
  output logic [6:0]      init_done_channel,
  input  logic [3:0]      lane_enabled,
  input  logic            pending_valid,
  input  logic [1:0]      pending_lane,

  output logic [3:0]      issue_valid,
  output logic [3:0][6:0] issue_channel,
  output logic [3:0][5:0] issue_config,
  output logic [3:0]      issue_init,
  output logic [3:0][7:0] issue_frame,
  output logic [3:0]      lane_clock_enable,

  output logic [3:0][6:0] bank_read_channel,
  output logic [3:0]      bank_read_served,
  output logic [3:0][6:0] bank_write_channel,
  output logic [3:0]      bank_write_issued,
  output logic [1:0]      bank_word,
  output logic [1:0]      read_phase,
  output logic [1:0]      write_phase,
  output logic            realign_guard,

  output logic            slot_read_start,
  output logic [6:0]      slot_read_channel,
  output logic [1:0]      slot_read_lane,

  output logic            decision_slot,
  output logic [1:0]      decision_lane,
  output logic [6:0]      decision_channel,
  output logic            decision_issued,
  output logic [7:0]      decision_frame
);

  // The history reaches back to the write-back slot of the slot whose decision is due.
  localparam int HISTORY = 4 * WRITEBACK_SLOTS + 5;
  localparam logic [6:0] WRITEBACK_DISTANCE = 7'(4 * WRITEBACK_SLOTS);
  localparam logic [6:0] DECISION_DISTANCE = 7'(4 * WRITEBACK_SLOTS + 4);

  // channel of a served slot
  function automatic logic [6:0] served_channel(input logic [6:0] slot);
    return 7'(LANES * slot[6:2]) + {5'd0, slot[1:0]};
  endfunction

  // Channels above the served range take the idle slots, so that every channel has one
  // slot a frame in which the reorder buffer writes its half.
  function automatic logic [6:0] any_channel(input logic [6:0] slot);
    if ({1'b0, slot[1:0]} < 3'(LANES)) begin
      return served_channel(slot);
    end
    return 7'(32 * LANES) + 7'((4 - LANES) * slot[6:2]) + ({5'd0, slot[1:0]} - 7'(LANES));
  endfunction

  function automatic logic slot_served(input logic [1:0] lane);
    return {1'b0, lane} < 3'(LANES);
  endfunction

  logic [6:0]      next_slot;
  logic [6:0]      prepare_slot;
  logic [7:0]      prepare_frame;
  logic [6:0]      prepare_channel;
  logic            prepare_served;
  logic [6:0]      decide_slot;
  logic [7:0]      decide_frame;
  logic [6:0]      decide_channel;
  logic            decide_served;
  logic [5:0]      decide_config;
  logic            decide_init;
  logic            decide_skip;
  logic            decide_issue;
  logic [1:0]      decide_lane;

  logic [6:0]      current_slot;
  logic [7:0]      current_frame;
  logic [6:0]      current_channel;
  logic            current_served;
  logic [HISTORY-1:0] issued_history;
  logic [HISTORY-1:0] decided_history;
  logic [3:0][1:0] drain_count;
  logic            frame_boundary;
  logic [6:0]      realign_count;

  assign next_slot = schedule_cycle[8:2] + 7'd1;
  assign frame_boundary = timebase_valid & (schedule_cycle == 9'd0);

  // prepare the slot that starts in three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_slot <= '0;
      prepare_frame <= '0;
      prepare_channel <= '0;
      prepare_served <= 1'b0;
    end else if (schedule_cycle[1:0] == 2'd1) begin
      prepare_slot <= next_slot;
      prepare_frame <= schedule_frame + {7'd0, (schedule_cycle[8:2] == 7'd127)};
      prepare_channel <= served_channel(next_slot);
      prepare_served <= timebase_valid & slot_served(next_slot[1:0]);
    end
  end

  assign lookup_channel = prepare_channel;

  // sample the channel configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_slot <= '0;
      decide_frame <= '0;
      decide_channel <= '0;
      decide_served <= 1'b0;
      decide_config <= '0;
      decide_init <= 1'b0;
    end else if (schedule_cycle[1:0] == 2'd2) begin
      decide_slot <= prepare_slot;
      decide_frame <= prepare_frame;
      decide_channel <= prepare_channel;
      decide_served <= prepare_served;
      decide_config <= lookup_config;
      decide_init <= lookup_init;
    end
  end

  // A realignment moves the slot grid and flushes the slots in flight from the lanes. No slot
  // starts in the first 34 words of the new input frame, and the crossbar's write check rests
  // until the slots issued before the cut would have finished their write-backs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_count <= '0;
    end else begin
      if (schedule_jump) begin
        realign_count <= 7'd96;
      end else if (realign_count != 7'd0) begin
        realign_count <= realign_count - 7'd1;
      end
    end
  end

  assign realign_guard = (realign_count != 7'd0);
  assign decide_skip = schedule_cut | schedule_jump | (realign_count > 7'd64);
  assign decide_issue = decide_served & decide_config[CFG_ENABLE] & ~decide_skip;
  assign decide_lane = decide_slot[1:0];

  // issue to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_channel <= '0;
      issue_config <= '0;
      issue_init <= '0;
      issue_frame <= '0;
      init_done <= 1'b0;
      init_done_channel <= '0;
      current_slot <= '0;
      current_frame <= '0;
      current_channel <= '0;
      current_served <= 1'b0;
      issued_history <= '0;
      decided_history <= '0;
    end else begin
      issue_valid <= '0;
      init_done <= 1'b0;
      // A skipped slot, and a slot issued in the cycle before a realignment, reads no context and
      // answers no lane-state read.
      if (schedule_jump) begin
        current_served <= 1'b0;
        issued_history <= '0;
        decided_history <= '0;
      end else if (schedule_cycle[1:0] == 2'd3) begin
        issue_valid[decide_lane] <= decide_issue;
        issue_channel[decide_lane] <= decide_channel;
        issue_config[decide_lane] <= decide_config;
        issue_init[decide_lane] <= decide_init;
        issue_frame[decide_lane] <= decide_frame;
        init_done <= decide_issue & decide_init;
        init_done_channel <= decide_channel;
        current_slot <= decide_slot;
        current_frame <= decide_frame;
        current_channel <= decide_channel;
        current_served <= decide_served & ~decide_skip;
        issued_history <= {issued_history[HISTORY-2:0], decide_issue};
        decided_history <= {decided_history[HISTORY-2:0], decide_issue & ~decide_init};
      end
    end
  end

  // Keep a lane clocked while a channel of it is enabled, for three frame boundaries after its
  // last issue, and while it holds a pending lane-state read. The enable only changes at the
  // lane's own slot start, so the lane always sees whole slots.
  logic [3:0] lane_clock_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_run <= '0;
      drain_count <= '0;
    end else begin
      if (frame_boundary) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (drain_count[lane] != 2'd0) begin
            drain_count[lane] <= drain_count[lane] - 2'd1;
          end
        end
      end
      if (schedule_cycle[1:0] == 2'd3 && decide_served) begin
        lane_clock_run[decide_lane] <= decide_issue
                                     | lane_enabled[decide_lane]
                                     | (drain_count[decide_lane] != 2'd0)
                                     | (pending_valid & (pending_lane == decide_lane));
        if (decide_issue) begin
          drain_count[decide_lane] <= 2'd3;
        end
      end
    end
  end

  // Run the lane clocks while the core reset is held. A simulation that starts with the reset
  // already low sees no falling edge, and a lane register then takes its reset only at a clock
  // edge. The reset releases on a clock edge, so the gates close before the next one and the lanes
  // stop at slot cycle 0 as before.
  assign lane_clock_enable = lane_clock_run | {4{~rst_n}};

  // Rotate the slots through the banks. A realignment also clears the write-backs already on
  // their way to the banks, because the crossbar's write phase jumps with the schedule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_channel <= '0;
      bank_read_served <= '0;
      bank_write_channel <= '0;
      bank_write_issued <= '0;
    end else if (schedule_jump) begin
      bank_write_issued <= '0;
    end else if (schedule_cycle[1:0] == 2'd1) begin
      bank_read_channel[0] <= current_channel;
      bank_read_served[0] <= current_served & timebase_valid;
      bank_write_channel[0] <= served_channel(current_slot - WRITEBACK_DISTANCE);
      bank_write_issued[0] <= issued_history[4*WRITEBACK_SLOTS] & timebase_valid;
      for (int bank = 1; bank < 4; bank++) begin
        bank_read_channel[bank] <= bank_read_channel[bank-1];
        bank_read_served[bank] <= bank_read_served[bank-1];
        bank_write_channel[bank] <= bank_write_channel[bank-1];
        bank_write_issued[bank] <= bank_write_issued[bank-1];
      end
    end
  end

  // word and crossbar phases for the next register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_word <= '0;
      read_phase <= '0;
      write_phase <= '0;
    end else begin
      bank_word <= schedule_cycle[1:0] - 2'd1;
      read_phase <= schedule_cycle[3:2] - 2'd1;
      write_phase <= 2'((schedule_cycle[3:0] - 4'd1) >> 2);
    end
  end

  // announce the first context read of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_start <= 1'b0;
      slot_read_channel <= '0;
      slot_read_lane <= '0;
    end else begin
      slot_read_start <= (schedule_cycle[1:0] == 2'd2) & current_served & timebase_valid;
      slot_read_channel <= current_channel;
      slot_read_lane <= current_slot[1:0];
    end
  end

  // announce the decision of each slot's write-back channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_slot <= 1'b0;
      decision_lane <= '0;
      decision_channel <= '0;
      decision_issued <= 1'b0;
      decision_frame <= '0;
    end else begin
      decision_slot <= (schedule_cycle[1:0] == 2'd0) & timebase_valid;
      decision_lane <= current_slot[1:0];
      decision_channel <= any_channel(current_slot - DECISION_DISTANCE);
      decision_issued <= decided_history[4*WRITEBACK_SLOTS+4];
      decision_frame <= current_frame + {7'd0, (current_slot >= DECISION_DISTANCE)};
    end
  end

  // Check that a realignment restarts the schedule where the lanes restart their slot count
  assert property (@(posedge clk) disable iff (!rst_n) schedule_jump |-> schedule_cycle == 9'(SCHEDULE_LEAD))
    else $error("lane_scheduler: realignment off the lanes' restart cycle");

  // check issue cycles against the lane offsets
  for (genvar lane = 0; lane < 4; lane++) begin : g_issue_check
    assert property (@(posedge clk) disable iff (!rst_n)
      issue_valid[lane] |-> (schedule_cycle[3:0] == 4'(4 * lane)))
      else $error("lane_scheduler: issue to lane %0d off its slot", lane);
    assert property (@(posedge clk) disable iff (!rst_n)
      issue_valid[lane] |-> (lane < LANES))
      else $error("lane_scheduler: issue to an absent lane");
  end

endmodule
