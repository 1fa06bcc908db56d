// Top-level testbench: DFE streams in, PHY adapter out, every frame checked
module iqp_top_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int CFG_DEPTH = 4096;
  localparam int PACE_ONE = 65536;
  localparam int STALL_LIMIT = 64;
  localparam real PHY_PERIOD_NS = 2.857;
  localparam real RESET_NS = 100.0;

  // Register addresses
  localparam logic [8:0] CTRL = 9'h000;
  localparam logic [8:0] RATIO = 9'h001;
  localparam logic [8:0] COEF_ADDR = 9'h002;
  localparam logic [8:0] COEF_DATA = 9'h003;
  localparam logic [8:0] FLAGS_CLEAR = 9'h004;
  localparam logic [8:0] TOP_CTRL = 9'h100;
  localparam logic [8:0] SCHED_ADDR = 9'h101;
  localparam logic [8:0] SCHED_DATA = 9'h102;
  localparam logic [8:0] TOP_FLAGS_CLEAR = 9'h103;

  // Header flag bits
  localparam int FLAG_DISCARDED = 0;
  localparam int FLAG_UNKNOWN_TOP = 1;
  localparam int FLAG_BANK = 2;
  localparam int FLAG_ERROR = 4;
  localparam int FLAG_OVERFLOW = 8;

  // Schedules
  localparam int SCHED_EVEN = 0;
  localparam int SCHED_DENSE = 1;
  localparam int SCHED_RUN = 2;
  localparam int SCHED_RESERVED = 3;
  localparam int SCHED_SWAP_B = 4;
  localparam int SCHED_SWAP_C = 5;

  // Ports
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rst_n = 1'b1;
  logic [31:0] car_tdata [4] = '{default: 0};
  logic car_tvalid [4] = '{default: 0};
  logic car_tuser [4] = '{default: 0};
  logic car_tlast [4] = '{default: 0};
  logic car_tready [4];
  logic [127:0] phy_data;
  logic phy_valid;
  logic phy_sof;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  iqp_top dut (
    .core_clk    (core_clk),
    .phy_clk     (phy_clk),
    .core_rst_n  (core_rst_n),
    .phy_rst_n   (phy_rst_n),
    .car0_tdata  (car_tdata[0]),
    .car0_tvalid (car_tvalid[0]),
    .car0_tuser  (car_tuser[0]),
    .car0_tlast  (car_tlast[0]),
    .car0_tready (car_tready[0]),
    .car1_tdata  (car_tdata[1]),
    .car1_tvalid (car_tvalid[1]),
    .car1_tuser  (car_tuser[1]),
    .car1_tlast  (car_tlast[1]),
    .car1_tready (car_tready[1]),
    .car2_tdata  (car_tdata[2]),
    .car2_tvalid (car_tvalid[2]),
    .car2_tuser  (car_tuser[2]),
    .car2_tlast  (car_tlast[2]),
    .car2_tready (car_tready[2]),
    .car3_tdata  (car_tdata[3]),
    .car3_tvalid (car_tvalid[3]),
    .car3_tuser  (car_tuser[3]),
    .car3_tlast  (car_tlast[3]),
    .car3_tready (car_tready[3]),
    .phy_data    (phy_data),
    .phy_valid   (phy_valid),
    .phy_sof     (phy_sof),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Test data from tests/cases/top
  logic [31:0] params [4 * 16] = '{default: 0};
  logic [31:0] samples [4 * MAX_SAMPLES] = '{default: 0};
  logic [31:0] expected [4 * MAX_WORDS] = '{default: 0};
  logic [31:0] segments [4 * 2 * MAX_SEGMENTS] = '{default: 0};
  logic [63:0] coefs [4 * 128] = '{default: 0};
  logic [63:0] reconfig_coefs [4 * 128] = '{default: 0};

  string test_name;
  int unsigned seed = 1;
  int unsigned random_state = 0;
  real core_period = 0.9434;
  real phy_offset = 1.0;
  int errors = 0;
  int max_errors = 1;
  bit verbose = 0;

  // Small xorshift generator, so that runs repeat exactly for a seed
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 1000003) / 1000003.0;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    errors++;
    if (errors >= max_errors) begin
      $finish;
    end
  endtask

  // Clocks
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The offset is drawn by the sequencer at time 0, so wait past that first
  initial begin
    #0.001;
    #(phy_offset);
    forever begin
      #(PHY_PERIOD_NS / 2.0);
      phy_clk = ~phy_clk;
    end
  end

  // Frame and block tracking
  int have_previous = 0;
  int previous_count = 0;
  int offset [4] = '{default: 0};
  bit partial [4] = '{default: 0};
  logic [31:0] block [4][7] = '{default: '{default: 0}};
  int match_position [4] = '{default: 0};
  int match_stop [4] = '{default: 0};
  bit jump_pending [4] = '{default: 0};
  int jump_start [4] = '{default: 0};
  int jump_stop [4] = '{default: 0};
  bit gap_once [4] = '{default: 0};
  int gaps_allowed [4] = '{default: 0};
  int gaps_taken [4] = '{default: 0};
  int blocks_matched [4] = '{default: 0};
  int epoch_block_start [4] = '{default: 0};
  int epoch_block_stop [4] = '{default: 0};
  int epoch_count = 0;
  int frame_words [4] = '{default: 0};
  int frame_fills [4] = '{default: 0};
  int frame_bank = 0;
  int frame_count = 0;
  bit core_pending = 1'b1;
  bit phy_pending = 0;
  int last_sof_count = -1;
  int frames_cut = 0;
  int old_frames = 0;
  real latest_old_start = 0.0;
  int resync_frames = 0;
  int phy_reset_count = -1;
  realtime core_reset_time = 0.0;
  realtime run_time = 1.0e9;
  real continuation_window_ns = 8 * PHY_PERIOD_NS;
  logic [15:0] flag_expect = '0;
  logic [15:0] flag_moving = '0;
  int flag_deadline [16] = '{default: 0};

  // Revision B1 mute
  // Each change of a carrier's mute bit is an event. The exact check follows every way in which the frames seen so
  // far can have come from the carrier's block words and its events, and drops a way once an event must have acted.
  localparam int MUTE_EVENTS = 64;
  localparam int WAYS = 32;
  localparam int HELD_BLOCKS = 16;
  string revision = "a0";
  bit mute_checks = 0;
  logic [3:0] mute_mask = '0;
  int mute_events [4] = '{default: 0};
  bit mute_value [4][MUTE_EVENTS] = '{default: '{default: 0}};
  realtime mute_taken [4][MUTE_EVENTS] = '{default: '{default: 0}};
  bit doubt [4] = '{default: 0};
  int held_count [4] = '{default: 0};
  logic [31:0] held [4][HELD_BLOCKS][7] = '{default: '{default: '{default: 0}}};
  int cut_budget [4] = '{default: 0};
  int cut_frames [4] = '{default: 0};
  int cut_episodes [4] = '{default: 0};
  bit cut_previous [4] = '{default: 0};
  int blocks_discarded [4] = '{default: 0};
  int cut_gaps [4] = '{default: 0};
  int misaligned_words [4] = '{default: 0};
  bit overflow_seen [4] = '{default: 0};
  int way_count [4] = '{default: 0};
  int way_position [4][WAYS] = '{default: '{default: 0}};
  int way_event [4][WAYS] = '{default: '{default: 0}};
  bit way_fill [4][WAYS] = '{default: '{default: 0}};
  int way_gaps [4][WAYS] = '{default: '{default: 0}};
  int next_count = 0;
  int next_position [WAYS] = '{default: 0};
  int next_event [WAYS] = '{default: 0};
  bit next_fill [WAYS] = '{default: 0};
  int next_gaps [WAYS] = '{default: 0};
  bit ways_overflow = 0;

  // Schedules, in the bench's own copy of both banks. A schedule written into the shadow bank is held apart until
  // that bank is made active, because frames built from its old contents may still be on their way to the PHY.
  logic [2:0] bank_model [2][256] = '{default: '{default: 0}};
  logic [2:0] bank_next [2][256] = '{default: '{default: 0}};
  bit bank_next_valid [2] = '{default: 0};
  logic [2:0] new_schedule [256] = '{default: 0};
  int active_bank = 0;

  // Carrier streams
  logic [32:0] cfg_fifo [4 * CFG_DEPTH] = '{default: 0};
  int cfg_head [4] = '{default: 0};
  int cfg_tail [4] = '{default: 0};
  int cfg_taken [4] = '{default: 0};
  int cfg_pushed [4] = '{default: 0};
  int sample_next [4] = '{default: 0};
  int sample_stop [4] = '{default: 0};
  int sample_after [4] = '{default: 0};
  bit samples_on [4] = '{default: 0};
  bit stream_stop [4] = '{default: 0};
  int credit [4] = '{default: 0};
  int stall_cycles [4] = '{default: 0};
  int longest_stall [4] = '{default: 0};
  bit mix_samples = 0;
  int pace_divider = 1;
  bit address_noise = 0;

  always @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      bit taken;
      bit cfg_next;
      bit sample_next_ok;
      logic [32:0] word;

      taken = car_tvalid[k] && car_tready[k];
      if (taken && car_tuser[k]) begin
        cfg_taken[k]++;
      end
      if (credit[k] < 4 * PACE_ONE) begin
        credit[k] += int'(params[16 * k + 2]) / pace_divider;
      end

      if (car_tvalid[k] && !car_tready[k] && core_rst_n) begin
        stall_cycles[k]++;
        if (stall_cycles[k] > longest_stall[k]) begin
          longest_stall[k] = stall_cycles[k];
        end
        if (stall_cycles[k] == STALL_LIMIT) begin
          fail($sformatf("carrier %0d: tready low for %0d cycles with a word offered", k, STALL_LIMIT));
        end
      end else begin
        stall_cycles[k] = 0;
      end

      if (stream_stop[k]) begin
        car_tvalid[k] <= 1'b0;
        car_tuser[k] <= 1'b0;
        car_tlast[k] <= 1'b0;
        car_tdata[k] <= random_word();
      end else if (!car_tvalid[k] || taken) begin
        cfg_next = cfg_head[k] != cfg_tail[k];
        sample_next_ok = samples_on[k] && cfg_head[k] >= sample_after[k] && sample_next[k] < sample_stop[k]
                         && credit[k] >= PACE_ONE;
        word = cfg_fifo[k * CFG_DEPTH + cfg_head[k] % CFG_DEPTH];

        // Samples may stand between an address word and its data word
        if (cfg_next && sample_next_ok && mix_samples && cfg_taken[k] % 2 == 1 && random_below(2) == 0) begin
          cfg_next = 1'b0;
        end

        if (cfg_next) begin
          car_tvalid[k] <= 1'b1;
          car_tuser[k] <= 1'b1;
          car_tlast[k] <= word[32];
          car_tdata[k] <= word[31:0];
          cfg_head[k]++;
        end else if (sample_next_ok) begin
          car_tvalid[k] <= 1'b1;
          car_tuser[k] <= 1'b0;
          car_tlast[k] <= random_word() % 2 == 0;
          car_tdata[k] <= samples[k * MAX_SAMPLES + sample_next[k]];
          sample_next[k]++;
          credit[k] -= PACE_ONE;
        end else begin
          car_tvalid[k] <= 1'b0;
          car_tuser[k] <= 1'b0;
          car_tlast[k] <= 1'b0;
          car_tdata[k] <= random_word();
        end
      end
    end
  end

  task automatic cfg_push(int k, logic [31:0] data, bit last);
    cfg_fifo[k * CFG_DEPTH + cfg_tail[k] % CFG_DEPTH] = {last, data};
    cfg_tail[k]++;
    cfg_pushed[k]++;
  endtask

  task automatic reg_write(int k, logic [8:0] address, logic [31:0] data, bit last = 1'b1);
    logic [22:0] high;
    high = address_noise ? 23'(random_word()) : 23'd0;
    cfg_push(k, {high, address}, 1'b0);
    cfg_push(k, data, last);
  endtask

  task automatic wait_cfg(int k, real timeout_ns = 5000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (cfg_taken[k] != cfg_pushed[k]) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("carrier %0d: configuration words not taken", k));
      end
    end
  endtask

  // Ends the carrier's stream at once and throws away what is queued, as the DFE does at a reset
  task automatic stream_abort(int k);
    stream_stop[k] = 1'b1;
    samples_on[k] = 1'b0;
    cfg_head[k] = cfg_tail[k];
    cfg_pushed[k] = cfg_taken[k];
  endtask

  // Configuration of a segment, then its samples; the first segment also loads the coefficients
  task automatic segment_start(int k, int segment);
    int l;
    int m;
    int start;
    int w;
    l = int'(params[16 * k]);
    m = int'(params[16 * k + 1]);
    // A full memory is loaded from a random address on, so that the address wraps
    if (segment == 0) begin
      start = l == 32 ? random_below(128) : 0;
      reg_write(k, COEF_ADDR, 32'(start), 1'b0);
      for (int i = 0; i < 4 * l; i++) begin
        w = (start + i) % 128;
        reg_write(k, COEF_DATA, coefs[k * 128 + w][31:0], 1'b0);
        reg_write(k, COEF_DATA, coefs[k * 128 + w][63:32], i == 4 * l - 1);
      end
    end
    reg_write(k, RATIO, 32'(l) | (32'(m) << 8), 1'b0);
    reg_write(k, CTRL, 32'd1, 1'b1);
    sample_after[k] = cfg_tail[k];
    sample_next[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment]);
    sample_stop[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 2]);
    epoch_block_start[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 1]);
    epoch_block_stop[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 3]);
    samples_on[k] = 1'b1;
    stream_stop[k] = 1'b0;
  endtask

  function automatic logic [2:0] pattern_entry(int kind, int slot);
    int pattern [16];
    int carrier;
    carrier = -1;
    case (kind)
      SCHED_EVEN: begin
        pattern = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, -1, 3, 0, 1, 2, -1};
        carrier = pattern[slot % 16];
      end
      SCHED_DENSE: begin
        pattern = '{3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0};
        carrier = pattern[slot % 16];
      end
      SCHED_RUN: begin
        pattern = '{1, 2, 3, -1, 1, 2, 3, 1, 2, 3, -1, 1, 2, 3, 1, -1};
        carrier = slot <= 100 ? 0 : pattern[slot % 16];
      end
      SCHED_RESERVED: begin
        pattern = '{0, 1, 2, 3, -1, -1, 0, 1, 2, 3, -1, -1, 0, 1, 2, 3};
        carrier = slot == 0 ? 0 : slot == 255 ? 1 : pattern[slot % 16];
      end
      SCHED_SWAP_B: begin
        pattern = '{1, 0, 3, 2, -1, 1, 0, 3, 2, 1, 0, 3, 2, -1, 1, 0};
        carrier = pattern[slot % 16];
      end
      SCHED_SWAP_C: begin
        pattern = '{2, 3, 0, 1, 2, 3, 0, 1, -1, 2, 3, 0, 1, -1, 0, 1};
        carrier = pattern[slot % 16];
      end
      default: carrier = -1;
    endcase
    if (kind != SCHED_RESERVED && (slot == 0 || slot == 255)) begin
      carrier = -1;
    end
    return carrier < 0 ? 3'b000 : {1'b1, 2'(carrier)};
  endfunction

  function automatic logic [15:0] entry_bits(logic [2:0] entry);
    logic [15:0] bits;
    bits = 16'(random_word());
    bits[2] = entry[2];
    if (entry[2]) begin
      bits[1:0] = entry[1:0];
    end
    return bits;
  endfunction

  // Writes a whole schedule into the shadow bank through carrier k
  task automatic schedule_write(int k, int kind);
    int start;
    int w;
    for (int s = 0; s < 256; s++) begin
      new_schedule[s] = pattern_entry(kind, s);
    end
    start = random_below(128);
    if (verbose) begin
      $display("%0.1f ns: schedule %0d into bank %0d from word %0d", $realtime, kind, 1 - active_bank, start);
    end
    reg_write(k, SCHED_ADDR, 32'(start), 1'b0);
    for (int i = 0; i < 128; i++) begin
      w = (start + i) % 128;
      reg_write(k, SCHED_DATA, {entry_bits(new_schedule[2 * w + 1]), entry_bits(new_schedule[2 * w])}, i == 127);
    end
    for (int s = 0; s < 256; s++) begin
      bank_next[1 - active_bank][s] = new_schedule[s];
    end
    bank_next_valid[1 - active_bank] = 1'b1;
  endtask

  task automatic bank_activate(int bank);
    active_bank = bank;
    if (bank_next_valid[bank]) begin
      for (int s = 0; s < 256; s++) begin
        bank_model[bank][s] = bank_next[bank][s];
      end
      bank_next_valid[bank] = 1'b0;
    end
  endtask

  // PHY adapter
  logic [31:0] frame [256] = '{default: 0};
  int entry_count = 0;
  bit collecting = 0;
  bit idle_seen = 1'b1;
  int phy_reset_edges = 0;
  realtime sof_time = 0.0;
  realtime sof_times [1024] = '{default: 0};
  int frames_checked = 0;

  always @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      phy_reset_edges++;
      if (phy_reset_edges >= 2 && (phy_valid !== 1'b0 || phy_sof !== 1'b0 || phy_data !== '0)) begin
        fail($sformatf("PHY outputs not idle at phy_clk edge %0d of phy_rst_n: phy_valid %b phy_sof %b phy_data %h",
                       phy_reset_edges - 1, phy_valid, phy_sof, phy_data));
      end
      if (collecting) begin
        frames_cut++;
      end
      collecting = 1'b0;
      idle_seen = 1'b1;
    end else begin
      phy_reset_edges = 0;
      if (phy_valid !== 1'b1) begin
        if (phy_valid !== 1'b0 || phy_sof !== 1'b0) begin
          fail($sformatf("phy_valid %b, phy_sof %b between entries", phy_valid, phy_sof));
        end
        if (phy_data !== '0) begin
          fail("phy_data not zero while phy_valid is 0");
        end
        if (collecting) begin
          fail($sformatf("frame ended after %0d entries", entry_count));
          collecting = 1'b0;
        end
        idle_seen = 1'b1;
      end else begin
        if (phy_sof === 1'b1) begin
          if (collecting) begin
            fail($sformatf("phy_sof at entry %0d of a frame", entry_count));
          end
          if (!idle_seen) begin
            fail("no idle cycle between frames");
          end
          collecting = 1'b1;
          entry_count = 0;
          sof_time = $realtime;
          last_sof_count = int'(phy_data[31:28]);
        end else if (phy_sof !== 1'b0) begin
          fail("phy_sof unknown");
        end else if (!collecting) begin
          fail("phy_valid outside a frame");
        end
        if (collecting) begin
          for (int j = 0; j < 4; j++) begin
            frame[4 * entry_count + j] = phy_data[32 * j +: 32];
          end
          entry_count++;
          idle_seen = 1'b0;
          if (entry_count == 64) begin
            collecting = 1'b0;
            check_frame();
          end
        end
      end
    end
  end

  function automatic logic [31:0] crc32(int count);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int i = 0; i < count; i++) begin
      crc ^= frame[i];
      for (int b = 0; b < 32; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  task automatic flag_change(int index, bit value, int frames);
    flag_expect[index] = value;
    flag_moving[index] = 1'b1;
    flag_deadline[index] = frames;
  endtask

  function automatic bit block_is(int k, int position);
    for (int w = 0; w < 7; w++) begin
      if (block[k][w] !== expected[k * MAX_WORDS + 7 * position + w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The next expected block; after a disable, the first block of the new segment; after a drop, any later block
  task automatic block_done(int k);
    int base;
    int found;
    int elsewhere;
    string received;
    string wanted;
    found = -1;
    if (match_position[k] < match_stop[k] && block_is(k, match_position[k])) begin
      found = match_position[k];
    end else if (jump_pending[k] && block_is(k, jump_start[k])) begin
      found = jump_start[k];
      match_stop[k] = jump_stop[k];
      jump_pending[k] = 1'b0;
    end else begin
      for (int position = match_position[k] + 1; position <= match_position[k] + cut_budget[k] + 1 &&
           position < match_stop[k] && found < 0 && cut_budget[k] > 0; position++) begin
        if (block_is(k, position)) begin
          found = position;
          cut_gaps[k] += found - match_position[k];
        end
      end
      if (found < 0 && (gap_once[k] || gaps_allowed[k] > 0)) begin
        for (int position = match_position[k] + 1; position < match_stop[k] && found < 0; position++) begin
          if (block_is(k, position)) begin
            found = position;
          end
        end
        if (found >= 0) begin
          gaps_taken[k]++;
          if (!gap_once[k]) begin
            gaps_allowed[k]--;
          end
        end
      end
    end

    if (found < 0) begin
      elsewhere = -1;
      for (int position = 0; position < int'(params[16 * k + 6]) && elsewhere < 0; position++) begin
        if (block_is(k, position)) begin
          elsewhere = position;
        end
      end
      if (elsewhere >= 0) begin
        $display("carrier %0d: the block received is expected block %0d", k, elsewhere);
      end
      base = k * MAX_WORDS + 7 * match_position[k];
      received = $sformatf("%08x %08x %08x %08x %08x %08x %08x", block[k][0], block[k][1], block[k][2], block[k][3],
                           block[k][4], block[k][5], block[k][6]);
      wanted = $sformatf("%08x %08x %08x %08x %08x %08x %08x", expected[base], expected[base + 1],
                         expected[base + 2], expected[base + 3], expected[base + 4], expected[base + 5],
                         expected[base + 6]);
      fail($sformatf("carrier %0d frame %0d: block %s, expected block %0d %s%s", k, frame_count, received,
                     match_position[k], wanted, gap_once[k] || gaps_allowed[k] > 0 ? " or a later one" :
                     cut_budget[k] > 0 ? $sformatf(" or one of the %0d after it", cut_budget[k] + 1) : ""));
      return;
    end
    match_position[k] = found + 1;
    cut_budget[k] = 0;
    gap_once[k] = 1'b0;
    blocks_matched[k]++;
  endtask

  // B1 receiver: a zero word inside a block may be fill, so the blocks completed after it wait for the next header.
  // Its fill-inside-a-block bit then either throws them away and realigns from the offsets, or lets them be checked.
  task automatic hold_block(int k);
    if (held_count[k] == HELD_BLOCKS) begin
      fail($sformatf("carrier %0d: more than %0d blocks held in one frame", k, HELD_BLOCKS));
      return;
    end
    for (int w = 0; w < 7; w++) begin
      held[k][held_count[k]][w] = block[k][w];
    end
    held_count[k]++;
  endtask

  task automatic receiver_header(int k, bit cut, int header_offset);
    logic [31:0] in_progress [7];
    if (cut) begin
      if (!doubt[k]) begin
        fail($sformatf("frame %0d: carrier %0d has its fill-inside-a-block bit set, but no zero word inside a block",
                       frame_count, k));
      end
      blocks_discarded[k] += held_count[k];
      cut_budget[k] += held_count[k] + 1;
      offset[k] = header_offset;
      partial[k] = header_offset != 0;
      cut_frames[k]++;
      if (!cut_previous[k]) begin
        cut_episodes[k]++;
      end
    end else begin
      for (int w = 0; w < 7; w++) begin
        in_progress[w] = block[k][w];
      end
      for (int i = 0; i < held_count[k]; i++) begin
        for (int w = 0; w < 7; w++) begin
          block[k][w] = held[k][i][w];
        end
        block_done(k);
      end
      for (int w = 0; w < 7; w++) begin
        block[k][w] = in_progress[w];
      end
    end
    cut_previous[k] = cut;
    held_count[k] = 0;
    doubt[k] = 1'b0;
  endtask

  // Exact check: a way is the carrier's word position, the events it has taken, whether the frame so far had fill
  // inside a block, and the block gaps taken after an overflow
  function automatic void next_add(int position, int event_index, bit fill, int gaps);
    for (int i = 0; i < next_count; i++) begin
      if (next_position[i] == position && next_event[i] == event_index && next_fill[i] == fill &&
          next_gaps[i] == gaps) begin
        return;
      end
    end
    if (next_count == WAYS) begin
      ways_overflow = 1'b1;
      return;
    end
    next_position[next_count] = position;
    next_event[next_count] = event_index;
    next_fill[next_count] = fill;
    next_gaps[next_count] = gaps;
    next_count++;
  endfunction

  function automatic void way_step(int k, int position, int event_index, bit fill, int gaps, logic [31:0] word);
    int stop;
    int base;
    stop = 7 * match_stop[k];
    base = k * MAX_WORDS;
    if (mute_value[k][event_index]) begin
      if (word === 32'd0) begin
        next_add(position, event_index, fill | (position % 7 != 0), gaps);
      end
      return;
    end
    if (position < stop && word === expected[base + position]) begin
      next_add(position + 1, event_index, fill, gaps);
    end
    if (position % 7 == 0 && word === 32'd0) begin
      next_add(position, event_index, fill, gaps);
    end
    if (position % 7 == 0 && overflow_seen[k] && word[31:28] === 4'ha &&
        (position >= stop || word !== expected[base + position])) begin
      for (int q = position / 7 + 1; 7 * q < stop; q++) begin
        if (expected[base + 7 * q] === word) begin
          next_add(7 * q + 1, event_index, fill, gaps + 1);
          break;
        end
      end
    end
  endfunction

  task automatic ways_show(int k);
    for (int i = 0; i < way_count[k]; i++) begin
      $display("  carrier %0d way %0d: word %0d (block %0d offset %0d), event %0d of %0d (muted %0d), fill %0d",
               k, i, way_position[k][i], way_position[k][i] / 7, way_position[k][i] % 7, way_event[k][i],
               mute_events[k], mute_value[k][way_event[k][i]], way_fill[k][i]);
    end
  endtask

  task automatic ways_take(int k, string where);
    if (ways_overflow) begin
      fail($sformatf("carrier %0d: more than %0d ways %s", k, WAYS, where));
    end
    if (next_count == 0) begin
      $display("carrier %0d: no way explains %s; the ways before it:", k, where);
      ways_show(k);
      fail($sformatf("frame %0d: carrier %0d: %s does not follow from its blocks and mute writes", frame_count, k,
                     where));
    end
    for (int i = 0; i < next_count; i++) begin
      way_position[k][i] = next_position[i];
      way_event[k][i] = next_event[i];
      way_fill[k][i] = next_fill[i];
      way_gaps[k][i] = next_gaps[i];
    end
    way_count[k] = next_count;
    ways_overflow = 1'b0;
  endtask

  task automatic exact_word(int k, int slot, logic [31:0] word);
    next_count = 0;
    for (int i = 0; i < way_count[k]; i++) begin
      way_step(k, way_position[k][i], way_event[k][i], way_fill[k][i], way_gaps[k][i], word);
      if (way_event[k][i] < mute_events[k]) begin
        way_step(k, way_position[k][i], way_event[k][i] + 1, way_fill[k][i], way_gaps[k][i], word);
      end
    end
    ways_take(k, $sformatf("slot %0d word %08x", slot, word));
  endtask

  // An event must have acted two frames after its write was taken
  task automatic exact_header(int k, int header_offset, bit fill);
    int required;
    required = 0;
    for (int e = 1; e <= mute_events[k]; e++) begin
      if (sof_time >= mute_taken[k][e] + 512.0 * core_period) begin
        required = e;
      end
    end
    next_count = 0;
    for (int i = 0; i < way_count[k]; i++) begin
      if (way_position[k][i] % 7 == header_offset && way_fill[k][i] == fill && way_event[k][i] >= required) begin
        next_add(way_position[k][i], way_event[k][i], 1'b0, way_gaps[k][i]);
      end
    end
    ways_take(k, $sformatf("header offset %0d, fill-inside bit %0d, event %0d acted", header_offset, fill, required));
  endtask

  task automatic check_frame();
    logic [31:0] header;
    int count;
    int offsets [4];
    bit continuation;
    logic [3:0] cut;
    bit new_epoch;
    bit old_frame;
    int gap;
    logic [2:0] entry;
    logic [31:0] word;
    int k;

    frame_count = frames_checked;
    if (frames_checked < 1024) begin
      sof_times[frames_checked] = sof_time;
    end

    if (crc32(255) !== frame[255]) begin
      fail($sformatf("frame %0d: CRC %08x, expected %08x", frame_count, frame[255], crc32(255)));
    end

    header = frame[0];
    count = int'(header[31:28]);
    continuation = have_previous != 0 && count == (previous_count + 1) % 16;
    cut = mute_checks ? header[15:12] : 4'b0000;
    for (int c = 0; c < 4; c++) begin
      offsets[c] = int'(header[16 + 3 * c +: 3]);
      if (offsets[c] != offset[c] && !cut[c]) begin
        continuation = 1'b0;
      end
    end
    if (verbose) begin
      $display("frame %0d at %0.3f ns: header %08x", frame_count, sof_time, header);
    end

    // A core reset lets an old frame finish that had started when the reset arrived
    new_epoch = 1'b0;
    if (core_pending && !(continuation && !phy_pending && sof_time - core_reset_time < continuation_window_ns)) begin
      new_epoch = 1'b1;
      if (count != 0 || header[27:16] != 12'd0) begin
        fail($sformatf("frame %0d: first frame after a core reset has header %08x", frame_count, header));
      end
      if (sof_time < run_time + 256.0 * core_period) begin
        fail($sformatf("frame %0d: frame arrived before run was written after a core reset", frame_count));
      end
      if (verbose) begin
        $display("first frame %0.1f cycles after run was taken", (sof_time - run_time) / core_period);
      end
      for (int c = 0; c < 4; c++) begin
        offset[c] = 0;
        partial[c] = 1'b0;
        match_position[c] = epoch_block_start[c];
        match_stop[c] = epoch_block_stop[c];
        gap_once[c] = 1'b0;
      end
      epoch_count++;
      core_pending = 1'b0;
      phy_pending = 1'b0;
    end else if (phy_pending) begin
      // The frame being written when the reset arrived is dropped, so at least one count is skipped, and numbering
      // goes on, so a 100 ns reset costs only a few counts.
      gap = (count - phy_reset_count + 16) % 16;
      if (phy_reset_count >= 0 && (gap < 2 || gap > 5)) begin
        fail($sformatf("frame %0d: count %0d after a phy reset, and count %0d had started at the PHY before it",
                       frame_count, count, phy_reset_count));
      end
      for (int c = 0; c < 4; c++) begin
        offset[c] = offsets[c];
        partial[c] = offsets[c] != 0;
        gap_once[c] = 1'b1;
      end
      phy_pending = 1'b0;
      resync_frames++;
    end else if (!continuation) begin
      fail($sformatf("frame %0d: header %08x, expected count %0d and offsets %0d %0d %0d %0d", frame_count, header,
                     (previous_count + 1) % 16, offset[0], offset[1], offset[2], offset[3]));
    end
    old_frame = core_pending;
    if (old_frame) begin
      old_frames++;
      if (sof_time - core_reset_time > latest_old_start) begin
        latest_old_start = sof_time - core_reset_time;
      end
    end
    have_previous = 1;
    previous_count = count;

    // Flags, bank and the fill-inside-a-block bits, which the exact check judges in the mute run
    for (int b = 0; b < 16 && !old_frame; b++) begin
      if (mute_checks && b >= 12) begin
        continue;
      end
      if (flag_moving[b]) begin
        if (header[b] == flag_expect[b]) begin
          flag_moving[b] = 1'b0;
        end else begin
          flag_deadline[b]--;
          if (flag_deadline[b] <= 0) begin
            fail($sformatf("frame %0d: header bit %0d still %b (header %08x)", frame_count, b, header[b], header));
          end
        end
      end else if (header[b] !== flag_expect[b]) begin
        fail($sformatf("frame %0d: header bit %0d is %b, expected %b (header %08x)", frame_count, b, header[b],
                       flag_expect[b], header));
      end
    end
    frame_bank = int'(header[FLAG_BANK]);
    if (mute_checks) begin
      for (int c = 0; c < 4; c++) begin
        if (header[FLAG_OVERFLOW + c]) begin
          overflow_seen[c] = 1'b1;
        end
        exact_header(c, offsets[c], header[12 + c]);
        receiver_header(c, cut[c], offsets[c]);
      end
    end

    // Payload against the schedule of the header's bank
    for (int c = 0; c < 4; c++) begin
      frame_words[c] = 0;
      frame_fills[c] = 0;
    end
    for (int s = 1; s < 255; s++) begin
      entry = bank_model[frame_bank][s];
      word = frame[s];
      if (!entry[2]) begin
        if (word !== 32'd0) begin
          fail($sformatf("frame %0d slot %0d: %08x in a slot that names no carrier", frame_count, s, word));
        end
        continue;
      end
      k = int'(entry[1:0]);
      if (mute_checks) begin
        exact_word(k, s, word);
      end
      if (offset[k] == 0 && word === 32'd0) begin
        frame_fills[k]++;
        continue;
      end
      if (offset[k] == 0 && word[31:28] !== 4'ha) begin
        if (mute_checks && doubt[k]) begin
          misaligned_words[k]++;
          continue;
        end
        fail($sformatf("frame %0d slot %0d: carrier %0d word %08x where a block header word or fill is due",
                       frame_count, s, k, word));
      end
      if (mute_checks && word === 32'd0) begin
        doubt[k] = 1'b1;
      end
      frame_words[k]++;
      block[k][offset[k]] = word;
      offset[k]++;
      if (offset[k] == 7) begin
        offset[k] = 0;
        if (!partial[k]) begin
          if (mute_checks && doubt[k]) begin
            hold_block(k);
          end else begin
            block_done(k);
          end
        end
        partial[k] = 1'b0;
      end
    end
    frames_checked++;
  endtask

  // Core reset checks on the carrier ports
  int core_reset_edges = 0;
  int core_release_edges = 100;
  bit tready_known = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 100) begin
        core_release_edges++;
      end
    end
    if (core_reset_edges > 4) begin
      tready_known = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (car_tready[k] !== 1'b0 && car_tready[k] !== 1'b1 && tready_known) begin
        fail($sformatf("carrier %0d: tready unknown", k));
      end
      if (car_tready[k] === 1'b1 && (core_reset_edges > 4 || (core_release_edges >= 1 && core_release_edges <= 4)))
      begin
        fail($sformatf("carrier %0d: tready high %0d cycles into core reset or %0d cycles after it", k,
                       core_reset_edges, core_release_edges));
      end
    end
  end

  // Sequencing helpers
  task automatic wait_frames(int count, real timeout_ns = 5000.0);
    int target;
    realtime limit;
    target = frames_checked + count;
    limit = $realtime + timeout_ns;
    while (frames_checked < target) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("timeout waiting for %0d frames", count));
      end
    end
  endtask

  task automatic wait_ns(real delay);
    #(delay);
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [31:0] top_ctrl(bit run, bit swap);
    return {30'd0, swap, run};
  endfunction

  task automatic run_write(int k, bit run);
    reg_write(k, TOP_CTRL, top_ctrl(run, 1'b0));
    if (run) begin
      wait_cfg(k);
      run_time = $realtime;
    end
  endtask

  // Swap while the walk is stopped, which takes effect at once
  task automatic swap_stopped(int k);
    reg_write(k, TOP_CTRL, top_ctrl(1'b0, 1'b1));
    wait_cfg(k);
    bank_activate(1 - active_bank);
    flag_expect[FLAG_BANK] = 1'(active_bank);
  endtask

  // Swap request at a given point of a frame, counted from the last frame start seen at the PHY
  task automatic swap_at(int k, int cycles);
    wait_frames(1, 3000.0);
    #(sof_time + real'(256 + cycles) * core_period - $realtime);
    @(negedge core_clk);
    reg_write(k, TOP_CTRL, top_ctrl(1'b1, 1'b1));
    bank_activate(1 - active_bank);
    flag_change(FLAG_BANK, 1'(active_bank), 3);
    if (verbose) begin
      $display("%0.1f ns: swap request, bank %0d next", $realtime, active_bank);
    end
  endtask

  task automatic power_on();
    // Both resets fall just after time 0, so the synchronizers see the asynchronous assertion
    phy_offset = random_real(0.05, 2.8);
    #0.01;
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    core_reset_time = 0.0;
    core_pending = 1'b1;
    flag_expect = '0;
    flag_moving = '0;
    bank_activate(0);
    for (int k = 0; k < 4; k++) begin
      stream_abort(k);
    end
    #(RESET_NS + random_real(0.0, 20.0));
    phy_rst_n = 1'b1;
    #(random_real(0.0, 20.0));
    core_rst_n = 1'b1;
    wait_cycles(random_below(4));
  endtask

  // Partitions configured and streaming, schedule written, walk started
  task automatic start_traffic(int top_carrier, int kind, bit both_banks, bit run, real hold_ns = 0.0);
    for (int k = 0; k < 4; k++) begin
      segment_start(k, 0);
    end
    schedule_write(top_carrier, kind);
    swap_stopped(top_carrier);
    if (both_banks) begin
      wait_cycles(300);
      schedule_write(top_carrier, kind);
    end
    for (int k = 0; k < 4; k++) begin
      wait_cfg(k);
    end
    if (hold_ns > 0.0) begin
      wait_ns(hold_ns);
    end
    if (run) begin
      run_write(top_carrier, 1'b1);
    end
  endtask

  task automatic final_checks(int min_blocks);
    for (int k = 0; k < 4; k++) begin
      if (blocks_matched[k] < min_blocks) begin
        fail($sformatf("carrier %0d: only %0d blocks checked", k, blocks_matched[k]));
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (flag_moving[b]) begin
        fail($sformatf("header bit %0d never reached %b", b, flag_expect[b]));
      end
    end
  endtask

  // Time of the next reset: anywhere in a frame, or close to the points where a frame crosses to phy_clk (before a
  // frame start at the PHY, at the end of its last entry, and just after its first). Each zone is swept in even steps
  // over the run, with a random phase inside each step.
  task automatic reset_point(int index, int total);
    realtime base;
    realtime target;
    real frame_ns;
    real position;
    int steps;
    base = sof_time;
    frame_ns = 256.0 * core_period;
    steps = (total + 3) / 4;
    position = (real'(index / 4) + random_real(0.0, 1.0)) / real'(steps);
    case (index % 4)
      0: target = base + frame_ns * (1.0 + position);
      1: target = base + 2.0 * frame_ns - 48.0 * core_period * position;
      2: target = base + frame_ns + 64.0 * PHY_PERIOD_NS + (24.0 * position - 12.0) * core_period;
      default: target = base + frame_ns + 24.0 * core_period * position;
    endcase
    while (target < $realtime + 2.0) begin
      target += frame_ns;
    end
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic phy_reset_assert();
    phy_rst_n = 1'b0;
    phy_pending = 1'b1;
    phy_reset_count = core_pending ? -1 : last_sof_count;
  endtask

  // Run is written first after the reset on some cycles, so that the walk is ready before the PHY side is idle
  task automatic core_reset_cycle(int segment, bit with_phy, bit early_run);
    real phy_shift;
    int top_carrier;
    top_carrier = random_below(4);
    phy_shift = with_phy ? random_real(-50.0, 50.0) : 0.0;
    if (with_phy && random_below(3) == 0) begin
      phy_shift = 0.0;
    end
    if (phy_shift < 0.0) begin
      phy_reset_assert();
      #(-phy_shift);
    end
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_pending = 1'b1;
    run_time = 1.0e9;
    flag_expect = '0;
    flag_moving = '0;
    bank_activate(0);
    if (with_phy && phy_shift == 0.0) begin
      phy_reset_assert();
    end
    fork
      begin
        if (with_phy) begin
          if (phy_shift > 0.0) begin
            #(phy_shift);
            phy_reset_assert();
          end
          #(RESET_NS);
          phy_rst_n = 1'b1;
        end
      end
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        // The new segment is offered either during the reset or a few cycles after it
        wait_cycles(1);
        for (int k = 0; k < 4; k++) begin
          stream_abort(k);
        end
        wait_cycles(5);
        if (random_below(2) == 0) begin
          wait (core_rst_n === 1'b1);
          wait_cycles(random_below(12));
        end
        if (early_run) begin
          reg_write(top_carrier, TOP_CTRL, top_ctrl(1'b1, 1'b0));
          run_time = $realtime;
        end
        for (int k = 0; k < 4; k++) begin
          segment_start(k, segment);
        end
      end
    join
    wait (phy_rst_n === 1'b1 && core_rst_n === 1'b1);
    @(negedge core_clk);
    for (int k = 0; k < 4; k++) begin
      wait_cfg(k);
    end
    if (!early_run) begin
      wait_cycles(random_below(200));
      run_write(top_carrier, 1'b1);
    end
  endtask

  task automatic wait_phy_traffic(int snapshot [4], real timeout_ns);
    realtime limit;
    bit done;
    limit = $realtime + timeout_ns;
    done = 1'b0;
    while (!done) begin
      @(negedge core_clk);
      done = !phy_pending;
      for (int k = 0; k < 4; k++) begin
        if (blocks_matched[k] == snapshot[k]) begin
          done = 1'b0;
        end
      end
      if ($realtime > limit) begin
        fail("timeout: no blocks from every carrier after a phy reset");
        done = 1'b1;
      end
    end
  endtask

  task automatic wait_epoch_blocks(int epoch, int count, real timeout_ns);
    realtime limit;
    bit done;
    limit = $realtime + timeout_ns;
    done = 1'b0;
    while (!done) begin
      @(negedge core_clk);
      done = epoch_count >= epoch;
      for (int k = 0; k < 4; k++) begin
        if (match_position[k] < epoch_block_start[k] + count) begin
          done = 1'b0;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("timeout: %0d blocks of each carrier after reset %0d", count, epoch));
        done = 1'b1;
      end
    end
  endtask

  // Tests
  task automatic test_workload();
    int first;
    int frames;
    real cycles;
    mix_samples = 1'b1;
    address_noise = 1'b1;
    start_traffic(0, SCHED_EVEN, 1'b0, 1'b1);
    wait_frames(14, 6000.0);
    first = 3;
    frames = frames_checked - 1 - first;
    cycles = (sof_times[frames_checked - 1] - sof_times[first]) / (core_period * frames);
    $display("FIGURE cycles_per_frame %0d", int'(cycles));
    if (int'(cycles) > 256) begin
      fail($sformatf("%0.2f cycles per frame", cycles));
    end
    final_checks(30);
  endtask

  task automatic test_consecutive();
    start_traffic(0, SCHED_RUN, 1'b0, 1'b1, 1200.0);
    wait_frames(1, 3000.0);
    if (frame_fills[0] != 0 || frame_words[0] != 100) begin
      fail($sformatf("first frame: carrier 0 sent %0d words and %0d fills in its 100 consecutive slots", frame_words[0],
                     frame_fills[0]));
    end
    wait_frames(8, 4000.0);
    final_checks(20);
  endtask

  task automatic test_stopwalk();
    int frames_at_stop;
    int blocks_at_restart [4];
    mix_samples = 1'b1;
    address_noise = 1'b1;
    start_traffic(0, SCHED_EVEN, 1'b0, 1'b1);
    wait_frames(3, 3000.0);

    run_write(0, 1'b0);
    wait_cfg(0);
    for (int k = 0; k < 4; k++) begin
      gaps_allowed[k] = 1;
      flag_change(FLAG_OVERFLOW + k, 1'b1, 8);
    end
    frames_at_stop = frames_checked;
    wait_ns(1500.0);
    if (frames_checked - frames_at_stop > 3) begin
      fail($sformatf("%0d frames after run was cleared", frames_checked - frames_at_stop));
    end
    frames_at_stop = frames_checked;
    wait_ns(3500.0);
    if (frames_checked != frames_at_stop) begin
      fail("frames made while run is 0");
    end

    // New schedule in the other bank, swapped at once because the walk is stopped, so writes right behind the swap
    // land in the new shadow bank
    schedule_write(0, SCHED_DENSE);
    swap_stopped(0);
    flag_moving[FLAG_BANK] = 1'b0;
    schedule_write(0, SCHED_SWAP_B);
    for (int k = 0; k < 4; k++) begin
      blocks_at_restart[k] = blocks_matched[k];
    end
    run_write(0, 1'b1);
    wait_frames(4, 3000.0);
    for (int k = 0; k < 4; k++) begin
      reg_write(k, FLAGS_CLEAR, 32'h1);
      flag_change(FLAG_OVERFLOW + k, 1'b0, 4);
    end
    wait_frames(2, 3000.0);
    swap_at(0, 20);
    wait_frames(4, 3000.0);
    for (int k = 0; k < 4; k++) begin
      if (gaps_taken[k] == 0) begin
        fail($sformatf("carrier %0d: no block was dropped while the walk was stopped", k));
      end
      if (blocks_matched[k] < blocks_at_restart[k] + 12) begin
        fail($sformatf("carrier %0d: %0d blocks after the restart", k, blocks_matched[k] - blocks_at_restart[k]));
      end
    end
    final_checks(30);
  endtask

  task automatic test_swap();
    int kinds [4];
    kinds = '{SCHED_SWAP_C, SCHED_DENSE, SCHED_SWAP_B, SCHED_EVEN};
    start_traffic(1, SCHED_EVEN, 1'b0, 1'b1);
    wait_frames(2, 3000.0);
    schedule_write(1, SCHED_SWAP_B);
    wait_cfg(1);

    // Writes right behind the swap request are discarded, and the bank about to become active keeps its schedule
    swap_at(1, 20);
    reg_write(1, SCHED_ADDR, 32'd5, 1'b0);
    for (int w = 0; w < 4; w++) begin
      reg_write(1, SCHED_DATA, 32'h0007_0007, w == 3);
    end
    flag_change(FLAG_DISCARDED, 1'b1, 3);
    wait_cfg(1);
    wait_frames(2, 3000.0);
    reg_write(1, TOP_FLAGS_CLEAR, 32'h2);
    wait_frames(2, 3000.0);
    reg_write(1, TOP_FLAGS_CLEAR, 32'h1);
    flag_change(FLAG_DISCARDED, 1'b0, 3);
    wait_cfg(1);
    wait_frames(2, 3000.0);

    // A schedule written 300 cycles after a swap request lands, wherever the request fell in the frame
    for (int e = 0; e < 4; e++) begin
      schedule_write(1, kinds[e]);
      wait_cfg(1);
      swap_at(1, 20 + 64 * e);
      wait_cfg(1);
      wait_cycles(300);
    end
    schedule_write(1, SCHED_SWAP_C);
    wait_cfg(1);
    swap_at(1, 100);
    wait_cfg(1);
    wait_frames(3, 3000.0);
    final_checks(30);
  endtask

  task automatic test_reserved();
    start_traffic(0, SCHED_RESERVED, 1'b0, 1'b1, 1200.0);

    // Carriers 0 and 1 have a backlog throughout, so each of their slots carries a word
    for (int f = 0; f < 8; f++) begin
      wait_frames(1, 3000.0);
      if (frame_fills[0] != 0 || frame_fills[1] != 0) begin
        fail($sformatf("frame %0d: fill in %0d slots of carrier 0 and %0d of carrier 1 while both have blocks waiting",
                       frame_count, frame_fills[0], frame_fills[1]));
      end
    end
    final_checks(30);
  endtask

  task automatic test_flags();
    mix_samples = 1'b1;
    address_noise = 1'b1;
    start_traffic(2, SCHED_EVEN, 1'b0, 1'b1);
    wait_frames(2, 3000.0);

    // Rejected writes, unknown addresses and a packet ending on an address word
    reg_write(1, COEF_DATA, 32'h1234_5678);
    reg_write(3, RATIO, 32'h0000_0101);
    reg_write(2, 9'h0f0, 32'hffff_ffff);
    cfg_push(0, 32'h0000_0002, 1'b1);
    reg_write(3, 9'h1f0, 32'h0000_0003);
    reg_write(0, TOP_CTRL, revision == "b1" ? 32'hffff_ff0d : 32'h0000_00f1);
    for (int k = 0; k < 4; k++) begin
      flag_change(FLAG_ERROR + k, 1'b1, 3);
    end
    flag_change(FLAG_UNKNOWN_TOP, 1'b1, 3);
    wait_frames(4, 3000.0);

    // A clear of other bits leaves the flag set
    reg_write(1, FLAGS_CLEAR, 32'h9);
    reg_write(2, TOP_FLAGS_CLEAR, 32'h1);
    wait_frames(3, 3000.0);
    for (int k = 0; k < 4; k++) begin
      reg_write(k, FLAGS_CLEAR, 32'h6);
      flag_change(FLAG_ERROR + k, 1'b0, 3);
    end
    for (int k = 0; k < 4; k++) begin
      reg_write(k, TOP_FLAGS_CLEAR, 32'h2);
    end
    flag_change(FLAG_UNKNOWN_TOP, 1'b0, 3);
    wait_frames(5, 3000.0);
    final_checks(30);
  endtask

  // Disable, then at once new coefficients, bad and new ratios, and the samples of the last segment
  task automatic reconfigure(int k);
    int segment;
    int l;
    int m;
    segment = int'(params[16 * k + 4]);
    l = int'(params[16 * k + 8]);
    m = int'(params[16 * k + 9]);
    samples_on[k] = 1'b0;
    reg_write(k, CTRL, 32'd0, 1'b0);
    if (k == 0) begin
      reg_write(k, COEF_DATA, 32'hdead_beef, 1'b0);
    end
    if (k == 1) begin
      reg_write(k, RATIO, 32'h0000_0100, 1'b0);
      reg_write(k, RATIO, 32'h0000_0121, 1'b0);
      reg_write(k, RATIO, 32'h0000_0005, 1'b0);
    end
    reg_write(k, COEF_ADDR, params[16 * k + 10], 1'b0);
    for (int i = 0; i < int'(params[16 * k + 11]); i++) begin
      reg_write(k, COEF_DATA, reconfig_coefs[k * 128 + i][31:0], 1'b0);
      reg_write(k, COEF_DATA, reconfig_coefs[k * 128 + i][63:32], 1'b0);
    end
    reg_write(k, RATIO, 32'(l) | (32'(m) << 8), 1'b0);
    reg_write(k, CTRL, 32'd1, 1'b1);
    sample_after[k] = cfg_tail[k];
    sample_next[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment]);
    sample_stop[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 2]);
    jump_start[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 1]);
    jump_stop[k] = int'(segments[k * 2 * MAX_SEGMENTS + 2 * segment + 3]);
    jump_pending[k] = 1'b1;
    samples_on[k] = 1'b1;
  endtask

  task automatic test_reconfig();
    int segment;
    start_traffic(0, SCHED_EVEN, 1'b0, 1'b1);
    wait_frames(2, 3000.0);
    for (int k = 0; k < 4; k++) begin
      reconfigure(k);
    end
    flag_change(FLAG_ERROR + 1, 1'b1, 4);
    flag_change(3, 1'b1, 10);
    for (int k = 0; k < 4; k++) begin
      wait_cfg(k);
    end

    // Clear the flags once the extreme samples of carrier 3 have been through the FIR
    segment = int'(params[16 * 3 + 4]);
    while (sample_next[3] < int'(segments[3 * 2 * MAX_SEGMENTS + 2 * segment]) + 48) begin
      wait_cycles(16);
    end
    wait_frames(2, 3000.0);
    reg_write(1, FLAGS_CLEAR, 32'h2);
    reg_write(3, FLAGS_CLEAR, 32'h8);
    flag_change(FLAG_ERROR + 1, 1'b0, 3);
    flag_change(3, 1'b0, 3);
    wait_frames(5, 3000.0);
    for (int k = 0; k < 4; k++) begin
      if (jump_pending[k] || match_position[k] < jump_start[k] + 6) begin
        fail($sformatf("carrier %0d: %0d blocks after the new coefficients", k,
                       jump_pending[k] ? 0 : match_position[k] - jump_start[k]));
      end
    end
    final_checks(20);
  endtask

  // TOP_CTRL with run set, the swap bit clear and random unused bits
  task automatic mute_write(int k, logic [3:0] mask);
    logic [31:0] data;
    bit changed [4];
    data = random_word();
    data[7:4] = mask;
    data[1:0] = 2'b01;
    reg_write(k, TOP_CTRL, data);
    for (int c = 0; c < 4; c++) begin
      changed[c] = mask[c] != mute_mask[c];
      if (changed[c]) begin
        if (mute_events[c] == MUTE_EVENTS - 1) begin
          fail($sformatf("carrier %0d: more than %0d mute changes", c, MUTE_EVENTS - 1));
        end else begin
          mute_events[c]++;
          mute_value[c][mute_events[c]] = mask[c];
          mute_taken[c][mute_events[c]] = 1.0e9;
        end
      end
    end
    mute_mask = mask;
    wait_cfg(k);
    for (int c = 0; c < 4; c++) begin
      if (changed[c]) begin
        mute_taken[c][mute_events[c]] = $realtime;
      end
    end
    if (verbose) begin
      $display("%0.1f ns: mute %b through carrier %0d", $realtime, mask, k);
    end
  endtask

  task automatic test_mute();
    logic [3:0] mask;
    int victim;
    int other;
    mix_samples = 1'b1;
    address_noise = 1'b1;
    start_traffic(0, SCHED_EVEN, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      way_count[k] = 1;
      way_position[k][0] = 7 * epoch_block_start[k];
      way_event[k][0] = 0;
    end
    mute_checks = 1'b1;
    wait_frames(3, 3000.0);

    // Sets of carriers muted for part of a frame or across frames, then unmuted in full or in part. Every carrier is
    // in three of the sets.
    for (int i = 0; i < 12; i++) begin
      mask = 4'(1 << (i % 4)) | 4'(random_word());
      mute_write(random_below(4), mask);
      wait_cycles(random_below(2) == 0 ? 40 + random_below(160) : 300 + random_below(500));
      mute_write(random_below(4), random_below(3) == 0 ? mask & 4'(random_word()) : 4'b0000);
      wait_cycles(100 + random_below(200));

      // Other top registers, written with bits 7:4 set, leave the mute bits alone
      if (i % 4 == 3) begin
        reg_write(random_below(4), TOP_FLAGS_CLEAR, 32'hffff_fff0);
        reg_write(random_below(4), SCHED_ADDR, 32'hffff_fff0 | 32'(random_below(16)));
      end
    end
    mute_write(random_below(4), 4'b0000);
    wait_frames(3, 3000.0);

    // One carrier muted until its block FIFO overflows, with another muted for a while and the first rewritten
    victim = random_below(2);
    other = 2 + random_below(2);
    gaps_allowed[victim] = 1;
    mute_write(2, 4'(1 << victim));
    flag_change(FLAG_OVERFLOW + victim, 1'b1, 20);
    wait_frames(6, 3000.0);
    mute_write(3, 4'(1 << victim) | 4'(1 << other));
    wait_cycles(200 + random_below(400));
    mute_write(0, 4'(1 << victim));
    wait_frames(11, 4000.0);
    mute_write(1, 4'b0000);
    wait_frames(22, 7000.0);
    reg_write(victim, FLAGS_CLEAR, 32'h1);
    flag_change(FLAG_OVERFLOW + victim, 1'b0, 4);
    wait_frames(4, 3000.0);

    for (int k = 0; k < 4; k++) begin
      $display("carrier %0d: %0d mute changes, %0d cuts over %0d frames, %0d held blocks thrown away", k,
               mute_events[k], cut_episodes[k], cut_frames[k], blocks_discarded[k]);
      $display("carrier %0d: %0d blocks skipped after cuts, %0d words dropped while misaligned, %0d ways left", k,
               cut_gaps[k], misaligned_words[k], way_count[k]);
      if (cut_episodes[k] < 2) begin
        fail($sformatf("carrier %0d: only %0d mutes cut a block", k, cut_episodes[k]));
      end
      for (int i = 0; i < way_count[k]; i++) begin
        if (way_gaps[k][i] != (k == victim ? 1 : 0)) begin
          fail($sformatf("carrier %0d: %0d gaps in its blocks", k, way_gaps[k][i]));
        end
      end
    end
    if (gaps_taken[victim] != 1) begin
      fail($sformatf("carrier %0d: %0d gaps after the overflow", victim, gaps_taken[victim]));
    end
    final_checks(30);
  endtask

  task automatic test_resets(bit core, bit phy, int cycles);
    start_traffic(random_below(4), SCHED_EVEN, 1'b1, 1'b1);
    wait_frames(2, 3000.0);
    for (int r = 1; r <= cycles; r++) begin
      int snapshot [4];
      reset_point(r - 1, cycles);
      if (verbose) begin
        $display("reset %0d at %0.3f ns", r, $realtime);
      end
      if (core) begin
        core_reset_cycle(1 + (r - 1) % (int'(params[4]) - 1), phy, (r - 1) % 4 == 3 || random_below(2) == 0);
        wait_epoch_blocks(r + 1, 2, 4000.0);
      end else begin
        for (int k = 0; k < 4; k++) begin
          snapshot[k] = blocks_matched[k];
        end
        phy_reset_assert();
        #(RESET_NS);
        phy_rst_n = 1'b1;
        wait_phy_traffic(snapshot, 3000.0);
      end
    end
    wait_frames(2, 3000.0);
    final_checks(4);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    int resets;
    int b1_file;
    int b1_blocks;
    b1_blocks = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("rev=%s", revision));
    verbose = $test$plusargs("verbose");
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5678;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + 32'(test_name[i]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    $readmemh("tests/cases/top/params.hex", params);
    for (int k = 0; k < 4; k++) begin
      $readmemh($sformatf("tests/cases/top/car%0d_samples.hex", k), samples, k * MAX_SAMPLES,
                k * MAX_SAMPLES + int'(params[16 * k + 5]) - 1);
      $readmemh($sformatf("tests/cases/top/car%0d_blocks.hex", k), expected, k * MAX_WORDS,
                k * MAX_WORDS + 7 * int'(params[16 * k + 6]) - 1);
      if (revision == "b1") begin
        b1_file = $fopen($sformatf("tests/cases/top/car%0d_blocks_b1.hex", k), "r");
        if (b1_file != 0) begin
          $fclose(b1_file);
          $readmemh($sformatf("tests/cases/top/car%0d_blocks_b1.hex", k), expected, k * MAX_WORDS,
                    k * MAX_WORDS + 7 * int'(params[16 * k + 6]) - 1);
          b1_blocks++;
        end
      end
      $readmemh($sformatf("tests/cases/top/car%0d_segments.hex", k), segments, k * 2 * MAX_SEGMENTS,
                k * 2 * MAX_SEGMENTS + 2 * int'(params[16 * k + 4]) + 3);
      $readmemh($sformatf("tests/cases/top/car%0d_coefs.hex", k), coefs, k * 128,
                k * 128 + int'(params[16 * k + 3]) - 1);
      $readmemh($sformatf("tests/cases/top/car%0d_reconfig.hex", k), reconfig_coefs, k * 128,
                k * 128 + int'(params[16 * k + 11]) - 1);
    end

    // Revision B1 changes the blocks of the extreme segment, so its block files must be there
    if (revision == "b1" && b1_blocks == 0) begin
      fail("revision b1, but no tests/cases/top/carK_blocks_b1.hex");
    end else if (revision != "a0" && revision != "b1") begin
      fail($sformatf("unknown revision %s", revision));
    end
    if (revision == "b1") begin
      $display("%s: revision B1, %0d carriers with B1 blocks", test_name, b1_blocks);
    end
    for (int k = 0; k < 4; k++) begin
      car_tvalid[k] = 1'b0;
      car_tuser[k] = 1'b0;
      car_tlast[k] = 1'b0;
      car_tdata[k] = '0;
      stream_stop[k] = 1'b1;
    end

    power_on();
    resets = 0;
    case (test_name)
      "workload": test_workload();
      "consecutive": test_consecutive();
      "stopwalk": test_stopwalk();
      "swap": test_swap();
      "reserved": test_reserved();
      "flags": test_flags();
      "reconfig": test_reconfig();
      "mute": begin
        if (revision != "b1") begin
          fail("the mute run needs +rev=b1");
        end
        test_mute();
      end
      "core_reset": begin
        resets = 40;
        void'($value$plusargs("resets=%d", resets));
        test_resets(1'b1, 1'b0, resets);
      end
      "phy_reset": begin
        resets = 45;
        pace_divider = 2;
        void'($value$plusargs("resets=%d", resets));
        test_resets(1'b0, 1'b1, resets);
      end
      "both_resets": begin
        resets = 24;
        void'($value$plusargs("resets=%d", resets));
        test_resets(1'b1, 1'b1, resets);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("frames %0d, blocks %0d %0d %0d %0d, time %0.1f ns", frames_checked, blocks_matched[0],
               blocks_matched[1], blocks_matched[2], blocks_matched[3], $realtime);
      $display("resets %0d, frames cut %0d, frames after a phy reset %0d", resets, frames_cut, resync_frames);
      $display("old frames finished after a core reset %0d, the latest starting %0.1f ns after it", old_frames,
               latest_old_start);
      $display("longest tready low with a word offered: %0d %0d %0d %0d cycles", longest_stall[0], longest_stall[1],
               longest_stall[2], longest_stall[3]);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
