// Frame header and CRC-32.
// One cycle after the grant stage the framer puts the header in place of slot 0 and registers the frame word.
// The CRC register takes one registered word a cycle, so in the cycle that slot 255 leaves the framer it already
// holds the CRC of words 0 to 254, and the output word is then its complement.
module framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       grant_slot,
  input  logic             grant_active,
  input  logic             grant_bank,
  input  logic [31:0]      slot_word,
  input  logic [3:0][2:0]  word_offset,
  input  logic [3:0]       fill_inside,
  input  logic [3:0][3:0]  status,
  input  logic [1:0]       top_flags,
  output logic             header_cycle,
  output logic [31:0]      frame_word,
  output logic             frame_valid,
  output logic [7:0]       frame_slot
);

  // CRC-32 over one 32-bit word, bytes least significant first: next = M * (crc ^ word), reflected polynomial
  // 0xEDB88320. Row i of M lists the bits of crc ^ word that feed next bit i.
  function automatic logic [31:0][31:0] crc_rows();
    logic [31:0] column;
    logic [31:0][31:0] rows;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 32; step++) begin
        column = column[0] ? (column >> 1) ^ 32'hEDB8_8320 : column >> 1;
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] CRC_ROWS = crc_rows();

  // Slot stage after the grant
  logic [7:0] slot_p1;
  logic       active_p1;
  logic       bank_p1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_p1 <= 1'b0;
    end else begin
      active_p1 <= grant_active;
    end
  end

  always_ff @(posedge clk) begin
    slot_p1 <= grant_slot;
    bank_p1 <= grant_bank;
  end

  assign header_cycle = active_p1 && slot_p1 == 8'd0;

  // Header
  logic [3:0]  frame_count;
  logic [31:0] header;

  always_comb begin
    header = '0;
    header[31:28] = frame_count;
    for (int k = 0; k < 4; k++) begin
      header[16 + 3 * k +: 3] = word_offset[k];
      header[12 + k] = fill_inside[k];
      header[8 + k] = status[k][0];
      header[4 + k] = status[k][1] | status[k][2];
    end
    header[3] = status[0][3] | status[1][3] | status[2][3] | status[3][3];
    header[2] = bank_p1;
    header[1:0] = top_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (header_cycle) begin
      frame_count <= frame_count + 4'd1;
    end
  end

  // Frame word register
  logic [31:0] word_p2;
  logic [7:0]  slot_p2;
  logic        active_p2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_p2 <= 1'b0;
    end else begin
      active_p2 <= active_p1;
    end
  end

  always_ff @(posedge clk) begin
    word_p2 <= header_cycle ? header : slot_word;
    slot_p2 <= slot_p1;
  end

  // CRC
  logic [31:0] crc;
  logic [31:0] crc_input;

  assign crc_input = (slot_p2 == 8'd0 ? 32'hFFFF_FFFF : crc) ^ word_p2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      crc[i] <= ^(crc_input & CRC_ROWS[i]);
    end
  end

  assign frame_word = slot_p2 == 8'd255 ? ~crc : word_p2;
  assign frame_valid = active_p2;
  assign frame_slot = slot_p2;

endmodule
