// Block packer. It puts the header word in front of a compressed block and hands the block to the block FIFO as
// four entries of two words on consecutive cycles, releasing the block with the last entry.
module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_valid,
  input  logic [2:0]   block_exponent,
  input  logic [215:0] block_mantissas,
  output logic         block_ready,
  output logic         entry_valid,
  output logic [1:0]   entry_index,
  output logic [63:0]  entry_data
);

  logic [223:0] block;
  logic [1:0]   entry_count;
  logic [63:0]  entry;
  logic         entry_clk;

  // Entry j holds word 2j in its low half and word 2j+1 in its high half
  // The high half of the last entry is never read, so it repeats word 5 to keep the mux small.
  assign block = {4'ha, 1'b0, block_exponent, block_mantissas};

  always_comb begin
    case (entry_count)
      2'd0: entry = {block[191:160], block[223:192]};
      2'd1: entry = {block[127:96], block[159:128]};
      2'd2: entry = {block[63:32], block[95:64]};
      default: entry = {block[63:32], block[31:0]};
    endcase
  end

  // Entry sequence
  assign block_ready = entry_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_count <= 2'd0;
    end else begin
      entry_valid <= block_valid;
      if (block_valid) begin
        entry_count <= entry_count + 2'd1;
      end
    end
  end

  // Entry register
  iqp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= entry_count;
    entry_data <= entry;
  end

endmodule
