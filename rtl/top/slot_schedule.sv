// Schedule walk over the active bank of the 256x32 schedule SRAM.
// A free-running fetch counter runs three slots ahead of the grant stage. In even fetch cycles the walk reads one
// SRAM word, which holds two entries, and in odd cycles a schedule write may use the SRAM instead. The word is
// registered, each entry decoded in turn into the one-hot slot_sel, and run and the bank swap are taken at the
// frame boundary of the fetch counter.
module slot_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        swap_request,
  input  logic        output_ready,
  input  logic        schedule_write,
  input  logic [6:0]  schedule_address,
  input  logic [31:0] schedule_data,
  output logic        write_phase,
  output logic        swap_pending,
  output logic [3:0]  slot_sel,
  output logic [3:0]  raw_sel,
  output logic [7:0]  grant_slot,
  output logic        grant_active,
  output logic        grant_bank
);

  // Slot counters
  // fetch_slot is the slot whose entries are being read, and grant_slot the slot that slot_sel holds, three later.
  logic [7:0] fetch_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_slot <= 8'd0;
      grant_slot <= 8'd253;
    end else begin
      fetch_slot <= fetch_slot + 8'd1;
      grant_slot <= grant_slot + 8'd1;
    end
  end

  assign write_phase = fetch_slot[0];

  // Run and bank swap
  // While the walk is stopped a swap takes effect at once. Otherwise it waits for the last fetch of the frame,
  // after which the old active bank is never read again and may be written.
  logic frame_end;
  logic fetch_running;
  logic active_bank;

  assign frame_end = fetch_slot == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_running <= 1'b0;
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (frame_end) begin
        fetch_running <= run && output_ready;
      end
      if (swap_pending && (frame_end || !fetch_running)) begin
        active_bank <= !active_bank;
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // Schedule SRAM
  logic        walk_read;
  logic        sram_enable;
  logic [7:0]  sram_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign walk_read = fetch_running && !fetch_slot[0];
  assign sram_enable = walk_read || schedule_write;
  assign sram_address = schedule_write ? {!active_bank, schedule_address} : {active_bank, fetch_slot[7:1]};

  iqp_sram_sp_256x32 u_schedule (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (schedule_write),
    .address    (sram_address),
    .write_data (schedule_data),
    .read_data  (sram_read_data)
  );

  // Registered SRAM entries, loaded in the cycle after each walk read
  // Only bits 2:0 of an entry are used.
  logic [2:0] entry_low;
  logic [2:0] entry_high;

  always_ff @(posedge clk) begin
    if (fetch_slot[0]) begin
      entry_low <= sram_read_data[2:0];
      entry_high <= sram_read_data[18:16];
    end
  end

  // Frame state of the decode and grant stages
  logic decode_running;
  logic decode_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_running <= 1'b0;
      decode_bank <= 1'b0;
      grant_active <= 1'b0;
      grant_bank <= 1'b0;
    end else begin
      if (fetch_slot == 8'd1) begin
        decode_running <= fetch_running;
        decode_bank <= active_bank;
      end
      if (fetch_slot == 8'd2) begin
        grant_active <= decode_running;
        grant_bank <= decode_bank;
      end
    end
  end

  // Entry decode
  // The decode stage holds slot fetch_slot - 2. Entries 0 and 255 are never used, and those are the slots
  // decoded at fetch_slot 2 and 1.
  logic [2:0] entry;
  logic       entry_used;
  logic [3:0] entry_sel;

  assign entry = fetch_slot[0] ? entry_high : entry_low;
  assign entry_used = decode_running && entry[2] && fetch_slot != 8'd1 && fetch_slot != 8'd2;

  always_comb begin
    entry_sel = '0;
    entry_sel[entry[1:0]] = entry_used;
  end

  // Carrier select
  // slot_sel feeds the grant loop and raw_sel the fill check. Both registers are marked keep so that synthesis
  // does not merge them, because revision B1 gates the D input of slot_sel alone.
  logic [3:0] slot_sel_q;
  logic [3:0] raw_sel_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sel_q <= '0;
    end else begin
      slot_sel_q <= entry_sel;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_sel_q <= '0;
    end else begin
      raw_sel_q <= entry_sel;
    end
  end

  assign slot_sel = slot_sel_q;
  assign raw_sel = raw_sel_q;

endmodule
