// Self-checking testbench of the carrier partition
`timescale 1ns / 1ps

module iqp_carrier_tb;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 4096;
  localparam int PHASES = 16;
  localparam int RESET_CYCLES = 106;
  localparam int RESET_QUIET = 8;
  localparam int RESET_SETTLE = 4;
  localparam int CYCLE_LIMIT = 150000;
  localparam int STALL_LIMIT = 3000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int TAIL_CYCLES = 300;
  localparam int MAX_FAILURES = 10;

  // Stimulus entry kinds
  localparam logic [3:0] WORD = 4'h0;
  localparam logic [3:0] IDLE = 4'h1;
  localparam logic [3:0] CHECK = 4'h2;
  localparam logic [3:0] GRANT = 4'h3;
  localparam logic [3:0] CFG_READY = 4'h4;
  localparam logic [3:0] RESET = 4'h5;
  localparam logic [3:0] PHASE = 4'h6;
  localparam logic [3:0] STALL = 4'h7;
  localparam logic [3:0] END = 4'hF;

  // Expected entry kinds
  localparam logic [3:0] EXPECT_WORD = 4'h0;
  localparam logic [3:0] EXPECT_PHASE = 4'h1;
  localparam logic [3:0] EXPECT_FORWARD = 4'h2;
  localparam logic [3:0] EXPECT_END = 4'hF;

  // Grant modes
  localparam int GRANT_OFF = 0;
  localparam int GRANT_ALWAYS = 1;
  localparam int GRANT_PERIODIC = 2;
  localparam int GRANT_RANDOM = 3;

  logic        core_clk;
  logic        rst_n;
  logic [31:0] s_tdata;
  logic        s_tvalid;
  logic        s_tuser;
  logic        s_tlast;
  logic        s_tready;
  logic [31:0] word_data;
  logic        word_ready;
  logic        word_grant;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic [3:0]  status;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic        slot_select;
  logic        raw_grant;

  iqp_carrier dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .s_tdata    (s_tdata),
    .s_tvalid   (s_tvalid),
    .s_tuser    (s_tuser),
    .s_tlast    (s_tlast),
    .s_tready   (s_tready),
    .word_data  (word_data),
    .word_ready (word_ready),
    .word_grant (word_grant),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .status     (status),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The top's grant is slot select AND word_ready. A raw grant mode drives slot select alone, since
  // the partition must ignore word_grant while word_ready is 0.
  assign word_grant = slot_select & (word_ready | raw_grant);

  // Test data
  string       test_name;
  string       case_name;
  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [43:0] expect_entries [EXPECT_DEPTH];
  logic [31:0] expected_words [EXPECT_DEPTH];
  logic [39:0] expected_forwards [EXPECT_DEPTH];
  int          phase_word_start [PHASES];
  int          phase_word_end [PHASES];
  int          phase_forward_start [PHASES];
  int          phase_forward_end [PHASES];
  int          phase_count;

  // Run state
  int          cycle = 0;
  bit          running = 1;
  int          done_cycle = 0;
  int          tail = 0;
  int          failures = 0;
  bit          subsequence;
  int          phase = 0;
  int          word_position;
  int          forward_position;
  int          offset;
  int          words_received = 0;
  int          blocks_received = 0;

  // Stream source
  int          stim_index = 0;
  int          idle_left = 0;
  int          check_left = 0;
  bit          stimulus_done = 0;
  int          stall_cycles = 0;
  int          stall_limit = 32'hFFFF;

  // Reset control
  int          reset_left = 0;
  int          reset_age = 0;
  bit          reset_armed = 0;
  int          reset_countdown = 0;
  int          resets_done = 0;
  bit          release_now = 0;
  bit          in_reset = 0;
  int          release_cycle = 0;
  int          first_word_delay = -1;
  bit          awaiting_first_word = 0;

  // Grants and cfg_ready
  int          grant_mode = GRANT_ALWAYS;
  int          grant_value = 0;
  int          grant_saved_mode = GRANT_ALWAYS;
  int          grant_saved_value = 0;
  bit          grant_saved_raw = 0;
  int          grant_left = 0;
  int          grant_counter = 0;
  int          cfg_mode = 1;
  int          cfg_longest = 0;
  int          cfg_hold_left = 0;

  // Hold checks
  bit          word_offered = 0;
  logic [31:0] word_offered_data = '0;
  bit          cfg_offered = 0;
  logic [39:0] cfg_offered_value = '0;

  // Figures
  int          header_cycles [EXPECT_DEPTH / 7 + 1];
  int          run_length = 0;
  int          longest_run = 0;
  int          previous_word_cycle = -2;
  int          longest_stall = 0;
  int          stop_words = -1;
  int          first_dropped = -1;
  int          resumed_at = -1;
  int          gaps = 0;

  real         period_ns;
  int          seed;
  int          taps;
  string       revision;

  // Clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9434;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish(0);
    end
  endtask

  // Test data loading

  task automatic load_files();
    string path;
    string suffix;
    int    words;
    int    forwards;
    bit    found_end;

    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_entries[i] = '0;
    end

    path = $sformatf("tests/cases/carrier/%s_stim.hex", case_name);
    $readmemh(path, stimulus);
    found_end = 0;
    for (int i = 0; i < STIMULUS_DEPTH && !found_end; i++) begin
      found_end = stimulus[i][39:36] == END;
    end
    if (!found_end) begin
      fail($sformatf("no end entry in %s", path));
    end

    suffix = "";
    if (revision == "b1" && test_name == "saturation") begin
      suffix = "_b1";
    end
    path = $sformatf("tests/cases/carrier/%s_expect%s.hex", case_name, suffix);
    $readmemh(path, expect_entries);
    words = 0;
    forwards = 0;
    phase_count = 1;
    phase_word_start[0] = 0;
    phase_forward_start[0] = 0;
    found_end = 0;
    for (int i = 0; i < EXPECT_DEPTH && !found_end; i++) begin
      case (expect_entries[i][43:40])
        EXPECT_WORD: begin
          expected_words[words] = expect_entries[i][31:0];
          words++;
        end
        EXPECT_FORWARD: begin
          expected_forwards[forwards] = expect_entries[i][39:0];
          forwards++;
        end
        EXPECT_PHASE: begin
          phase_word_end[phase_count - 1] = words;
          phase_forward_end[phase_count - 1] = forwards;
          phase_word_start[phase_count] = words;
          phase_forward_start[phase_count] = forwards;
          phase_count++;
        end
        EXPECT_END: begin
          found_end = 1;
        end
        default: begin
          fail($sformatf("bad entry %0d in %s", i, path));
        end
      endcase
    end
    phase_word_end[phase_count - 1] = words;
    phase_forward_end[phase_count - 1] = forwards;
    if (!found_end) begin
      fail($sformatf("no end entry in %s", path));
    end
    $display("%s: %0d expected words, %0d forwarded writes, %0d phases", test_name, words, forwards, phase_count);
  endtask

  // Phase bookkeeping

  task automatic enter_phase(input int next);
    phase = next;
    word_position = phase_word_start[next];
    forward_position = phase_forward_start[next];
    offset = 0;
    word_offered = 0;
    cfg_offered = 0;
  endtask

  logic [31:0] block_buffer [7];

  function automatic bit block_matches(input int block);
    for (int w = 0; w < 7; w++) begin
      if (expected_words[7 * block + w] !== block_buffer[w]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Output words

  task automatic receive_word(input logic [31:0] data);
    int block;
    int found;

    if (offset == 0 && data[31:28] != 4'hA) begin
      fail($sformatf("word %08h where a block header word is due", data));
    end
    if (offset == 0) begin
      header_cycles[blocks_received % (EXPECT_DEPTH / 7 + 1)] = cycle;
    end
    if (cycle == previous_word_cycle + 1) begin
      run_length++;
    end else begin
      run_length = 1;
    end
    if (run_length > longest_run) begin
      longest_run = run_length;
    end
    previous_word_cycle = cycle;
    words_received++;

    if (!subsequence) begin
      if (word_position >= phase_word_end[phase]) begin
        fail($sformatf("extra word %08h after the %0d expected in phase %0d", data,
                       phase_word_end[phase] - phase_word_start[phase], phase));
      end else if (data !== expected_words[word_position]) begin
        fail($sformatf("block %0d word %0d: expected %08h, seen %08h",
                       (word_position - phase_word_start[phase]) / 7, offset,
                       expected_words[word_position], data));
      end
      word_position++;
    end else begin
      block_buffer[offset] = data;
      if (offset == 6) begin
        block = (word_position - phase_word_start[phase]) / 7;
        found = -1;
        for (int b = block; 7 * b < phase_word_end[phase] - phase_word_start[phase] && found < 0; b++) begin
          if (block_matches(phase_word_start[phase] / 7 + b)) begin
            found = b;
          end
        end
        if (found < 0) begin
          fail($sformatf("block %0d received (header %08h) is not a later model block", blocks_received,
                         block_buffer[0]));
        end else begin
          if (found != block) begin
            gaps++;
            if (gaps == 1) begin
              first_dropped = block;
              resumed_at = found;
            end
            $display("%s: blocks %0d to %0d dropped", test_name, block, found - 1);
          end
          word_position = phase_word_start[phase] + 7 * (found + 1);
        end
      end
    end

    offset = (offset + 1) % 7;
    if (offset == 0) begin
      blocks_received++;
    end
  endtask

  task automatic receive_forward(input logic [7:0] address, input logic [31:0] data);
    if (forward_position >= phase_forward_end[phase]) begin
      fail($sformatf("unexpected forwarded write %02h = %08h", address, data));
    end else if ({address, data} !== expected_forwards[forward_position]) begin
      fail($sformatf("forwarded write %0d: expected %02h = %08h, seen %02h = %08h",
                     forward_position - phase_forward_start[phase],
                     expected_forwards[forward_position][39:32], expected_forwards[forward_position][31:0],
                     address, data));
    end
    forward_position++;
  endtask

  // Stream source, one cycle

  function automatic int next_phase_entry(input int from);
    for (int i = from; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i][39:36] == PHASE || stimulus[i][39:36] == END) begin
        return i;
      end
    end
    return STIMULUS_DEPTH - 1;
  endfunction

  task automatic source_cycle();
    logic [31:0] data;
    bit          busy;

    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tuser = 1'b0;
    s_tlast = 1'b0;
    busy = 1;
    while (busy) begin
      if (idle_left > 0) begin
        idle_left--;
        busy = 0;
      end else if (check_left > 0) begin
        check_left--;
        if (check_left == 0) begin
          data = stimulus[stim_index][31:0];
          if ((status & data[7:4]) !== (data[3:0] & data[7:4])) begin
            fail($sformatf("status %04b, expected %04b under mask %04b (stimulus entry %0d)",
                           status, data[3:0], data[7:4], stim_index));
          end
          stim_index++;
        end
        busy = 0;
      end else begin
        source_entry(busy);
      end
    end
    if (stall_cycles > longest_stall) begin
      longest_stall = stall_cycles;
    end
  endtask

  task automatic source_entry(inout bit busy);
    logic [3:0]  kind;
    logic [31:0] data;

    begin
      kind = stimulus[stim_index][39:36];
      data = stimulus[stim_index][31:0];
      case (kind)
        WORD: begin
          s_tvalid = 1'b1;
          s_tdata = data;
          s_tuser = stimulus[stim_index][32];
          s_tlast = stimulus[stim_index][33];
          if (s_tready) begin
            stim_index++;
            stall_cycles = 0;
            if (awaiting_first_word) begin
              first_word_delay = cycle - release_cycle;
              awaiting_first_word = 0;
            end
          end else begin
            stall_cycles++;
            if (stall_cycles == stall_limit + 1) begin
              fail($sformatf("stream word %08h (stimulus entry %0d) waits more than %0d cycles", data, stim_index,
                             stall_limit));
            end
          end
          busy = 0;
        end
        IDLE: begin
          idle_left = data;
          stim_index++;
        end
        CHECK: begin
          check_left = (data[31:16] == 0) ? 1 : int'(data[31:16]);
        end
        GRANT: begin
          if (data[31:16] != 0) begin
            grant_saved_mode = grant_mode;
            grant_saved_value = grant_value;
            grant_saved_raw = raw_grant;
            grant_left = data[31:16];
          end else begin
            grant_left = 0;
          end
          grant_mode = data[3:0];
          grant_value = data[15:8];
          raw_grant = data[4];
          if (grant_mode == GRANT_OFF && grant_left > 0) begin
            stop_words = word_position - phase_word_start[phase] + offset;
          end
          stim_index++;
        end
        CFG_READY: begin
          cfg_mode = data[3:0];
          cfg_longest = data[15:8];
          stim_index++;
        end
        RESET: begin
          reset_armed = 1;
          reset_countdown = data[15:0] + ((data[31:16] == 0) ? 0 : $urandom_range(data[31:16] - 1));
          stim_index++;
        end
        PHASE: begin
          if (reset_armed) begin
            busy = 0;
          end else begin
            stim_index++;
          end
        end
        STALL: begin
          stall_limit = data;
          stim_index++;
        end
        END: begin
          stimulus_done = 1;
          busy = 0;
        end
        default: begin
          fail($sformatf("bad stimulus entry %0d: %010h", stim_index, stimulus[stim_index]));
          stim_index++;
        end
      endcase
    end
  endtask

  // Grant and cfg_ready choice, one cycle

  task automatic grant_cycle();
    grant_counter++;
    case (grant_mode)
      GRANT_OFF: slot_select = 1'b0;
      GRANT_ALWAYS: slot_select = 1'b1;
      GRANT_PERIODIC: slot_select = grant_value == 0 || (grant_counter % grant_value) == 0;
      default: slot_select = $urandom_range(99) < grant_value;
    endcase
    if (grant_left > 0) begin
      grant_left--;
      if (grant_left == 0) begin
        grant_mode = grant_saved_mode;
        grant_value = grant_saved_value;
        raw_grant = grant_saved_raw;
      end
    end
  endtask

  task automatic cfg_cycle();
    if (cfg_mode == 1) begin
      cfg_ready = 1'b1;
    end else if (cfg_hold_left > 0) begin
      cfg_hold_left--;
      cfg_ready = 1'b0;
    end else if ($urandom_range(3) == 0) begin
      cfg_hold_left = $urandom_range(cfg_longest);
      cfg_ready = 1'b0;
    end else begin
      cfg_ready = 1'b1;
    end
  endtask

  // Reset

  task automatic start_reset(input int counted);
    reset_left = RESET_CYCLES;
    reset_age = 0;
    reset_armed = 0;
    resets_done += counted;
    idle_left = 0;
    check_left = 0;
    stall_cycles = 0;
    stall_limit = 32'hFFFF;
  endtask

  // Checks on the outputs, from flops, before the next edge

  task automatic output_checks();
    if (!word_ready && word_data !== 32'h0) begin
      fail($sformatf("word_data %08h while word_ready is 0", word_data));
    end
    if (word_offered && (word_ready !== 1'b1 || word_data !== word_offered_data)) begin
      fail($sformatf("offered word %08h withdrawn without a grant (word_ready %b, word_data %08h)",
                     word_offered_data, word_ready, word_data));
    end
    if (cfg_offered && (cfg_valid !== 1'b1 || {cfg_addr, cfg_data} !== cfg_offered_value)) begin
      fail($sformatf("forwarded write %010h withdrawn before cfg_ready", cfg_offered_value));
    end
  endtask

  task automatic reset_checks();
    if (reset_age >= RESET_SETTLE) begin
      if (s_tready !== 1'b0) begin
        fail($sformatf("s_tready %b %0d cycles into reset", s_tready, reset_age));
      end
      if (word_ready !== 1'b0 || cfg_valid !== 1'b0) begin
        fail($sformatf("word_ready %b, cfg_valid %b %0d cycles into reset", word_ready, cfg_valid, reset_age));
      end
      if (status !== 4'h0) begin
        fail($sformatf("status %04b %0d cycles into reset", status, reset_age));
      end
    end
  endtask

  // One cycle: drive for the next edge and note what it transfers

  task automatic cycle_step();
    cycle++;

    // Reset sequence
    release_now = 0;
    if (reset_left == 0 && reset_armed) begin
      if (reset_countdown == 0) begin
        start_reset(1);
        enter_phase(phase + 1 < phase_count ? phase + 1 : phase);
        stim_index = next_phase_entry(stim_index);
        if (stimulus[stim_index][39:36] == PHASE) begin
          stim_index++;
        end
        $display("%s: reset %0d asserted at cycle %0d", test_name, resets_done, cycle);
      end else begin
        reset_countdown--;
      end
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_checks();
      reset_left--;
      reset_age++;
      in_reset = 1;
    end else begin
      rst_n = 1'b1;
      release_now = in_reset;
      in_reset = 0;
    end

    if (rst_n === 1'b0 || release_now) begin
      // Nothing moves while the partition is in reset; the next phase's first word waits
      // on s_tvalid from a few cycles in, so that it is taken in the first cycle that s_tready rises.
      slot_select = 1'b0;
      cfg_ready = 1'b0;
      word_offered = 0;
      cfg_offered = 0;
      s_tvalid = 1'b0;
      if (reset_age > RESET_QUIET || release_now) begin
        s_tvalid = stimulus[stim_index][39:36] == WORD;
        s_tdata = stimulus[stim_index][31:0];
        s_tuser = stimulus[stim_index][32];
        s_tlast = stimulus[stim_index][33];
      end
      if (release_now) begin
        release_cycle = cycle;
        awaiting_first_word = 1;
        if (s_tready !== 1'b0) begin
          fail("s_tready is 1 in the cycle that reset is released");
        end
      end
      return;
    end

    // Checks on what the last edge produced
    output_checks();

    // Drive for the next edge, and note what it transfers
    if (!stimulus_done) begin
      source_cycle();
    end else begin
      s_tvalid = 1'b0;
    end
    grant_cycle();
    cfg_cycle();
    if (offset != 0 && slot_select && !word_ready) begin
      fail($sformatf("no word inside a block (offset %0d) in a granted slot", offset));
    end

    // word_grant settles only after this process yields, so the grant is formed here as well.
    if (slot_select && word_ready) begin
      receive_word(word_data);
    end
    word_offered = word_ready && !slot_select;
    word_offered_data = word_data;
    if (cfg_valid && cfg_ready) begin
      receive_forward(cfg_addr, cfg_data);
    end
    cfg_offered = cfg_valid && !cfg_ready;
    cfg_offered_value = {cfg_addr, cfg_data};

    // Watchdogs
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("stream stalled for %0d cycles at stimulus entry %0d", stall_cycles, stim_index));
      running = 0;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      running = 0;
    end

    // End of the run
    if (stimulus_done) begin
      if (done_cycle == 0) begin
        done_cycle = cycle;
      end
      if (expectation_met()) begin
        tail++;
        if (tail > TAIL_CYCLES) begin
          running = 0;
        end
      end else if (cycle - done_cycle > DRAIN_LIMIT) begin
        fail($sformatf("%0d of %0d expected words and %0d of %0d forwarded writes of phase %0d seen",
                       word_position - phase_word_start[phase], phase_word_end[phase] - phase_word_start[phase],
                       forward_position - phase_forward_start[phase],
                       phase_forward_end[phase] - phase_forward_start[phase], phase));
        running = 0;
      end
    end
  endtask

  // Main loop

  function automatic bit expectation_met();
    return word_position >= phase_word_end[phase] && forward_position >= phase_forward_end[phase];
  endfunction

  initial begin
    int  steady_first;
    int  steady_last;
    int  span;

    rst_n = 1'b0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tuser = 1'b0;
    s_tlast = 1'b0;
    cfg_ready = 1'b0;
    slot_select = 1'b0;
    raw_grant = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("taps=%d", taps)) begin
      taps = 16;
    end
    if (!$value$plusargs("rev=%s", revision)) begin
      revision = "a0";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case_name = (taps == 12) ? {test_name, "_t12"} : test_name;
    subsequence = test_name == "overflow";
    load_files();
    running = failures == 0;
    enter_phase(0);
    $display("%s: core_clk period %0.4f ns, TAPS %0d, revision %s", test_name, period_ns, taps, revision);

    start_reset(0);
    while (running) begin
      @(negedge core_clk);
      cycle_step();
    end

    // Summary and figures
    $display("%s: %0d cycles, %0d words and %0d blocks received, %0d resets, longest stream stall %0d cycles",
             test_name, cycle, words_received, blocks_received, resets_done, longest_stall);
    if (resets_done > 0) begin
      $display("%s: first word after the last reset taken %0d cycles after release", test_name, first_word_delay);
    end
    if (offset != 0) begin
      fail($sformatf("run ended inside a block (offset %0d)", offset));
    end
    if (test_name == "workload") begin
      steady_first = 8;
      steady_last = blocks_received - 3;
      if (steady_last - steady_first < 50) begin
        fail($sformatf("only %0d blocks for the throughput figure", blocks_received));
      end else begin
        span = header_cycles[steady_last] - header_cycles[steady_first];
        $display("%s: blocks %0d to %0d took %0d cycles", test_name, steady_first, steady_last, span);
        $display("FIGURE cycles_per_block %0d", (span + steady_last - steady_first - 1) / (steady_last - steady_first));
      end
    end
    if (test_name == "grants") begin
      $display("%s: longest run of words on consecutive cycles %0d", test_name, longest_run);
      if (longest_run < 70) begin
        fail($sformatf("longest run of back-to-back words is only %0d", longest_run));
      end
    end
    if (test_name == "overflow") begin
      $display("%s: grants stopped after %0d words; first dropped block %0d, resumed at block %0d, %0d gaps",
               test_name, stop_words, first_dropped, resumed_at, gaps);
      if (gaps == 0) begin
        fail("no block was dropped");
      end else if (first_dropped - stop_words / 7 != 64) begin
        fail($sformatf("%0d blocks kept while grants were stopped, the block FIFO holds 64",
                       first_dropped - stop_words / 7));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish(0);
  end

endmodule
