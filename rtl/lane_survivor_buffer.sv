// Survivor read buffer

module lane_survivor_buffer (
  input  logic             clk,
  input  logic [3:0]       slot_cycle,
  input  logic [7:0]       survivor_rdata,
  output logic [15:0][7:0] walk_byte,
  output logic [15:0][7:0] held_byte
);

  // Capture the 16 reads of the slot
  // Read 4u + w arrives in slot cycle 6 + 4u + w. The last one goes straight into the walk copy.
  logic [14:0][7:0] read_byte;
  logic [3:0]       read_index;

  assign read_index = slot_cycle - 4'd6;

  always_ff @(posedge clk) begin
    if (read_index != 4'd15) begin
      read_byte[read_index] <= survivor_rdata;
    end
  end

  // Copy for the traceback, then for the trellis and the delay line
  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd5) begin
      walk_byte <= {survivor_rdata, read_byte};
      held_byte <= walk_byte;
    end
  end

endmodule
