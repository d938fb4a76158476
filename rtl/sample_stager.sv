// Input register, frame count and sample banks

module sample_stager
  import niltava_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  output logic        timebase_valid,
  output logic [15:0] input_frame,
  output logic [8:0]  schedule_cycle,
  output logic [7:0]  schedule_frame,
  output logic        schedule_cut,
  output logic        schedule_jump,
  output logic        align_error,

  output logic        config_valid,
  output logic [6:0]  config_channel,
  output logic [31:0] config_data,

  output logic [31:0] sample_data
);

  logic [31:0] input_data;
  logic [7:0]  input_user;
  logic        input_valid;
  logic        input_last;

  logic        aligned;
  logic [8:0]  input_index;
  logic        word_last;
  logic        frame_end;
  logic        misaligned_last;
  logic        channel_mismatch;

  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [9:0]  bank_length [2];

  logic [8:0]  read_position;
  logic [6:0]  read_slot;
  logic        read_served;
  logic [6:0]  read_channel;
  logic [8:0]  read_word;
  logic        read_bank;
  logic [1:0]  read_enable;
  logic [8:0]  read_address;
  logic [2:0]  zero_pipe;
  logic [2:0]  bank_pipe;
  logic [31:0] bank_data [2];

  // input register at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '0;
      input_user <= '0;
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_data <= s_axis_tdata;
      input_user <= s_axis_tuser;
      input_valid <= s_axis_tvalid;
      input_last <= s_axis_tlast;
    end
  end

  // frame count and alignment
  assign word_last = input_valid & input_last;
  assign misaligned_last = aligned & word_last & (input_index != 9'd511);
  assign channel_mismatch = aligned & input_valid & (input_user[6:0] != input_index[6:0]);
  assign frame_end = aligned & (word_last | (input_index == 9'd511));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      input_index <= '0;
      input_frame <= '0;
      schedule_cycle <= '0;
      schedule_frame <= '0;
    end else if (!aligned) begin
      if (word_last) begin
        aligned <= 1'b1;
        input_index <= '0;
        input_frame <= '0;
        schedule_cycle <= 9'(SCHEDULE_LEAD);
        schedule_frame <= '0;
      end
    end else if (frame_end) begin
      input_index <= '0;
      input_frame <= input_frame + 16'd1;
      schedule_cycle <= 9'(SCHEDULE_LEAD);
      schedule_frame <= input_frame[7:0] + 8'd1;
    end else begin
      input_index <= input_index + 9'd1;
      schedule_cycle <= schedule_cycle + 9'd1;
      if (schedule_cycle == 9'd511) begin
        schedule_frame <= schedule_frame + 8'd1;
      end
    end
  end

  assign timebase_valid = aligned;

  // The edge that takes a misplaced tlast restarts the schedule, so the scheduler issues nothing at it.
  assign schedule_cut = misaligned_last;

  // status and configuration words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_error <= 1'b0;
      schedule_jump <= 1'b0;
      config_valid <= 1'b0;
      config_channel <= '0;
      config_data <= '0;
    end else begin
      align_error <= misaligned_last | channel_mismatch;
      schedule_jump <= misaligned_last;
      config_valid <= aligned & input_valid & input_user[7];
      config_channel <= input_user[6:0];
      config_data <= input_data;
    end
  end

  // write frame f into bank f mod 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable[0] <= aligned & ~input_frame[0];
      write_enable[1] <= aligned & input_frame[0];
      write_address <= input_index;
      write_data <= (input_valid & ~input_user[7]) ? input_data : 32'd0;
    end
  end

  // Track the words written in each bank. A new frame counts as whole until a tlast cuts it, so
  // the reads that start before its end see it in full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_length[0] <= '0;
      bank_length[1] <= '0;
    end else if (!aligned) begin
      if (word_last) begin
        bank_length[0] <= 10'd512;
        bank_length[1] <= '0;
      end
    end else if (frame_end) begin
      bank_length[input_frame[0]] <= {1'b0, input_index} + 10'd1;
      bank_length[~input_frame[0]] <= 10'd512;
    end
  end

  // select the read for the lane in phase 0, one cycle ahead
  assign read_position = schedule_cycle - 9'd1;
  assign read_slot = read_position[8:2];
  assign read_served = ({1'b0, read_slot[1:0]} < 3'(LANES));
  assign read_channel = 7'(LANES * read_slot[6:2]) + {5'd0, read_slot[1:0]};
  assign read_word = {read_position[1:0], read_channel};
  assign read_bank = (schedule_cycle == 9'd0) ? schedule_frame[0] : ~schedule_frame[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
      zero_pipe <= '0;
      bank_pipe <= '0;
    end else begin
      read_enable[0] <= aligned & read_served & ~read_bank;
      read_enable[1] <= aligned & read_served & read_bank;
      read_address <= read_word;
      zero_pipe[0] <= ~aligned | ~read_served | ({1'b0, read_word} >= bank_length[read_bank]);
      zero_pipe[2:1] <= zero_pipe[1:0];
      bank_pipe[0] <= read_bank;
      bank_pipe[2:1] <= bank_pipe[1:0];
    end
  end

  // sample banks
  sram_512x32 u_bank_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (bank_data[0])
  );

  sram_512x32 u_bank_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (bank_data[1])
  );

  // broadcast register, first stage
  always_ff @(posedge clk) begin
    if (zero_pipe[2]) begin
      sample_data <= '0;
    end else begin
      sample_data <= bank_data[bank_pipe[2]];
    end
  end

endmodule
