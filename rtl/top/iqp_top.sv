// Four-carrier IQ packer: carrier partitions, slot arbiter, framer and output FIFO
module iqp_top (
  input  logic         core_clk,
  input  logic         phy_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,
  input  logic [31:0]  car0_tdata,
  input  logic         car0_tvalid,
  input  logic         car0_tuser,
  input  logic         car0_tlast,
  output logic         car0_tready,
  input  logic [31:0]  car1_tdata,
  input  logic         car1_tvalid,
  input  logic         car1_tuser,
  input  logic         car1_tlast,
  output logic         car1_tready,
  input  logic [31:0]  car2_tdata,
  input  logic         car2_tvalid,
  input  logic         car2_tuser,
  input  logic         car2_tlast,
  output logic         car2_tready,
  input  logic [31:0]  car3_tdata,
  input  logic         car3_tvalid,
  input  logic         car3_tuser,
  input  logic         car3_tlast,
  output logic         car3_tready,
  output logic [127:0] phy_data,
  output logic         phy_valid,
  output logic         phy_sof,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // Resets
  // The synchronized core reset is registered once here for the top's units and the partitions, and each partition
  // registers it once more.
  logic core_sync_rst_n;
  logic top_rst_n;
  logic phy_sync_rst_n;

  iqp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    top_rst_n <= core_sync_rst_n;
  end

  iqp_reset_sync u_phy_reset_sync (
    .clk         (phy_clk),
    .async_rst_n (phy_rst_n),
    .sync_rst_n  (phy_sync_rst_n)
  );

  // Carrier streams
  logic [3:0][31:0] tdata;
  logic [3:0]       tvalid;
  logic [3:0]       tuser;
  logic [3:0]       tlast;
  logic [3:0]       tready;

  assign tdata[0] = car0_tdata;
  assign tvalid[0] = car0_tvalid;
  assign tuser[0] = car0_tuser;
  assign tlast[0] = car0_tlast;
  assign car0_tready = tready[0];

  assign tdata[1] = car1_tdata;
  assign tvalid[1] = car1_tvalid;
  assign tuser[1] = car1_tuser;
  assign tlast[1] = car1_tlast;
  assign car1_tready = tready[1];

  assign tdata[2] = car2_tdata;
  assign tvalid[2] = car2_tvalid;
  assign tuser[2] = car2_tuser;
  assign tlast[2] = car2_tlast;
  assign car2_tready = tready[2];

  assign tdata[3] = car3_tdata;
  assign tvalid[3] = car3_tvalid;
  assign tuser[3] = car3_tuser;
  assign tlast[3] = car3_tlast;
  assign car3_tready = tready[3];

  // Carrier partitions
  logic [3:0][31:0] word_data;
  logic [3:0]       word_ready;
  logic [3:0]       grant;
  logic [3:0]       cfg_valid;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;
  logic [3:0]       cfg_ready;
  logic [3:0][3:0]  status;

  iqp_carrier u_car0 (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .s_tdata    (tdata[0]),
    .s_tvalid   (tvalid[0]),
    .s_tuser    (tuser[0]),
    .s_tlast    (tlast[0]),
    .s_tready   (tready[0]),
    .word_data  (word_data[0]),
    .word_ready (word_ready[0]),
    .word_grant (grant[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .cfg_ready  (cfg_ready[0]),
    .status     (status[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  iqp_carrier u_car1 (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .s_tdata    (tdata[1]),
    .s_tvalid   (tvalid[1]),
    .s_tuser    (tuser[1]),
    .s_tlast    (tlast[1]),
    .s_tready   (tready[1]),
    .word_data  (word_data[1]),
    .word_ready (word_ready[1]),
    .word_grant (grant[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .cfg_ready  (cfg_ready[1]),
    .status     (status[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  iqp_carrier u_car2 (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .s_tdata    (tdata[2]),
    .s_tvalid   (tvalid[2]),
    .s_tuser    (tuser[2]),
    .s_tlast    (tlast[2]),
    .s_tready   (tready[2]),
    .word_data  (word_data[2]),
    .word_ready (word_ready[2]),
    .word_grant (grant[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .cfg_ready  (cfg_ready[2]),
    .status     (status[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  iqp_carrier u_car3 (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .s_tdata    (tdata[3]),
    .s_tvalid   (tvalid[3]),
    .s_tuser    (tuser[3]),
    .s_tlast    (tlast[3]),
    .s_tready   (tready[3]),
    .word_data  (word_data[3]),
    .word_ready (word_ready[3]),
    .word_grant (grant[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .cfg_ready  (cfg_ready[3]),
    .status     (status[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Top scan chains are stitched after placement.
  assign scan_out[20:16] = 5'b00000;

  // Top registers
  logic        run;
  logic        swap_request;
  logic        swap_pending;
  logic        write_phase;
  logic        schedule_write;
  logic [6:0]  schedule_address;
  logic [31:0] schedule_data;
  logic [1:0]  top_flags;

  cfg_arbiter u_cfg_arbiter (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .write_phase      (write_phase),
    .swap_pending     (swap_pending),
    .run              (run),
    .swap_request     (swap_request),
    .schedule_write   (schedule_write),
    .schedule_address (schedule_address),
    .schedule_data    (schedule_data),
    .top_flags        (top_flags)
  );

  // Schedule walk
  logic       output_ready;
  logic [3:0] slot_sel;
  logic [3:0] raw_sel;
  logic [7:0] grant_slot;
  logic       grant_active;
  logic       grant_bank;

  slot_schedule u_slot_schedule (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .run              (run),
    .swap_request     (swap_request),
    .output_ready     (output_ready),
    .schedule_write   (schedule_write),
    .schedule_address (schedule_address),
    .schedule_data    (schedule_data),
    .write_phase      (write_phase),
    .swap_pending     (swap_pending),
    .slot_sel         (slot_sel),
    .raw_sel          (raw_sel),
    .grant_slot       (grant_slot),
    .grant_active     (grant_active),
    .grant_bank       (grant_bank)
  );

  // Grants and slot words
  logic             header_cycle;
  logic [31:0]      slot_word;
  logic [3:0][2:0]  word_offset;
  logic [3:0]       fill_inside;

  slot_arbiter u_slot_arbiter (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .slot_sel     (slot_sel),
    .raw_sel      (raw_sel),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .grant        (grant),
    .header_cycle (header_cycle),
    .slot_word    (slot_word),
    .word_offset  (word_offset),
    .fill_inside  (fill_inside)
  );

  // Frames
  logic [31:0] frame_word;
  logic        frame_valid;
  logic [7:0]  frame_slot;

  framer u_framer (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .grant_slot   (grant_slot),
    .grant_active (grant_active),
    .grant_bank   (grant_bank),
    .slot_word    (slot_word),
    .word_offset  (word_offset),
    .fill_inside  (fill_inside),
    .status       (status),
    .top_flags    (top_flags),
    .header_cycle (header_cycle),
    .frame_word   (frame_word),
    .frame_valid  (frame_valid),
    .frame_slot   (frame_slot)
  );

  // Output FIFO and PHY outputs
  logic [127:0] entry_data;
  logic         entry_valid;
  logic         entry_first;

  out_fifo u_out_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (top_rst_n),
    .phy_clk      (phy_clk),
    .phy_rst_n    (phy_sync_rst_n),
    .frame_word   (frame_word),
    .frame_valid  (frame_valid),
    .frame_slot   (frame_slot),
    .output_ready (output_ready),
    .entry_data   (entry_data),
    .entry_valid  (entry_valid),
    .entry_first  (entry_first)
  );

  phy_out u_phy_out (
    .clk         (phy_clk),
    .rst_n       (phy_sync_rst_n),
    .entry_data  (entry_data),
    .entry_valid (entry_valid),
    .entry_first (entry_first),
    .phy_data    (phy_data),
    .phy_valid   (phy_valid),
    .phy_sof     (phy_sof)
  );

endmodule
