// Detector lane slot control

module lane_control
  import niltava_pkg::*;
#(
  // slot cycle after a flush, by default that of lane 0
  parameter logic [3:0] FLUSH_PHASE = 4'd1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        issue_valid,
  input  logic [CFG_BITS-1:0]         issue_config,
  input  logic                        issue_init,
  input  logic [7:0]                  issue_frame,
  input  logic                        timing_top_in,
  output logic [3:0]                  slot_cycle,
  output logic [3:0]                  slot_index,
  output logic                        walk_rate,
  output logic                        walk_pair_phase,
  output logic [5:0]                  walk_frame,
  output logic                        trellis_rate,
  output logic                        trellis_index,
  output logic                        trellis_first_half,
  output logic [5:0]                  trellis_frame,
  output logic                        decide_valid,
  output logic                        decide_init,
  output logic [CFG_BITS-1:0]         decide_config,
  output logic [7:0]                  decide_frame,
  output logic                        decide_first_half,
  output logic                        write_valid,
  output logic                        write_init,
  output logic                        write_index,
  output logic                        write_frame_odd,
  output logic [2:0]                  survivor_raddr
);

  logic                       slot_start;
  logic                       timing_top;
  logic [4:0]                 stage_valid;
  logic [4:0]                 stage_init;
  logic [4:0][CFG_BITS-1:0]   stage_config;
  logic [4:0][7:0]            stage_frame;
  logic [3:1]                 stage_first_half;

  // Count cycles of the lane slot
  // The count is 0 in the issue cycle and realigns on every issue and flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
    end else if (flush) begin
      slot_cycle <= FLUSH_PHASE;
    end else if (issue_valid) begin
      slot_cycle <= 4'd1;
    end else begin
      slot_cycle <= slot_cycle + 4'd1;
    end
  end

  assign slot_start = issue_valid || (slot_cycle == 4'd0);
  assign slot_index = slot_cycle - 4'd1;

  // Check that slots in flight keep the 16-cycle grid
  assert property (@(posedge clk) disable iff (!rst_n) issue_valid && stage_valid != '0 |-> slot_cycle == 4'd0)
    else $error("lane_control: a slot was issued off the grid of the slots in flight");

  // Take the top bit of the timing offset from context 1 word 3
  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd13) begin
      timing_top <= timing_top_in;
    end
  end

  // Shift the slot records every 16 cycles, and drop them all on a flush
  // Stage s holds the slot issued 16 s + 1 to 16 s + 16 cycles ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_init <= '0;
      stage_config <= '0;
      stage_frame <= '0;
      stage_first_half <= '0;
    end else if (flush) begin
      stage_valid <= '0;
      stage_init <= '0;
    end else if (slot_start) begin
      stage_valid <= {stage_valid[3:0], issue_valid};
      stage_init <= {stage_init[3:0], issue_valid && issue_init};
      stage_config <= {stage_config[3:0], issue_config};
      stage_frame <= {stage_frame[3:0], issue_frame};
      stage_first_half <= {stage_first_half[2:1], stage_config[0][CFG_RATE] && (stage_frame[0][0] ^ timing_top)};
    end
  end

  // Hand each unit the slot it works on
  assign walk_rate = stage_config[1][CFG_RATE];
  assign walk_pair_phase = stage_config[1][CFG_PAIR_PHASE];
  assign walk_frame = stage_frame[1][5:0];
  assign trellis_rate = stage_config[2][CFG_RATE];
  assign trellis_index = stage_config[2][CFG_INDEX];
  assign trellis_first_half = stage_first_half[2];
  assign trellis_frame = stage_frame[2][5:0];
  assign decide_valid = stage_valid[3];
  assign decide_init = stage_init[3];
  assign decide_config = stage_config[3];
  assign decide_frame = stage_frame[3];
  assign decide_first_half = stage_first_half[3];
  assign write_valid = stage_valid[4];
  assign write_init = stage_init[4];
  assign write_index = stage_config[4][CFG_INDEX];
  assign write_frame_odd = stage_frame[4][0];

  // Find the survivor read positions
  logic       read_rate;
  logic       read_fec;
  logic       read_pair_phase;
  logic [5:0] read_frame;
  logic [1:0] read_bank;
  logic [1:0] read_word;
  logic       traceback_part1;
  logic [5:0] pair_sum;
  logic [4:0] stage_first;
  logic [4:0] stage_oldest;
  logic [2:0] stage_group;
  logic [2:0] position;

  assign read_rate = stage_config[0][CFG_RATE];
  assign read_fec = stage_config[0][CFG_FEC];
  assign read_pair_phase = stage_config[0][CFG_PAIR_PHASE];
  assign read_frame = stage_frame[0][5:0];
  assign read_bank = slot_index[3:2];
  assign read_word = slot_index[1:0];

  // Find the oldest stage of the traceback reads
  assign pair_sum = read_frame + {5'd0, read_pair_phase};
  assign traceback_part1 = pair_sum[0];
  assign stage_first = pair_sum[5:1] - (traceback_part1 ? 5'd29 : 5'd30);
  assign stage_oldest = traceback_part1 ? stage_first + 5'd12 : stage_first - 5'd4;
  assign stage_group = stage_oldest[4:2] + {2'd0, read_bank < stage_oldest[1:0]} + {1'b0, read_word};

  always_comb begin
    if (read_rate) begin
      position = {~read_frame[0], read_word};
    end else if (read_fec) begin
      position = stage_group;
    end else begin
      // Read the delay-line byte of symbol f - 61
      position = 3'((read_frame - 6'd61) >> 3);
    end
  end

  // Drive the address one cycle ahead of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_raddr <= 3'd0;
    end else begin
      survivor_raddr <= position;
    end
  end

endmodule
