// Output FIFO read side, on phy_clk.
// While the link is up, a frame is read whenever the write side's Gray frame count is ahead of our own, as 64
// entries on 64 consecutive cycles, and our count steps once after its last entry. When write_up falls we finish
// the frame being read, step our count back to zero and drop read_up, which tells the write side that we are
// idle. After a phy reset read_reset stays set until write_up has been seen low, so that a write_up from before
// the reset is never taken for a new link.
module out_fifo_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_up_async,
  input  logic [1:0] write_gray_async,
  output logic       read_up,
  output logic       read_reset,
  output logic [1:0] read_gray,
  output logic       read_enable,
  output logic [6:0] read_address,
  output logic       entry_valid,
  output logic       entry_first
);

  // Write side state
  logic       write_up;
  logic [1:0] write_gray;

  iqp_sync u_sync_write_up (
    .clk      (clk),
    .data_in  (write_up_async),
    .data_out (write_up)
  );

  for (genvar i = 0; i < 2; i++) begin : g_sync_write_gray
    iqp_sync u_sync (
      .clk      (clk),
      .data_in  (write_gray_async[i]),
      .data_out (write_gray[i])
    );
  end

  // Frame reading
  logic       reading;
  logic [5:0] entry;
  logic       last_entry;
  logic       start;
  logic       read_slot;

  assign last_entry = reading && entry == 6'd63;
  assign start = read_up && write_up && !reading && write_gray != read_gray;
  assign read_slot = read_gray[1] ^ read_gray[0];
  assign read_enable = reading;
  assign read_address = {read_slot, entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
    end else begin
      if (last_entry) begin
        reading <= 1'b0;
      end else if (start) begin
        reading <= 1'b1;
      end
      entry_valid <= reading;
      entry_first <= reading && entry == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= 6'd0;
    end else if (reading) begin
      entry <= entry + 6'd1;
    end
  end

  // Link
  logic unlinking;

  assign unlinking = read_up && !write_up && !reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_up <= 1'b0;
      read_reset <= 1'b1;
    end else begin
      if (!write_up) begin
        read_reset <= 1'b0;
      end
      if (unlinking && read_gray == 2'b00) begin
        read_up <= 1'b0;
      end else if (!read_up && !read_reset && write_up && read_gray == 2'b00) begin
        read_up <= 1'b1;
      end
    end
  end

  // Gray frame count
  // Every change is a single bit: one step after each frame read, and back to zero (11, 10, 00 or 01, 00)
  // while the link is down or being taken down. The reset steps it too, which brings an unknown start state
  // to zero.
  always_ff @(posedge clk) begin
    if (rst_n && last_entry) begin
      read_gray <= {read_gray[0], !read_gray[1]};
    end else if (!read_up || unlinking) begin
      read_gray <= {read_gray[1] & read_gray[0], 1'b0};
    end
  end

endmodule
