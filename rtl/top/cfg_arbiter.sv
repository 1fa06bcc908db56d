// Forwarded top writes and the top registers.
// The four partitions' forwarded writes are taken round-robin, at most one a cycle, into a request register, which
// carries out the write in the next cycle. A SCHED_DATA write can only reach the schedule SRAM in a free cycle of
// the walk, so it may sit in the request register for one extra cycle. cfg_ready is held low in that cycle, so the
// request register is never overwritten.
module cfg_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cfg_valid,
  input  logic [3:0][7:0]  cfg_addr,
  input  logic [3:0][31:0] cfg_data,
  output logic [3:0]       cfg_ready,
  input  logic             write_phase,
  input  logic             swap_pending,
  output logic             run,
  output logic             swap_request,
  output logic             schedule_write,
  output logic [6:0]       schedule_address,
  output logic [31:0]      schedule_data,
  output logic [1:0]       top_flags
);

  localparam logic [7:0] TOP_CTRL = 8'h00;
  localparam logic [7:0] SCHED_ADDR = 8'h01;
  localparam logic [7:0] SCHED_DATA = 8'h02;
  localparam logic [7:0] TOP_FLAGS_CLEAR = 8'h03;

  // Write taken this cycle
  logic [3:0]  taken;
  logic [3:0]  taken_schedule;
  logic [7:0]  taken_address;
  logic [31:0] taken_data;

  assign taken = cfg_ready & cfg_valid;

  always_comb begin
    taken_address = '0;
    taken_data = '0;
    for (int k = 0; k < 4; k++) begin
      taken_address = taken_address | ({8{taken[k]}} & cfg_addr[k]);
      taken_data = taken_data | ({32{taken[k]}} & cfg_data[k]);
      taken_schedule[k] = taken[k] && cfg_addr[k] == SCHED_DATA;
    end
  end

  // Round-robin choice for the next cycle
  // A partition whose write was just taken is left out for one cycle, because it cannot offer its next write that
  // soon. A SCHED_DATA write taken just before a walk cycle waits in the request register, so nothing is taken in
  // the walk cycle.
  logic [1:0] last;
  logic [3:0] eligible;
  logic [3:0] choice;
  logic [1:0] choice_index;
  logic       hold;

  assign eligible = cfg_valid & ~cfg_ready;
  assign hold = (|taken_schedule) && write_phase;

  always_comb begin
    choice = '0;
    choice_index = last;
    for (int step = 1; step <= 4; step++) begin
      if (choice == '0 && eligible[2'(last + 2'(step))]) begin
        choice[2'(last + 2'(step))] = 1'b1;
        choice_index = 2'(last + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= '0;
      last <= '0;
    end else begin
      cfg_ready <= hold ? 4'b0000 : choice;
      if (!hold && choice != '0) begin
        last <= choice_index;
      end
    end
  end

  // Request register
  logic        request_valid;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_wait;

  assign request_wait = request_valid && request_address == SCHED_DATA && !swap_pending && !write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (taken != '0) begin
      request_valid <= 1'b1;
    end else if (!request_wait) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken != '0) begin
      request_address <= taken_address;
      request_data <= taken_data;
    end
  end

  // Register writes
  logic write_control;
  logic write_address;
  logic write_clear;
  logic write_unknown;
  logic discard;

  assign write_control = request_valid && request_address == TOP_CTRL;
  assign write_address = request_valid && request_address == SCHED_ADDR;
  assign write_clear = request_valid && request_address == TOP_FLAGS_CLEAR;
  assign write_unknown = request_valid && request_address > TOP_FLAGS_CLEAR;
  assign discard = request_valid && request_address == SCHED_DATA && swap_pending;
  assign schedule_write = request_valid && request_address == SCHED_DATA && !swap_pending && write_phase;
  assign schedule_data = request_data;
  assign swap_request = write_control && request_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      schedule_address <= '0;
    end else begin
      if (write_control) begin
        run <= request_data[0];
      end
      if (write_address) begin
        schedule_address <= request_data[6:0];
      end else if (schedule_write) begin
        schedule_address <= schedule_address + 7'd1;
      end
    end
  end

  // Sticky top flags, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_flags <= '0;
    end else begin
      top_flags[0] <= discard || (top_flags[0] && !(write_clear && request_data[0]));
      top_flags[1] <= write_unknown || (top_flags[1] && !(write_clear && request_data[1]));
    end
  end

endmodule
