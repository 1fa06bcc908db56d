// Output FIFO: two frames of 64 entries of 128 bits, written on core_clk and read on phy_clk
module out_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic [31:0]  frame_word,
  input  logic         frame_valid,
  input  logic [7:0]   frame_slot,
  output logic         output_ready,
  output logic [127:0] entry_data,
  output logic         entry_valid,
  output logic         entry_first
);

  // Signals between the clocks
  logic       write_up;
  logic [1:0] write_gray;
  logic       read_up;
  logic       read_reset;
  logic [1:0] read_gray;

  // Write side
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;

  out_fifo_write u_write (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .frame_word       (frame_word),
    .frame_valid      (frame_valid),
    .frame_slot       (frame_slot),
    .read_up_async    (read_up),
    .read_reset_async (read_reset),
    .read_gray_async  (read_gray),
    .write_up         (write_up),
    .write_gray       (write_gray),
    .output_ready     (output_ready),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // Read side
  logic       read_enable;
  logic [6:0] read_address;

  out_fifo_read u_read (
    .clk              (phy_clk),
    .rst_n            (phy_rst_n),
    .write_up_async   (write_up),
    .write_gray_async (write_gray),
    .read_up          (read_up),
    .read_reset       (read_reset),
    .read_gray        (read_gray),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .entry_valid      (entry_valid),
    .entry_first      (entry_first)
  );

  // Entry memory, frame words 0 and 1 in the low macro, 2 and 3 in the high one
  for (genvar half = 0; half < 2; half++) begin : g_memory
    iqp_sram_2p_128x64 u_memory (
      .write_clk     (core_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64 * half +: 64]),
      .read_clk      (phy_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (entry_data[64 * half +: 64])
    );
  end

endmodule
