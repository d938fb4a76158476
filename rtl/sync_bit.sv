// Two-flop synchroniser

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic data_sync_meta;
  logic data_sync_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_sync_meta <= RESET_VALUE;
      data_sync_out <= RESET_VALUE;
    end else begin
      data_sync_meta <= data_in;
      data_sync_out <= data_sync_meta;
    end
  end

  assign data_out = data_sync_out;

endmodule
