// Viterbi traceback

module lane_traceback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       slot_cycle,
  input  logic             slot_rate,
  input  logic             slot_pair_phase,
  input  logic [5:0]       slot_frame,
  input  logic [7:0][5:0]  viterbi_metric,
  input  logic [2:0]       stored_state,
  input  logic [15:0][7:0] survivor_byte,
  output logic [2:0]       result_state,
  output logic [5:0]       result_second
);

  // Find the best state, ties to the lowest, over two cycles
  logic [3:0][2:0] pair_state;
  logic [3:0][5:0] pair_metric;
  logic [1:0][2:0] quad_state;
  logic [1:0][5:0] quad_metric;
  logic [2:0]      start_state;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd4) begin
      for (int n = 0; n < 4; n++) begin
        pair_state[n] <= {2'(n), viterbi_metric[2 * n + 1] < viterbi_metric[2 * n]};
        pair_metric[n] <= (viterbi_metric[2 * n + 1] < viterbi_metric[2 * n]) ? viterbi_metric[2 * n + 1]
                                                                              : viterbi_metric[2 * n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      quad_state[n] = (pair_metric[2 * n + 1] < pair_metric[2 * n]) ? pair_state[2 * n + 1] : pair_state[2 * n];
      quad_metric[n] = (pair_metric[2 * n + 1] < pair_metric[2 * n]) ? pair_metric[2 * n + 1] : pair_metric[2 * n];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd5) begin
      start_state <= (quad_metric[1] < quad_metric[0]) ? quad_state[1] : quad_state[0];
    end
  end

  // Find the smallest distance of the other states, over two cycles
  logic [7:0][5:0] masked_metric;
  logic [3:0][5:0] other_pair;
  logic [1:0][5:0] other_quad;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      masked_metric[n] = (3'(n) == start_state) ? 6'd63 : viterbi_metric[n];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd6) begin
      for (int n = 0; n < 4; n++) begin
        other_pair[n] <= (masked_metric[2 * n + 1] < masked_metric[2 * n]) ? masked_metric[2 * n + 1]
                                                                          : masked_metric[2 * n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      other_quad[n] = (other_pair[2 * n + 1] < other_pair[2 * n]) ? other_pair[2 * n + 1] : other_pair[2 * n];
    end
  end

  // Plan the traceback one cycle ahead
  // Part 1 frames at 200 kbaud start from the best state and run 16 stages, part 2 frames continue from the stored
  // state over 11 stages, and 100 kbaud runs 12 stages from the best state.
  logic [5:0] pair_sum;
  logic       part1;
  logic [4:0] newest_200;
  logic [4:0] half_symbol;
  logic [4:0] newest_100;
  logic [4:0] stage;
  logic [4:0] steps_left;
  logic       walk_rate;

  assign pair_sum = slot_frame + {5'd0, slot_pair_phase};
  assign part1 = pair_sum[0];
  assign newest_200 = pair_sum[5:1] + (part1 ? 5'd30 : 5'd13);
  assign half_symbol = 5'((slot_frame - 6'd57) >> 1);
  assign newest_100 = 5'((half_symbol + {4'd0, slot_pair_phase}) >> 1) + 5'd12;

  logic       plan_rate;
  logic       plan_part1;
  logic [3:0] plan_index;
  logic [4:0] plan_stage;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd5) begin
      plan_rate <= slot_rate;
      plan_part1 <= part1;
      plan_index <= slot_rate ? {newest_100[1:0], newest_100[3:2]} : {newest_200[1:0], 2'd3};
      plan_stage <= (slot_rate ? newest_100 : newest_200) - 5'd1;
    end
  end

  // Step back one stage a cycle
  // The first step is taken in the set-up cycle, so that 16 steps fit the 16 cycles of the slot.
  logic       setup;
  logic [3:0] step_count;
  logic [2:0] state;
  logic [2:0] step_state;
  logic [3:0] step_index;
  logic [7:0] step_byte;
  logic [5:0] walk_second;

  assign setup = (slot_cycle == 4'd6);

  always_comb begin
    if (setup) begin
      step_state = (plan_rate || plan_part1) ? start_state : stored_state;
      step_index = plan_index;
    end else begin
      step_state = state;
      step_index = walk_rate ? {stage[1:0], stage[3:2]} : {stage[1:0], ~step_count[3:2]};
    end
  end

  assign step_byte = survivor_byte[step_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'd0;
    end else if (setup) begin
      if (plan_rate) begin
        steps_left <= 5'd11;
      end else if (plan_part1) begin
        steps_left <= 5'd15;
      end else begin
        steps_left <= 5'd10;
      end
    end else if (steps_left != 5'd0) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      walk_rate <= plan_rate;
      stage <= plan_stage;
      step_count <= 4'd1;
      state <= {step_state[1:0], step_byte[step_state]};
    end else if (steps_left != 5'd0) begin
      stage <= stage - 5'd1;
      step_count <= step_count + 4'd1;
      state <= {step_state[1:0], step_byte[step_state]};
    end
  end

  // Hold the results until the context write-back
  logic [2:0] done_state;
  logic [5:0] done_second;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd7) begin
      walk_second <= (other_quad[1] < other_quad[0]) ? other_quad[1] : other_quad[0];
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      done_state <= state;
      done_second <= walk_second;
    end
    if (slot_cycle == 4'd0) begin
      result_state <= done_state;
      result_second <= done_second;
    end
  end

endmodule
