// Block FIFO. Two 128x64 register files hold 64 block slots of four entries, and every block starts on a new slot,
// so the read side never reads an entry that is being written. A block becomes readable once its fourth entry is
// written, and a block that finds every slot taken when it starts is dropped whole. A four-word queue (the word_data
// register and three words behind it) reads ahead of the grants, so a grant in every cycle takes a word every cycle.
module block_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic [1:0]  entry_index,
  input  logic [63:0] entry_data,
  output logic [31:0] word_data,
  output logic        word_ready,
  input  logic        word_grant,
  output logic        overflow_event
);

  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic       full;
  logic       block_start;
  logic       dropping;
  logic       write;

  logic [1:0]  read_entry;
  logic        read;
  logic [2:0]  fetched_words;
  logic [2:0]  arrived_words;
  logic        arriving;
  logic        arriving_bank;
  logic        arriving_pair;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [63:0] arriving_data;

  logic [31:0] buffer [3];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [31:0] buffer_head;
  logic        buffered;
  logic        next_valid;
  logic [31:0] next_data;
  logic        head_load;
  logic        advance;

  function automatic logic [1:0] next_position(input logic [1:0] position);
    next_position = (position == 2'd2) ? 2'd0 : position + 2'd1;
  endfunction

  // Full when 64 slots are held, the pointers carrying a wrap bit
  assign full = write_slot == {~read_slot[6], read_slot[5:0]};

  // Write side
  assign block_start = entry_valid && entry_index == 2'd0;
  assign write = entry_valid && (block_start ? !full : !dropping);

  always_ff @(posedge clk) begin
    if (block_start) begin
      dropping <= full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 7'd0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= block_start & full;
      if (write && entry_index == 2'd3) begin
        write_slot <= write_slot + 7'd1;
      end
    end
  end

  // Read side
  // A read is issued only while the queue, counting the read in flight, has room for the whole entry. The slot is
  // freed as its fourth entry is read, one cycle before the write side can take it again.
  assign arrived_words = arriving ? (arriving_pair ? 3'd2 : 3'd1) : 3'd0;
  assign fetched_words = 3'(word_ready) + 3'(buffer_count) + arrived_words;
  assign read = read_slot != write_slot && fetched_words <= ((read_entry == 2'd3) ? 3'd3 : 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 7'd0;
      read_entry <= 2'd0;
      arriving <= 1'b0;
    end else begin
      arriving <= read;
      if (read) begin
        read_entry <= read_entry + 2'd1;
        if (read_entry == 2'd3) begin
          read_slot <= read_slot + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      arriving_bank <= read_slot[5];
      arriving_pair <= read_entry != 2'd3;
    end
  end

  // Register files, bank by entry address bit 7
  iqp_sram_2p_128x64 u_bank0 (
    .write_clk     (clk),
    .write_enable  (write && !write_slot[5]),
    .write_address ({write_slot[4:0], entry_index}),
    .write_data    (entry_data),
    .read_clk      (clk),
    .read_enable   (read && !read_slot[5]),
    .read_address  ({read_slot[4:0], read_entry}),
    .read_data     (read_data0)
  );

  iqp_sram_2p_128x64 u_bank1 (
    .write_clk     (clk),
    .write_enable  (write && write_slot[5]),
    .write_address ({write_slot[4:0], entry_index}),
    .write_data    (entry_data),
    .read_clk      (clk),
    .read_enable   (read && read_slot[5]),
    .read_address  ({read_slot[4:0], read_entry}),
    .read_data     (read_data1)
  );

  assign arriving_data = arriving_bank ? read_data1 : read_data0;

  // Buffer behind the head
  // Arriving words are always written here, the low word first. When the buffer is empty the head takes the low
  // word straight from the register file in the same cycle, and the read position passes over it.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (arriving && buffer_write == 2'(position)) begin
        buffer[position] <= arriving_data[31:0];
      end else if (arriving && arriving_pair && next_position(buffer_write) == 2'(position)) begin
        buffer[position] <= arriving_data[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
    end else if (arriving) begin
      buffer_write <= arriving_pair ? next_position(next_position(buffer_write)) : next_position(buffer_write);
    end
  end

  always_comb begin
    case (buffer_read)
      2'd0: buffer_head = buffer[0];
      2'd1: buffer_head = buffer[1];
      default: buffer_head = buffer[2];
    endcase
  end

  // Head
  // word_grant arrives late in the cycle, so it only chooses between values prepared without it, for the head and
  // for the read position and count of the buffer.
  assign buffered = buffer_count != 2'd0;
  assign next_valid = buffered | arriving;
  assign next_data = buffered ? buffer_head : (arriving ? arriving_data[31:0] : 32'h0000_0000);
  assign head_load = word_grant | ~word_ready;
  assign advance = head_load & next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
      word_data <= 32'h0000_0000;
    end else if (head_load) begin
      word_ready <= next_valid;
      word_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (advance) begin
        buffer_read <= next_position(buffer_read);
      end
      buffer_count <= buffer_count + 2'(arrived_words) - 2'(advance);
    end
  end

endmodule
