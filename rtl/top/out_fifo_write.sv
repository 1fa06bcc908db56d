// Output FIFO write side, on core_clk.
// Four frame words make one 128-bit entry, written in the cycle after the fourth word arrives. A frame is taken
// only while the link to the read side is up and one of the two frame slots is free, and it is published by one
// step of the 2-bit Gray frame count after its last entry is written. After either reset a handshake on write_up,
// read_up and read_reset brings both Gray counts back to zero, one bit at a time, before frames flow again.
module out_fifo_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  frame_word,
  input  logic         frame_valid,
  input  logic [7:0]   frame_slot,
  input  logic         read_up_async,
  input  logic         read_reset_async,
  input  logic [1:0]   read_gray_async,
  output logic         write_up,
  output logic [1:0]   write_gray,
  output logic         output_ready,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_data
);

  // Read side state
  logic       read_up;
  logic       read_reset;
  logic [1:0] read_gray;

  iqp_sync u_sync_read_up (
    .clk      (clk),
    .data_in  (read_up_async),
    .data_out (read_up)
  );

  iqp_sync u_sync_read_reset (
    .clk      (clk),
    .data_in  (read_reset_async),
    .data_out (read_reset)
  );

  for (genvar i = 0; i < 2; i++) begin : g_sync_read_gray
    iqp_sync u_sync (
      .clk      (clk),
      .data_in  (read_gray_async[i]),
      .data_out (read_gray[i])
    );
  end

  // Frame counts and free slot
  logic [1:0] write_count;
  logic [1:0] read_count;
  logic       slot_free;

  assign write_count = {write_gray[1], write_gray[1] ^ write_gray[0]};
  assign read_count = {read_gray[1], read_gray[1] ^ read_gray[0]};
  assign slot_free = 2'(write_count - read_count) < 2'd2;

  // Link
  // write_up rises only once the read side is idle and out of reset and write_gray is back at zero. The read side
  // starts a frame at least one phy_clk cycle after it links on write_up, which leaves more than 3 ns for the new
  // count to arrive. write_up falls in a core reset and when the read side reports a phy reset. read_reset stays
  // set until the read side has seen write_up low, so even a short phy reset is seen here.
  logic linked;
  logic break_link;

  assign break_link = write_up && read_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_up <= 1'b0;
      linked <= 1'b0;
      output_ready <= 1'b0;
    end else begin
      if (break_link) begin
        write_up <= 1'b0;
        linked <= 1'b0;
      end else if (write_up) begin
        linked <= linked || read_up;
      end else if (!read_up && !read_reset && write_gray == 2'b00) begin
        write_up <= 1'b1;
      end
      if (linked) begin
        output_ready <= 1'b1;
      end
    end
  end

  // Entry assembly
  logic [3:0][31:0] entry;

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      entry[frame_slot[1:0]] <= frame_word;
    end
  end

  assign write_data = entry;

  // Frame writing
  // The decision to take a frame falls on its fourth word, just before its first entry is written. At its first
  // word the previous frame may still be publishing. A frame that is not taken is dropped whole, and so is the
  // rest of a frame when the link breaks.
  logic writing;
  logic decide;
  logic take;
  logic frame_slot_bit;
  logic next_slot_bit;
  logic last_entry;

  assign decide = frame_valid && frame_slot == 8'd3;
  assign take = linked && slot_free;
  assign last_entry = write_enable && write_address[5:0] == 6'd63;
  assign next_slot_bit = decide ? write_count[0] : frame_slot_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (break_link) begin
        writing <= 1'b0;
      end else if (decide) begin
        writing <= take;
      end else if (last_entry) begin
        writing <= 1'b0;
      end
      write_enable <= !break_link && frame_valid && frame_slot[1:0] == 2'b11 && (decide ? take : writing);
    end
  end

  always_ff @(posedge clk) begin
    frame_slot_bit <= next_slot_bit;
    write_address <= {next_slot_bit, frame_slot[7:2]};
  end

  // Gray frame count
  // Every change is a single bit. A frame is published after its last entry is written. While the link is
  // down and the read side has dropped read_up, the count steps back to zero (11, 10, 00 or 01, 00), which
  // also brings an unknown start state to zero.
  logic publish;

  assign publish = rst_n && writing && last_entry && !break_link;

  always_ff @(posedge clk) begin
    if (publish) begin
      write_gray <= {write_gray[0], !write_gray[1]};
    end else if (!write_up && !read_up) begin
      write_gray <= {write_gray[1] & write_gray[0], 1'b0};
    end
  end

endmodule
