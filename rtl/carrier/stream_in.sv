// Carrier stream input: a two-entry skid buffer that steers each word by tuser
module stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tuser,
  input  logic        s_tlast,
  output logic        s_tready,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic        sample_ready,
  output logic        config_valid,
  output logic [31:0] config_data,
  output logic        config_last,
  input  logic        config_ready
);

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_user;
  logic        skid_last;

  logic take;
  logic head_pop;
  logic head_free;
  logic skid_valid_next;

  // Handshakes
  assign take = s_tvalid & s_tready;
  assign head_pop = head_valid & (head_user ? config_ready : sample_ready);
  assign head_free = ~head_valid | head_pop;
  assign skid_valid_next = ~head_free & (skid_valid | take);

  // Valid flags and ready
  // s_tready is registered as "skid empty next cycle", so a word is never offered to a full skid entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      s_tready <= ~skid_valid_next;
    end
  end

  // Head entry, older word first
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_user <= skid_user;
        head_last <= skid_last;
      end else begin
        head_data <= s_tdata;
        head_user <= s_tuser;
        head_last <= s_tlast;
      end
    end
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= s_tdata;
      skid_user <= s_tuser;
      skid_last <= s_tlast;
    end
  end

  // Outputs
  assign sample_valid = head_valid & ~head_user;
  assign sample_data = head_data;
  assign config_valid = head_valid & head_user;
  assign config_data = head_data;
  assign config_last = head_last;

endmodule
