// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_sync_meta;
  logic reset_sync_out;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync_meta <= 1'b0;
      reset_sync_out <= 1'b0;
    end else begin
      reset_sync_meta <= 1'b1;
      reset_sync_out <= reset_sync_meta;
    end
  end

  // bypass in test mode
  assign rst_sync_n = test_mode ? rst_n : reset_sync_out;

endmodule
