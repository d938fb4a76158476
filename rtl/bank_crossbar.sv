// Crossbar between the lanes and the context and survivor banks

module bank_crossbar #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][6:0]  bank_read_channel,
  input  logic [3:0]       bank_read_served,
  input  logic [3:0][6:0]  bank_write_channel,
  input  logic [3:0]       bank_write_issued,
  input  logic [1:0]       bank_word,
  input  logic [1:0]       read_phase,
  input  logic [1:0]       write_phase,
  input  logic             realign_guard,

  input  logic [3:0]       lane_context_we,
  input  logic [3:0][31:0] lane_context_wdata,
  input  logic [3:0][2:0]  lane_survivor_raddr,
  input  logic [3:0]       lane_survivor_we,
  input  logic [3:0][2:0]  lane_survivor_waddr,
  input  logic [3:0][7:0]  lane_survivor_wdata,
  output logic [3:0][31:0] lane_context_rdata,
  output logic [3:0][7:0]  lane_survivor_rdata,

  input  logic [31:0]      stager_sample_data,
  output logic [31:0]      lane_sample_data,

  output logic [3:0]       context_read_enable,
  output logic [3:0][8:0]  context_read_address,
  input  logic [3:0][31:0] context_read_data,
  output logic [3:0]       context_write_enable,
  output logic [3:0][8:0]  context_write_address,
  output logic [3:0][31:0] context_write_data,

  output logic [3:0]       survivor_read_enable,
  output logic [3:0][9:0]  survivor_read_address,
  input  logic [3:0][7:0]  survivor_read_data,
  output logic [3:0]       survivor_write_enable,
  output logic [3:0][9:0]  survivor_write_address,
  output logic [3:0][7:0]  survivor_write_data
);

  logic [3:0][1:0] write_lane;
  logic [3:0]      write_lane_present;
  logic [3:0][1:0] read_bank;

  // Bank u takes the lane that is in phase u of its write window, and lane l reads the bank of
  // its read phase. Both rotations step every four cycles.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_select
    assign write_lane[bank] = write_phase - 2'(bank);
    assign write_lane_present[bank] = ({1'b0, write_lane[bank]} < 3'(LANES));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_select
    assign read_bank[lane] = read_phase - 2'(lane);
  end

  // bank port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_read_enable <= '0;
      context_write_enable <= '0;
      survivor_read_enable <= '0;
      survivor_write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        context_read_enable[bank] <= bank_read_served[bank];
        survivor_read_enable[bank] <= bank_read_served[bank];
        context_write_enable[bank] <= bank_write_issued[bank]
                                    & write_lane_present[bank]
                                    & lane_context_we[write_lane[bank]];
        survivor_write_enable[bank] <= bank_write_issued[bank]
                                     & write_lane_present[bank]
                                     & lane_survivor_we[write_lane[bank]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      context_read_address[bank] <= {bank_read_channel[bank], bank_word};
      context_write_address[bank] <= {bank_write_channel[bank], bank_word};
      context_write_data[bank] <= lane_context_wdata[write_lane[bank]];
      survivor_read_address[bank] <= {bank_read_channel[bank], lane_survivor_raddr[write_lane[bank]]};
      survivor_write_address[bank] <= {bank_write_channel[bank], lane_survivor_waddr[write_lane[bank]]};
      survivor_write_data[bank] <= lane_survivor_wdata[write_lane[bank]];
    end
  end

  // lane read registers and the broadcast register by the lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_context_rdata[lane] <= context_read_data[read_bank[lane]];
      lane_survivor_rdata[lane] <= survivor_read_data[read_bank[lane]];
    end
    lane_sample_data <= stager_sample_data;
  end

  // Check that every lane write lands in an issued write-back, except just after a realignment,
  // which drops the write-backs in flight, and that no bank port serves two lanes.
  for (genvar lane = 0; lane < 4; lane++) begin : g_write_check
    assert property (@(posedge clk) disable iff (!rst_n || realign_guard)
      (lane_context_we[lane] | lane_survivor_we[lane]) |-> bank_write_issued[2'(write_phase - 2'(lane))])
      else $error("bank_crossbar: lane %0d writes outside an issued write-back", lane);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_port_check
    for (genvar other = bank + 1; other < 4; other++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
        (write_lane[bank] != write_lane[other]) && (read_bank[bank] != read_bank[other]))
        else $error("bank_crossbar: one lane on two bank ports");
    end
  end

endmodule
