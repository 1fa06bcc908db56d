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

  // One 32-bit word of CRC-32, its bytes taken least significant first, gives next = M * (crc ^ word) for the
  // reflected polynomial 0xEDB88320. Bits 32i+31 to 32i of CRC_MATRIX mark the bits of crc ^ word that feed bit i
  // of next.
  function automatic logic [1023:0] crc_matrix();
    logic [31:0]   column;
    logic [1023:0] matrix;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 32; step++) begin
        column = column[0] ? (column >> 1) ^ 32'hEDB8_8320 : column >> 1;
      end
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [1023:0] CRC_MATRIX = crc_matrix();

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
  logic [3:0]  overflow;
  logic [3:0]  error;
  logic        saturation;
  logic [31:0] header;

  assign overflow = {status[3][0], status[2][0], status[1][0], status[0][0]};
  assign error = {status[3][1] | status[3][2], status[2][1] | status[2][2], status[1][1] | status[1][2],
                  status[0][1] | status[0][2]};
  assign saturation = status[3][3] | status[2][3] | status[1][3] | status[0][3];
  assign header = {frame_count, word_offset, fill_inside, overflow, error, saturation, bank_p1, top_flags};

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
      crc[i] <= ^(crc_input & CRC_MATRIX[32 * i +: 32]);
    end
  end

  assign frame_word = slot_p2 == 8'd255 ? ~crc : word_p2;
  assign frame_valid = active_p2;
  assign frame_slot = slot_p2;

endmodule
