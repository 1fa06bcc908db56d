// Four-state check of iqp_carrier: no control output unknown once reset has acted
`timescale 1ns / 1ps
module xcheck_carrier;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_tdata = '0;
  logic        s_tvalid = 1'b0;
  logic        s_tuser = 1'b0;
  logic        s_tlast = 1'b0;
  logic        s_tready;
  logic [31:0] word_data;
  logic        word_ready;
  logic        word_grant = 1'b0;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_ready = 1'b0;
  logic [3:0]  status;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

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

  always #0.4717 core_clk = ~core_clk;

  integer errors = 0;
  integer cycle = 0;
  logic checking = 1'b0;

  // Sampled away from the clock edge; cfg_addr and cfg_data only matter with cfg_valid
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^{s_tready, word_ready, cfg_valid, status, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("XCHECK iqp_carrier cycle %0d: s_tready %b word_ready %b cfg_valid %b status %b scan_out %b",
                   cycle, s_tready, word_ready, cfg_valid, status, scan_out);
        end
      end
      if (^word_data === 1'bx || (cfg_valid === 1'b1 && ^{cfg_addr, cfg_data} === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("XCHECK iqp_carrier cycle %0d: word_data %h cfg_valid %b cfg_addr %h cfg_data %h", cycle, word_data,
                   cfg_valid, cfg_addr, cfg_data);
        end
      end
    end
  end

  // Grants and top handshakes
  always @(negedge core_clk) begin
    word_grant <= (word_ready === 1'b1) && cycle % 3 != 0;
    cfg_ready <= cycle % 2 == 0;
  end

  task send(input [31:0] data, input user, input last);
    integer wait_cycles;
    begin
      @(negedge core_clk);
      if (rst_n !== 1'b1) begin
        disable send;
      end
      s_tdata = data;
      s_tuser = user;
      s_tlast = last;
      s_tvalid = 1'b1;
      wait_cycles = 0;
      @(posedge core_clk);
      while (s_tready !== 1'b1 && wait_cycles < 200 && rst_n === 1'b1) begin
        wait_cycles = wait_cycles + 1;
        @(posedge core_clk);
      end
      @(negedge core_clk);
      s_tvalid = 1'b0;
    end
  endtask

  task write(input [8:0] address, input [31:0] data);
    begin
      send({23'd0, address}, 1'b1, 1'b0);
      send(data, 1'b1, 1'b1);
    end
  endtask

  task traffic(input integer samples);
    integer i;
    begin
      write(9'h002, 32'd0);
      for (i = 0; i < 8; i = i + 1) begin
        write(9'h003, 32'h0400_0800 + i);
      end
      write(9'h001, 32'h0000_0101);
      write(9'h000, 32'd1);
      write(9'h101, 32'd5);
      write(9'h0ff, 32'd0);
      for (i = 0; i < samples; i = i + 1) begin
        send({16'(i * 977), 16'(i * 331)}, 1'b0, 1'b0);
      end
    end
  endtask

  initial begin
    repeat (8) @(negedge core_clk);
    checking = 1'b1;
    repeat (112) @(negedge core_clk);
    rst_n = 1'b1;
    traffic(150);
    repeat (100) @(negedge core_clk);

    // Reset again in the middle of traffic
    fork
      traffic(100);
      begin
        repeat (60) @(negedge core_clk);
        rst_n = 1'b0;
      end
    join
    repeat (110) @(negedge core_clk);
    rst_n = 1'b1;
    traffic(60);
    repeat (100) @(negedge core_clk);

    if (errors == 0) begin
      $display("XCHECK PASS iqp_carrier (%0d cycles)", cycle);
    end else begin
      $display("XCHECK FAIL iqp_carrier: %0d cycles with unknown outputs", errors);
    end
    $finish;
  end

endmodule
