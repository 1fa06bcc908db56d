// Carrier partition: stream input, configuration, resampler, FIR, compressor, packer and block FIFO
module iqp_carrier #(
  parameter int TAPS = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tuser,
  input  logic        s_tlast,
  output logic        s_tready,
  output logic [31:0] word_data,
  output logic        word_ready,
  input  logic        word_grant,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_ready,
  output logic [3:0]  status,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Partition reset
  logic local_rst_n;

  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Stream input
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_ready;
  logic        config_valid;
  logic [31:0] config_data;
  logic        config_last;
  logic        config_ready;

  stream_in u_stream_in (
    .clk          (core_clk),
    .rst_n        (local_rst_n),
    .s_tdata      (s_tdata),
    .s_tvalid     (s_tvalid),
    .s_tuser      (s_tuser),
    .s_tlast      (s_tlast),
    .s_tready     (s_tready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .config_valid (config_valid),
    .config_data  (config_data),
    .config_last  (config_last),
    .config_ready (config_ready)
  );

  // Configuration
  logic        enable;
  logic [5:0]  ratio_l;
  logic [7:0]  ratio_m;
  logic        coef_write;
  logic [6:0]  coef_address;
  logic [63:0] coef_data;
  logic        coef_busy;
  logic        overflow_event;
  logic        saturation_event;

  carrier_config u_config (
    .clk              (core_clk),
    .rst_n            (local_rst_n),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .config_last      (config_last),
    .config_ready     (config_ready),
    .enable           (enable),
    .ratio_l          (ratio_l),
    .ratio_m          (ratio_m),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_data        (coef_data),
    .coef_busy        (coef_busy),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .overflow_event   (overflow_event),
    .saturation_event (saturation_event),
    .status           (status)
  );

  // Resampler and FIR
  logic              coef_read;
  logic [6:0]        coef_read_address;
  logic [TAPS*8-1:0] tap_data;
  logic              fir_valid;
  logic [31:0]       fir_data;

  resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk               (core_clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .ratio_l           (ratio_l),
    .ratio_m           (ratio_m),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .coef_read         (coef_read),
    .coef_read_address (coef_read_address),
    .tap_data          (tap_data)
  );

  fir_mac #(
    .TAPS (TAPS)
  ) u_fir_mac (
    .clk               (core_clk),
    .rst_n             (local_rst_n),
    .enable            (enable),
    .coef_read         (coef_read),
    .coef_read_address (coef_read_address),
    .tap_data          (tap_data),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .coef_busy         (coef_busy),
    .fir_valid         (fir_valid),
    .fir_data          (fir_data),
    .saturation_event  (saturation_event)
  );

  // Compression and packing
  logic         block_valid;
  logic [2:0]   block_exponent;
  logic [215:0] block_mantissas;
  logic         block_ready;
  logic         entry_valid;
  logic [1:0]   entry_index;
  logic [63:0]  entry_data;

  compressor u_compressor (
    .clk             (core_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .fir_valid       (fir_valid),
    .fir_data        (fir_data),
    .block_valid     (block_valid),
    .block_exponent  (block_exponent),
    .block_mantissas (block_mantissas),
    .block_ready     (block_ready)
  );

  packer u_packer (
    .clk             (core_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .block_valid     (block_valid),
    .block_exponent  (block_exponent),
    .block_mantissas (block_mantissas),
    .block_ready     (block_ready),
    .entry_valid     (entry_valid),
    .entry_index     (entry_index),
    .entry_data      (entry_data)
  );

  // Block FIFO
  block_fifo u_block_fifo (
    .clk            (core_clk),
    .rst_n          (local_rst_n),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_data     (entry_data),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .word_grant     (word_grant),
    .overflow_event (overflow_event)
  );

endmodule
