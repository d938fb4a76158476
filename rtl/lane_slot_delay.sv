// Slot-rate delay line

module lane_slot_delay #(
  parameter int WIDTH = 32,
  parameter int STAGES = 1,
  parameter int PHASE = 0
) (
  input  logic             clk,
  input  logic [3:0]       phase,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // advance once a lane slot
  always_ff @(posedge clk) begin
    if (phase == 4'(PHASE)) begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
