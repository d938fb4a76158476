// Antenna 1 phase offset loop

module lane_antenna_loop #(
  parameter int FIRST = 26,
  parameter int PSI_SHIFT = 2,
  parameter int PSI_GAIN = 3
) (
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic signed [18:0] correlation_i,
  input  logic signed [18:0] correlation_q,
  input  logic [15:0]        offset,
  output logic [15:0]        offset_next,
  output logic signed [15:0] offset_error
);

  logic [3:0]         step;
  logic [15:0]        offset_hold;
  logic signed [19:0] error;
  logic signed [19:0] with_sum;
  logic signed [19:0] with_difference;
  logic signed [19:0] error_next;
  logic signed [19:0] scaled;

  assign step = phase - 4'(FIRST);

  // Keep the offset of this slot, because the derotator loads the next one before the update.
  always_ff @(posedge clk) begin
    if (step == 4'd15) begin
      offset_hold <= offset;
    end
  end

  // Push the error away from 180 degrees, where X_Q alone gives none. Both sums are formed beside X_Q, so that
  // the sign test only selects.
  assign with_sum = 20'(correlation_q) + 20'(correlation_i);
  assign with_difference = 20'(correlation_q) - 20'(correlation_i);

  always_comb begin
    if (correlation_i >= 0) begin
      error_next = 20'(correlation_q);
    end else if (correlation_q >= 0) begin
      error_next = with_difference;
    end else begin
      error_next = with_sum;
    end
  end

  assign scaled = error >>> PSI_SHIFT;

  always_ff @(posedge clk) begin
    error <= error_next;
    if (step == 4'd1) begin
      offset_error <= saturate_16(scaled);
    end
    if (step == 4'd2) begin
      offset_next <= offset_hold + 16'(offset_error >>> PSI_GAIN);
    end
  end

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
