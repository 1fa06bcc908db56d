// Four-state check of iqp_top: no control output unknown once reset has acted
`timescale 1ns / 1ps
module xcheck_top;

  logic         core_clk = 1'b0;
  logic         phy_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         phy_rst_n = 1'b1;
  logic [31:0]  tdata [0:3];
  logic         tvalid [0:3];
  logic         tuser [0:3];
  logic         tlast [0:3];
  logic         tready [0:3];
  logic [127:0] phy_data;
  logic         phy_valid;
  logic         phy_sof;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  iqp_top dut (
    .core_clk    (core_clk),
    .phy_clk     (phy_clk),
    .core_rst_n  (core_rst_n),
    .phy_rst_n   (phy_rst_n),
    .car0_tdata  (tdata[0]),
    .car0_tvalid (tvalid[0]),
    .car0_tuser  (tuser[0]),
    .car0_tlast  (tlast[0]),
    .car0_tready (tready[0]),
    .car1_tdata  (tdata[1]),
    .car1_tvalid (tvalid[1]),
    .car1_tuser  (tuser[1]),
    .car1_tlast  (tlast[1]),
    .car1_tready (tready[1]),
    .car2_tdata  (tdata[2]),
    .car2_tvalid (tvalid[2]),
    .car2_tuser  (tuser[2]),
    .car2_tlast  (tlast[2]),
    .car2_tready (tready[2]),
    .car3_tdata  (tdata[3]),
    .car3_tvalid (tvalid[3]),
    .car3_tuser  (tuser[3]),
    .car3_tlast  (tlast[3]),
    .car3_tready (tready[3]),
    .phy_data    (phy_data),
    .phy_valid   (phy_valid),
    .phy_sof     (phy_sof),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.4717 core_clk = ~core_clk;

  initial begin
    #0.613;
    forever #1.4285 phy_clk = ~phy_clk;
  end

  integer errors = 0;
  integer j;
  integer k;
  integer cycle = 0;
  integer frames = 0;
  logic core_checking = 1'b0;
  logic phy_checking = 1'b0;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_checking && ^{tready[0], tready[1], tready[2], tready[3]} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("XCHECK iqp_top cycle %0d: tready %b %b %b %b", cycle, tready[0], tready[1], tready[2], tready[3]);
      end
    end
    if (core_checking && ^scan_out === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("XCHECK iqp_top cycle %0d: scan_out %b", cycle, scan_out);
      end
    end
  end

  always @(negedge phy_clk) begin
    if (phy_checking && ^{phy_valid, phy_sof, phy_data} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("XCHECK iqp_top at %0t: phy_valid %b phy_sof %b phy_data %h", $time, phy_valid, phy_sof, phy_data);
      end
    end
    if (phy_sof === 1'b1) begin
      frames = frames + 1;
    end
  end

  // Stream words, queued per carrier and sent back to back
  logic [33:0] queue [0:3][0:511];
  integer queued [0:3];
  integer sent [0:3];

  always @(posedge core_clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (core_rst_n !== 1'b1) begin
        sent[k] = queued[k];
      end else if (tvalid[k] === 1'b1 && tready[k] === 1'b1) begin
        sent[k] = sent[k] + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    for (j = 0; j < 4; j = j + 1) begin
      tvalid[j] = sent[j] < queued[j];
      {tuser[j], tlast[j], tdata[j]} = queue[j][sent[j] % 512];
    end
  end

  task automatic push(input integer carrier, input [31:0] data, input user, input last);
    begin
      queue[carrier][queued[carrier] % 512] = {user, last, data};
      queued[carrier] = queued[carrier] + 1;
    end
  endtask

  task automatic write(input integer carrier, input [8:0] address, input [31:0] data);
    begin
      push(carrier, {23'd0, address}, 1'b1, 1'b0);
      push(carrier, data, 1'b1, 1'b1);
    end
  endtask

  // Phase 0 coefficients, ratio 1, enable and a few blocks of samples
  task automatic partition(input integer carrier, input integer samples);
    integer i;
    begin
      write(carrier, 9'h002, 32'd0);
      for (i = 0; i < 8; i = i + 1) begin
        write(carrier, 9'h003, 32'h0400_0800 + i + carrier);
      end
      write(carrier, 9'h001, 32'h0000_0101);
      write(carrier, 9'h000, 32'd1);
      for (i = 0; i < samples; i = i + 1) begin
        push(carrier, {16'(i * 977 + carrier), 16'(i * 331)}, 1'b0, 1'b0);
      end
    end
  endtask

  // Every carrier in turn, then swap while stopped and run
  task automatic schedule;
    integer w;
    begin
      write(0, 9'h101, 32'd0);
      for (w = 0; w < 128; w = w + 1) begin
        write(0, 9'h102, {13'd0, 1'b1, 2'(2 * w + 1), 13'd0, 1'b1, 2'(2 * w)});
      end
      write(0, 9'h100, 32'h0000_0002);
      write(0, 9'h100, 32'h0000_0001);
    end
  endtask

  task automatic traffic(input integer samples);
    integer carrier;
    begin
      schedule;
      for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
        partition(carrier, samples);
      end
    end
  endtask

  integer i;

  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      tdata[i] = '0;
      tvalid[i] = 1'b0;
      tuser[i] = 1'b0;
      tlast[i] = 1'b0;
      queued[i] = 0;
      sent[i] = 0;
    end
    #0.01;
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_checking = 1'b1;
    repeat (4) @(negedge phy_clk);
    phy_checking = 1'b1;
    #(100.0);
    phy_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    traffic(36);
    i = 0;
    while (frames < 1 && i < 3000) begin
      @(negedge core_clk);
      i = i + 1;
    end

    // Each reset alone in the middle of traffic, then both
    phy_rst_n = 1'b0;
    #(100.0);
    phy_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);
    core_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);

    if (frames == 0) begin
      errors = errors + 1;
      $display("XCHECK iqp_top: no frame reached the PHY outputs");
    end
    if (errors == 0) begin
      $display("XCHECK PASS iqp_top (%0d cycles, %0d frames)", cycle, frames);
    end else begin
      $display("XCHECK FAIL iqp_top: %0d samples with unknown outputs", errors);
    end
    $finish;
  end

endmodule
