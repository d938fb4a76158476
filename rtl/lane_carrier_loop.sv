// Carrier frequency and phase update

module lane_carrier_loop #(
  parameter int FIRST = 57,
  parameter int CAR_KI = 14,
  parameter int CAR_KP = 20
) (
  input  logic        clk,
  input  logic [3:0]  phase,
  input  logic [31:0] carrier_phase,
  input  logic [31:0] carrier_frequency,
  input  logic [15:0] error_held,
  input  logic        error_valid,
  input  logic [15:0] error,
  output logic [31:0] phase_next,
  output logic [31:0] frequency_next,
  output logic [15:0] error_last
);

  logic [3:0]  step;
  logic [31:0] error_wide;
  logic        error_used;

  assign step = phase - 4'(FIRST);
  assign error_wide = error_used ? 32'($signed(error_last)) : 32'd0;

  // Keep the last error and take none in frames where the trellis did not run.
  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      error_last <= error_valid ? error : error_held;
      error_used <= error_valid;
    end
    if (step == 4'd1) begin
      frequency_next <= carrier_frequency + (error_wide << CAR_KI);
    end
    if (step == 4'd2) begin
      phase_next <= carrier_phase + (frequency_next << 2) + (error_wide << CAR_KP);
    end
  end

endmodule
