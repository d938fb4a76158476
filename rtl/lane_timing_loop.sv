// Symbol timing loop

module lane_timing_loop #(
  parameter int FIRST = 29,
  parameter int TED_SHIFT = 4,
  parameter int TED_SCALE = 9,
  parameter int TED_SCALE_SLOW = 10,
  parameter int TED_LEVEL = 32,
  parameter int TAU_KP = 0,
  parameter int TAU_KI = 8,
  parameter int TAU_STEP = 2,
  parameter int TAU_HOLD = 8,
  parameter int TAU_EDGE_ERROR = 4,
  parameter int TAU_EDGE_INTEG = 1023,
  parameter int TAU_WINDOW = 15,
  parameter int TAU_QUIET = 4
) (
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic [3:0][8:0]    sample_i,
  input  logic [3:0][8:0]    sample_q,
  input  logic [31:0]        timing_word,
  input  logic signed [15:0] span_early,
  input  logic               update,
  input  logic               half_rate,
  output logic signed [15:0] span_late,
  output logic [31:0]        timing_next
);

  // Size the offset step by the gains.
  localparam int ERROR_TERM = 7 + TAU_KP;
  localparam int INTEGRATOR_TERM = 16 - TAU_KI;
  localparam int STEP_SUM = (ERROR_TERM > INTEGRATOR_TERM ? ERROR_TERM : INTEGRATOR_TERM) + 1;
  localparam int STEP = STEP_SUM - TAU_STEP;
  localparam int OFFSET_SUM = (STEP > 10 ? STEP : 10) + 1;

  logic [3:0]         step;
  logic [31:0]        state;
  logic signed [16:0] operand_x;
  logic signed [8:0]  operand_z;
  logic signed [25:0] product;
  logic signed [25:0] partial;
  logic signed [17:0] difference_first;
  logic signed [18:0] difference;
  logic signed [16:0] factor_a;
  logic signed [16:0] factor_b;
  logic signed [33:0] factor_product;
  logic signed [33:0] scaled;
  logic signed [6:0]  error;
  logic signed [15:0] integrator;
  logic signed [16:0] integrator_sum;
  logic signed [15:0] integrator_next;
  logic signed [STEP_SUM-1:0]   increment_sum;
  logic signed [STEP-1:0]       increment;
  logic signed [OFFSET_SUM-1:0] offset_sum;
  logic [8:0]         offset;
  logic [8:0]         half_low;
  logic [8:0]         half_high;
  logic               within_half;
  logic               downward;
  logic               upward;
  logic               middle_crossed;
  logic [8:0]         edge_offset;
  logic signed [16:0] level_sum;
  logic               quiet;
  logic [3:0]         edge_window;
  logic [2:0]         edge_count;
  logic               edge_closed;
  logic [3:0]         quiet_count;
  logic               reopened;
  logic [3:0]         window_now;
  logic [2:0]         count_now;
  logic [3:0]         window_next;
  logic signed [7:0]  outward_error;
  logic [3:0]         count_next;
  logic               crossing_due;
  logic signed [15:0] integrator_held;

  assign step = phase - 4'(FIRST);

  // Keep the timing word of this slot, because the interpolator loads the next one first.
  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      state <= timing_word;
    end
  end

  // Run all products of the discriminators through one multiplier. Steps 0 to 7 form the cross terms of q1, q2, q3
  // and the span, and steps 11 and 12 multiply the first error factor by the upper and the lower part of the second.
  always_ff @(posedge clk) begin
    case (step)
      4'd0: begin
        operand_x <= 17'($signed(sample_q[1]));
        operand_z <= $signed(sample_i[0]);
      end
      4'd1: begin
        operand_x <= 17'($signed(sample_i[1]));
        operand_z <= $signed(sample_q[0]);
      end
      4'd2: begin
        operand_x <= 17'($signed(sample_q[2]));
        operand_z <= $signed(sample_i[1]);
      end
      4'd3: begin
        operand_x <= 17'($signed(sample_i[2]));
        operand_z <= $signed(sample_q[1]);
      end
      4'd4: begin
        operand_x <= 17'($signed(sample_q[3]));
        operand_z <= $signed(sample_i[2]);
      end
      4'd5: begin
        operand_x <= 17'($signed(sample_i[3]));
        operand_z <= $signed(sample_q[2]);
      end
      4'd6: begin
        operand_x <= 17'($signed(sample_q[3]));
        operand_z <= $signed(sample_i[0]);
      end
      4'd7: begin
        operand_x <= 17'($signed(sample_i[3]));
        operand_z <= $signed(sample_q[0]);
      end
      4'd11: begin
        operand_x <= factor_a;
        operand_z <= factor_b[16:8];
      end
      default: begin
        operand_x <= factor_a;
        operand_z <= $signed({1'b0, factor_b[7:0]});
      end
    endcase
  end

  always_ff @(posedge clk) begin
    product <= 26'(operand_x) * 26'(operand_z);
  end

  // subtract the second cross term and form q1, the q discriminator factors and the span
  assign difference = 19'(partial) - 19'(product);

  // The first cross term of each pair, and the upper error product, are read one step after they leave the multiplier.
  always_ff @(posedge clk) begin
    partial <= product;
    factor_product <= (34'(partial) <<< 8) + 34'(product);
    integrator_next <= saturate_16(20'(integrator_sum));
  end

  always_ff @(posedge clk) begin
    if (step == 4'd3) begin
      difference_first <= 18'(difference);
    end
    if (step == 4'd5) begin
      factor_a <= hold_level(17'(difference >>> TED_SHIFT));
    end
    if (step == 4'd7) begin
      factor_b <= 17'((difference - 19'(difference_first)) >>> TED_SHIFT);
    end
    if (step == 4'd9) begin
      span_late <= saturate_16(20'(difference >>> TED_SHIFT));
    end
    if (step == 4'd10 && half_rate) begin
      factor_a <= hold_level(level_sum);
      factor_b <= 17'(span_late) - 17'(span_early);
      quiet <= level_sum > -17'(TED_LEVEL) && level_sum < 17'(TED_LEVEL);
    end
  end

  assign level_sum = 17'(span_late) + 17'(span_early);

  // scale the error product, at 100 kbaud by the slow discriminator's own scale
  assign scaled = half_rate ? factor_product >>> TED_SCALE_SLOW : factor_product >>> TED_SCALE;

  always_ff @(posedge clk) begin
    if (step == 4'd15) begin
      error <= saturate_7(scaled);
    end
  end

  // update the integrator and the offset
  assign integrator = state[24:9];
  assign integrator_sum = 17'(integrator) + 17'(error);
  assign increment_sum = (STEP_SUM'(error) <<< TAU_KP) + STEP_SUM'(integrator_next >>> TAU_KI);
  assign increment = STEP'(increment_sum >>> TAU_STEP);
  assign offset_sum = OFFSET_SUM'($signed({1'b0, state[8:0]})) + OFFSET_SUM'(increment);

  // clip at 200 kbaud, where TAU covers one symbol
  always_comb begin
    if (offset_sum < 0) begin
      offset = '0;
    end else if (offset_sum > OFFSET_SUM'(255)) begin
      offset = 9'd255;
    end else begin
      offset = offset_sum[8:0];
    end
  end

  // At 100 kbaud TAU wraps around one symbol, and a move out of its half of the symbol at either edge changes
  // the half parity. Such a move is taken only while the edge is open, once TAU_HOLD asks with an error of at least
  // TAU_EDGE_ERROR come without an update between them that does not ask. The edge closes TAU_WINDOW updates after
  // the first ask, and after a move, so that a timing that lies near the edge never changes the parity later in a
  // packet. It opens again when TAU crosses the middle of its half or after TAU_QUIET updates without signal, and an
  // ask without signal leaves an open edge open, so that silence between packets cannot close it.
  assign half_low = {state[8], 8'h00};
  assign half_high = {state[8], 8'hFF};
  assign downward = offset_sum < OFFSET_SUM'($signed({1'b0, half_low}));
  assign upward = offset_sum > OFFSET_SUM'($signed({1'b0, half_high}));
  assign within_half = !downward && !upward;
  assign middle_crossed = offset_sum[7] != state[7];
  assign edge_offset = upward ? half_high : half_low;

  assign edge_window = state[28:25];
  assign edge_count = state[31:29];
  assign edge_closed = edge_window == 4'(TAU_WINDOW);
  assign quiet_count = quiet ? 4'(edge_count) + 4'd1 : 4'd0;
  assign reopened = edge_closed && quiet_count >= 4'(TAU_QUIET);
  assign window_now = reopened ? 4'd0 : edge_window;
  assign count_now = reopened ? 3'd0 : edge_closed ? quiet_count[2:0] : edge_count;
  assign window_next = window_now + 4'd1;
  assign outward_error = upward ? 8'(error) : -8'(error);
  assign count_next = 4'(count_now) + 4'(outward_error >= 8'(TAU_EDGE_ERROR));
  assign crossing_due = count_next >= 4'(TAU_HOLD);
  assign integrator_held = integrator_next > 16'(TAU_EDGE_INTEG) ? 16'(TAU_EDGE_INTEG)
                         : integrator_next < -16'(TAU_EDGE_INTEG) ? -16'(TAU_EDGE_INTEG) : integrator_next;

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      if (!update) begin
        timing_next <= state;
      end else if (!half_rate) begin
        timing_next <= {7'd0, integrator_next, offset};
      end else if (within_half && middle_crossed) begin
        timing_next <= {7'd0, integrator_next, offset_sum[8:0]};
      end else if (within_half && window_now == 4'(TAU_WINDOW)) begin
        timing_next <= {count_now, window_now, integrator_next, offset_sum[8:0]};
      end else if (within_half) begin
        timing_next <= {3'd0, (window_now == 4'd0) ? 4'd0 : window_next, integrator_next, offset_sum[8:0]};
      end else if (window_now == 4'(TAU_WINDOW)) begin
        timing_next <= {count_now, window_now, integrator_held, edge_offset};
      end else if (window_now == 4'd0 && quiet) begin
        timing_next <= {7'd0, integrator_held, edge_offset};
      end else if (crossing_due) begin
        timing_next <= {3'd0, 4'(TAU_WINDOW), 16'd0, offset_sum[8:0]};
      end else if (window_next == 4'(TAU_WINDOW)) begin
        timing_next <= {3'd0, window_next, integrator_held, edge_offset};
      end else begin
        timing_next <= {count_next[2:0], window_next, integrator_held, edge_offset};
      end
    end
  end

  // Keep the level factor away from zero. Half a symbol from lock the level passes zero where the slope is
  // largest, and a level of zero there would leave the loop without an error to move on.
  function automatic logic signed [16:0] hold_level(input logic signed [16:0] value);
    if (value >= 17'sd0 && value < 17'(TED_LEVEL)) begin
      return 17'(TED_LEVEL);
    end else if (value < 17'sd0 && value > -17'(TED_LEVEL)) begin
      return -17'(TED_LEVEL);
    end else begin
      return value;
    end
  endfunction

  function automatic logic signed [6:0] saturate_7(input logic signed [33:0] value);
    if (value > 34'sd63) begin
      return 7'sd63;
    end else if (value < -34'sd64) begin
      return -7'sd64;
    end else begin
      return value[6:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
