// NILTAVA-DEMOD top

module niltava_demod
  import niltava_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_pkt,
  input  logic        rst_core_n,
  input  logic        rst_pkt_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,

  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched after placement, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Assertions also disable on the core reset, which lint counts as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        pkt_rst_n;
  logic        pkt_core_rst_n;
  logic        output_core_rst_n;

  logic        timebase_valid;
  logic [15:0] input_frame;
  logic [8:0]  schedule_cycle;
  logic [7:0]  schedule_frame;
  logic        schedule_cut;
  logic        schedule_jump;
  logic        align_error;
  logic        config_valid;
  logic [6:0]  config_channel;
  logic [31:0] config_data;
  logic [31:0] stager_sample_data;

  logic [6:0]  lookup_channel;
  logic [5:0]  lookup_config;
  logic        lookup_init;
  logic        init_done;
  logic [6:0]  init_done_channel;
  logic [3:0]  lane_enabled;
  logic [6:0]  enable_channel;
  logic        enable_value;
  logic        pending_valid;
  logic [1:0]  pending_lane;
  logic [15:0] sfd;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic        readback_overflow;

  logic [3:0]       issue_valid;
  logic [3:0][6:0]  issue_channel;
  logic [3:0][5:0]  issue_config;
  logic [3:0]       issue_init;
  logic [3:0][7:0]  issue_frame;
  logic [3:0]       lane_clock_enable;
  logic [3:0][6:0]  bank_read_channel;
  logic [3:0]       bank_read_served;
  logic [3:0][6:0]  bank_write_channel;
  logic [3:0]       bank_write_issued;
  logic [1:0]       bank_word;
  logic [1:0]       read_phase;
  logic [1:0]       write_phase;
  logic             realign_guard;
  logic             slot_read_start;
  logic [6:0]       slot_read_channel;
  logic [1:0]       slot_read_lane;
  logic             decision_slot;
  logic [1:0]       decision_lane;
  logic [6:0]       decision_channel;
  logic             decision_issued;
  logic [7:0]       decision_frame;

  logic [3:0]       lane_context_we;
  logic [3:0][31:0] lane_context_wdata;
  logic [3:0][2:0]  lane_survivor_raddr;
  logic [3:0]       lane_survivor_we;
  logic [3:0][2:0]  lane_survivor_waddr;
  logic [3:0][7:0]  lane_survivor_wdata;
  logic [3:0][31:0] lane_context_rdata;
  logic [3:0][7:0]  lane_survivor_rdata;
  logic [31:0]      lane_sample_data;
  logic [3:0]       lane_decision_valid;
  logic [3:0][15:0] lane_decision_half;
  logic [3:0]       lane_phase_update;
  logic [3:0]       lane_phase_value;

  logic [3:0]       context_read_enable;
  logic [3:0][8:0]  context_read_address;
  logic [3:0][31:0] context_read_data;
  logic [3:0]       context_write_enable;
  logic [3:0][8:0]  context_write_address;
  logic [3:0][31:0] context_write_data;
  logic [3:0]       survivor_read_enable;
  logic [3:0][9:0]  survivor_read_address;
  logic [3:0][7:0]  survivor_read_data;
  logic [3:0]       survivor_write_enable;
  logic [3:0][9:0]  survivor_write_address;
  logic [3:0][7:0]  survivor_write_data;

  // tie off the chain outputs
  assign scan_out = 8'd0;

  // reset synchronisers
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_pkt_reset_sync (
    .clk        (clk_pkt),
    .rst_n      (rst_pkt_n),
    .test_mode  (test_mode),
    .rst_sync_n (pkt_rst_n)
  );

  reset_sync u_pkt_reset_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_pkt_n),
    .test_mode  (test_mode),
    .rst_sync_n (pkt_core_rst_n)
  );

  // Either reset clears the flags of the output path on clk_core.
  reset_sync u_output_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n & rst_pkt_n),
    .test_mode  (test_mode),
    .rst_sync_n (output_core_rst_n)
  );

  sample_stager #(.LANES(LANES)) u_stager (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .timebase_valid (timebase_valid),
    .input_frame    (input_frame),
    .schedule_cycle (schedule_cycle),
    .schedule_frame (schedule_frame),
    .schedule_cut   (schedule_cut),
    .schedule_jump  (schedule_jump),
    .align_error    (align_error),
    .config_valid   (config_valid),
    .config_channel (config_channel),
    .config_data    (config_data),
    .sample_data    (stager_sample_data)
  );

  config_regs #(.LANES(LANES)) u_config (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .config_valid       (config_valid),
    .config_channel     (config_channel),
    .config_data        (config_data),
    .align_error        (align_error),
    .schedule_jump      (schedule_jump),
    .input_frame        (input_frame),
    .readback_overflow  (readback_overflow),
    .lookup_channel     (lookup_channel),
    .lookup_config      (lookup_config),
    .lookup_init        (lookup_init),
    .init_done          (init_done),
    .init_done_channel  (init_done_channel),
    .lane_enabled       (lane_enabled),
    .enable_channel     (enable_channel),
    .enable_value       (enable_value),
    .slot_read_start    (slot_read_start),
    .slot_read_channel  (slot_read_channel),
    .slot_read_lane     (slot_read_lane),
    .lane_context_rdata (lane_context_rdata),
    .pending_valid      (pending_valid),
    .pending_lane       (pending_lane),
    .decision_slot      (decision_slot),
    .decision_lane      (decision_lane),
    .decision_channel   (decision_channel),
    .decision_issued    (decision_issued),
    .lane_phase_update  (lane_phase_update),
    .lane_phase_value   (lane_phase_value),
    .sfd                (sfd),
    .answer_valid       (answer_valid),
    .answer_data        (answer_data)
  );

  lane_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .timebase_valid     (timebase_valid),
    .schedule_cycle     (schedule_cycle),
    .schedule_frame     (schedule_frame),
    .schedule_cut       (schedule_cut),
    .schedule_jump      (schedule_jump),
    .lookup_channel     (lookup_channel),
    .lookup_config      (lookup_config),
    .lookup_init        (lookup_init),
    .init_done          (init_done),
    .init_done_channel  (init_done_channel),
    .lane_enabled       (lane_enabled),
    .pending_valid      (pending_valid),
    .pending_lane       (pending_lane),
    .issue_valid        (issue_valid),
    .issue_channel      (issue_channel),
    .issue_config       (issue_config),
    .issue_init         (issue_init),
    .issue_frame        (issue_frame),
    .lane_clock_enable  (lane_clock_enable),
    .bank_read_channel  (bank_read_channel),
    .bank_read_served   (bank_read_served),
    .bank_write_channel (bank_write_channel),
    .bank_write_issued  (bank_write_issued),
    .bank_word          (bank_word),
    .read_phase         (read_phase),
    .write_phase        (write_phase),
    .realign_guard      (realign_guard),
    .slot_read_start    (slot_read_start),
    .slot_read_channel  (slot_read_channel),
    .slot_read_lane     (slot_read_lane),
    .decision_slot      (decision_slot),
    .decision_lane      (decision_lane),
    .decision_channel   (decision_channel),
    .decision_issued    (decision_issued),
    .decision_frame     (decision_frame)
  );

  bank_crossbar #(.LANES(LANES)) u_crossbar (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .bank_read_channel      (bank_read_channel),
    .bank_read_served       (bank_read_served),
    .bank_write_channel     (bank_write_channel),
    .bank_write_issued      (bank_write_issued),
    .bank_word              (bank_word),
    .read_phase             (read_phase),
    .write_phase            (write_phase),
    .realign_guard          (realign_guard),
    .lane_context_we        (lane_context_we),
    .lane_context_wdata     (lane_context_wdata),
    .lane_survivor_raddr    (lane_survivor_raddr),
    .lane_survivor_we       (lane_survivor_we),
    .lane_survivor_waddr    (lane_survivor_waddr),
    .lane_survivor_wdata    (lane_survivor_wdata),
    .lane_context_rdata     (lane_context_rdata),
    .lane_survivor_rdata    (lane_survivor_rdata),
    .stager_sample_data     (stager_sample_data),
    .lane_sample_data       (lane_sample_data),
    .context_read_enable    (context_read_enable),
    .context_read_address   (context_read_address),
    .context_read_data      (context_read_data),
    .context_write_enable   (context_write_enable),
    .context_write_address  (context_write_address),
    .context_write_data     (context_write_data),
    .survivor_read_enable   (survivor_read_enable),
    .survivor_read_address  (survivor_read_address),
    .survivor_read_data     (survivor_read_data),
    .survivor_write_enable  (survivor_write_enable),
    .survivor_write_address (survivor_write_address),
    .survivor_write_data    (survivor_write_data)
  );

  // context banks
  sram_512x32 u_context_bank_0 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (context_write_enable[0]),
    .write_address (context_write_address[0]),
    .write_data    (context_write_data[0]),
    .read_enable   (context_read_enable[0]),
    .read_address  (context_read_address[0]),
    .read_data     (context_read_data[0])
  );

  sram_512x32 u_context_bank_1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (context_write_enable[1]),
    .write_address (context_write_address[1]),
    .write_data    (context_write_data[1]),
    .read_enable   (context_read_enable[1]),
    .read_address  (context_read_address[1]),
    .read_data     (context_read_data[1])
  );

  sram_512x32 u_context_bank_2 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (context_write_enable[2]),
    .write_address (context_write_address[2]),
    .write_data    (context_write_data[2]),
    .read_enable   (context_read_enable[2]),
    .read_address  (context_read_address[2]),
    .read_data     (context_read_data[2])
  );

  sram_512x32 u_context_bank_3 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (context_write_enable[3]),
    .write_address (context_write_address[3]),
    .write_data    (context_write_data[3]),
    .read_enable   (context_read_enable[3]),
    .read_address  (context_read_address[3]),
    .read_data     (context_read_data[3])
  );

  // survivor banks
  sram_1024x8 u_survivor_bank_0 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (survivor_write_enable[0]),
    .write_address (survivor_write_address[0]),
    .write_data    (survivor_write_data[0]),
    .read_enable   (survivor_read_enable[0]),
    .read_address  (survivor_read_address[0]),
    .read_data     (survivor_read_data[0])
  );

  sram_1024x8 u_survivor_bank_1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (survivor_write_enable[1]),
    .write_address (survivor_write_address[1]),
    .write_data    (survivor_write_data[1]),
    .read_enable   (survivor_read_enable[1]),
    .read_address  (survivor_read_address[1]),
    .read_data     (survivor_read_data[1])
  );

  sram_1024x8 u_survivor_bank_2 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (survivor_write_enable[2]),
    .write_address (survivor_write_address[2]),
    .write_data    (survivor_write_data[2]),
    .read_enable   (survivor_read_enable[2]),
    .read_address  (survivor_read_address[2]),
    .read_data     (survivor_read_data[2])
  );

  sram_1024x8 u_survivor_bank_3 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_enable  (survivor_write_enable[3]),
    .write_address (survivor_write_address[3]),
    .write_data    (survivor_write_data[3]),
    .read_enable   (survivor_read_enable[3]),
    .read_address  (survivor_read_address[3]),
    .read_data     (survivor_read_data[3])
  );

  // detector lanes on gated clocks
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane < LANES) begin : g_present
      logic lane_clk;

      clock_gate u_lane_gate (
        .clk       (clk_core),
        .enable    (lane_clock_enable[lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      // A realignment flushes the slots in flight from every lane that is clocked. A stopped lane
      // holds none and restarts on the new slot grid at its next issue.
      detector_lane #(.LANE(lane)) u_lane (
        .clk            (lane_clk),
        .rst_n          (core_rst_n),
        .flush          (schedule_jump),
        .issue_valid    (issue_valid[lane]),
        .issue_channel  (issue_channel[lane]),
        .issue_config   (issue_config[lane]),
        .issue_init     (issue_init[lane]),
        .issue_frame    (issue_frame[lane]),
        .sample_data    (lane_sample_data),
        .context_rdata  (lane_context_rdata[lane]),
        .survivor_rdata (lane_survivor_rdata[lane]),
        .survivor_raddr (lane_survivor_raddr[lane]),
        .context_we     (lane_context_we[lane]),
        .context_wdata  (lane_context_wdata[lane]),
        .survivor_we    (lane_survivor_we[lane]),
        .survivor_waddr (lane_survivor_waddr[lane]),
        .survivor_wdata (lane_survivor_wdata[lane]),
        .decision_valid (lane_decision_valid[lane]),
        .decision_half  (lane_decision_half[lane]),
        .phase_update   (lane_phase_update[lane]),
        .phase_value    (lane_phase_value[lane]),
        .sfd_pattern    (sfd),
        .scan_en        (scan_en)
      );
    end else begin : g_absent
      assign lane_survivor_raddr[lane] = '0;
      assign lane_context_we[lane] = 1'b0;
      assign lane_context_wdata[lane] = '0;
      assign lane_survivor_we[lane] = 1'b0;
      assign lane_survivor_waddr[lane] = '0;
      assign lane_survivor_wdata[lane] = '0;
      assign lane_decision_valid[lane] = 1'b0;
      assign lane_decision_half[lane] = '0;
      assign lane_phase_update[lane] = 1'b0;
      assign lane_phase_value[lane] = 1'b0;
    end
  end

  output_reorder u_output (
    .clk_core            (clk_core),
    .clk_pkt             (clk_pkt),
    .core_rst_n          (core_rst_n),
    .pkt_core_rst_n      (pkt_core_rst_n),
    .output_core_rst_n   (output_core_rst_n),
    .pkt_rst_n           (pkt_rst_n),
    .scan_en             (scan_en),
    .timebase_valid      (timebase_valid),
    .schedule_cycle      (schedule_cycle),
    .schedule_parity     (schedule_frame[0]),
    .schedule_jump       (schedule_jump),
    .decision_slot       (decision_slot),
    .decision_lane       (decision_lane),
    .decision_channel    (decision_channel),
    .decision_issued     (decision_issued),
    .decision_frame      (decision_frame),
    .lane_decision_valid (lane_decision_valid),
    .lane_decision_half  (lane_decision_half),
    .enable_channel      (enable_channel),
    .enable_value        (enable_value),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .readback_overflow   (readback_overflow),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast)
  );

endmodule
