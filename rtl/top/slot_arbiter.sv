// Grants, slot word and per-carrier block offsets.
// The grant of each carrier is the AND of its slot_sel bit and its word_ready, and that one net drives both the
// partition's word_grant pin and the word select. It is the grant loop, so the offset counters and the fill
// check work one cycle later from registered copies of slot_sel, raw_sel and word_ready.
module slot_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       slot_sel,
  input  logic [3:0]       raw_sel,
  input  logic [3:0]       word_ready,
  input  logic [3:0][31:0] word_data,
  output logic [3:0]       grant,
  input  logic             header_cycle,
  output logic [31:0]      slot_word,
  output logic [3:0][2:0]  word_offset,
  output logic [3:0]       fill_inside
);

  // Grant loop
  (* keep *) logic [3:0] grant_net;

  assign grant_net = slot_sel & word_ready;
  assign grant = grant_net;

  // Slot word, fill when nothing is granted
  logic [31:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int k = 0; k < 4; k++) begin
      selected_word = selected_word | ({32{grant_net[k]}} & word_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= selected_word;
  end

  // Registered copies for the offset counters
  logic [3:0] sel_delayed;
  logic [3:0] raw_delayed;
  logic [3:0] ready_delayed;
  logic [3:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_delayed <= '0;
      raw_delayed <= '0;
      ready_delayed <= '0;
    end else begin
      sel_delayed <= slot_sel;
      raw_delayed <= raw_sel;
      ready_delayed <= word_ready;
    end
  end

  assign granted = sel_delayed & ready_delayed;

  // Word offsets and fill inside a block
  // A slot that the schedule gives to carrier K, while K is inside a block, and that carries fill marks K for the
  // next header. The schedule's own entry decides, so that a slot emptied by a mute still counts. The marks are
  // cleared in the cycle that the framer builds a header from them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_offset <= '0;
      fill_inside <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (granted[k]) begin
          word_offset[k] <= word_offset[k] == 3'd6 ? 3'd0 : word_offset[k] + 3'd1;
        end
        if (raw_delayed[k] && !granted[k] && word_offset[k] != 3'd0) begin
          fill_inside[k] <= 1'b1;
        end else if (header_cycle) begin
          fill_inside[k] <= 1'b0;
        end
      end
    end
  end

endmodule
