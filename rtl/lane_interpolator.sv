// Cubic interpolator

module lane_interpolator
  import niltava_pkg::*;
#(
  parameter int FIRST = 20
) (
  input  logic             clk,
  input  logic [3:0]       phase,
  input  logic [31:0]      context_in,
  input  logic [3:0][15:0] combined,
  output logic [31:0]      history_word,
  output logic [31:0]      timing_word,
  output logic [3:0][8:0]  output_i,
  output logic [3:0][8:0]  output_q
);

  // Context 1 words leave the input register from this step on.
  localparam int WINDOW_FIRST = READ_LEAD + 5;

  logic [3:0]        window_step;
  logic [3:0]        step;
  logic [2:0][31:0]  history;
  logic [9:0][15:0]  window;
  logic [1:0]        sample_offset;
  logic [5:0]        fraction;
  logic [1:0]        output_index;
  logic              quadrature;
  logic [3:0]        base;
  logic [9:0][7:0]   rail;
  logic [3:0][7:0]   taps;
  logic signed [8:0] filtered;
  logic [3:0]        result_step;

  assign window_step = phase - 4'(WINDOW_FIRST);
  assign step = phase - 4'(FIRST);

  // capture the history and the timing word
  always_ff @(posedge clk) begin
    if (window_step <= 4'd2) begin
      history[window_step[1:0]] <= context_in;
    end
    if (window_step == 4'd3) begin
      timing_word <= context_in;
    end
  end

  assign history_word = history[2];

  // s[-6..-1] from context 1, then s[0..3] from the combiner
  assign window[1:0] = history[0];
  assign window[3:2] = history[1];
  assign window[5:4] = history[2];
  assign window[9:6] = combined;

  // Keep the fraction, because the timing word of the next slot arrives before the last output leaves the filter.
  always_ff @(posedge clk) begin
    if (step == 4'd15) begin
      fraction <= timing_word[5:0];
    end
  end

  assign sample_offset = timing_word[7:6];

  // pick p0..p3 of output k at -5 + mu_int + k, I and Q in turn
  assign output_index = step[2:1];
  assign quadrature = step[0];
  assign base = 4'(sample_offset) + 4'(output_index);

  for (genvar i = 0; i < 10; i++) begin : g_rail
    assign rail[i] = quadrature ? window[i][15:8] : window[i][7:0];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      taps[j] <= rail[base + 4'(j)];
    end
  end

  lane_farrow_filter u_filter (
    .clk      (clk),
    .taps     (taps),
    .fraction (fraction),
    .result   (filtered)
  );

  // store y[k] as it leaves the filter
  assign result_step = step - 4'd5;

  always_ff @(posedge clk) begin
    if (result_step <= 4'd7) begin
      if (result_step[0]) begin
        output_q[result_step[2:1]] <= filtered;
      end else begin
        output_i[result_step[2:1]] <= filtered;
      end
    end
  end

endmodule
