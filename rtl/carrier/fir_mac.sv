// Multiply array of the polyphase FIR. An output is summed over four cycles, each cycle one coefficient word times
// one group of TAPS/4 history taps, in one fir_lane per tap of the group for I and Q. Every cycle's product rows are
// folded into a carry-save accumulator, which starts from the rounding constant less the lanes' product offsets.
// After the fourth group one carry-propagate add gives the sum, and its top bits are saturated into fir_data.
module fir_mac #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              coef_read,
  input  logic [6:0]        coef_read_address,
  input  logic [TAPS*8-1:0] tap_data,
  input  logic              coef_write,
  input  logic [6:0]        coef_address,
  input  logic [63:0]       coef_data,
  output logic              coef_busy,
  output logic              fir_valid,
  output logic [31:0]       fir_data,
  output logic              saturation_event
);

  localparam int LANES = TAPS / 4;
  localparam int ROWS = 2 * LANES + 2;

  // A sum of TAPS products of two 16-bit values, plus the rounding constant, fits 32 + log2(TAPS) signed bits.
  localparam int ACC_WIDTH = 32 + $clog2(TAPS);
  localparam int TOTAL_WIDTH = ACC_WIDTH - 15;

  // Each lane's rows exceed its product by 2^16 * 21845, so the start value takes TAPS of these off.
  localparam longint PRODUCT_OFFSET = 64'd1431633920;
  localparam logic [ACC_WIDTH-1:0] ACC_START = ACC_WIDTH'(64'd16384 - 64'(TAPS) * PRODUCT_OFFSET);

  logic [63:0] read_data;

  logic       memory_valid;
  logic [1:0] memory_group;
  logic       multiply_valid;
  logic [1:0] multiply_group;
  logic       reduce_valid;
  logic [1:0] reduce_group;
  logic       add_valid;
  logic       round_valid;

  logic [LANES*16-1:0] coefficient;

  logic [LANES-1:0][31:0] lane_i_sum;
  logic [LANES-1:0][31:0] lane_i_carry;
  logic [LANES-1:0][31:0] lane_q_sum;
  logic [LANES-1:0][31:0] lane_q_carry;
  logic [LANES-1:0][31:0] product_i_sum;
  logic [LANES-1:0][31:0] product_i_carry;
  logic [LANES-1:0][31:0] product_q_sum;
  logic [LANES-1:0][31:0] product_q_carry;

  logic [ROWS-1:0][ACC_WIDTH-1:0] rows_i;
  logic [ROWS-1:0][ACC_WIDTH-1:0] rows_q;
  logic [ACC_WIDTH-1:0]           next_i_sum;
  logic [ACC_WIDTH-1:0]           next_i_carry;
  logic [ACC_WIDTH-1:0]           next_q_sum;
  logic [ACC_WIDTH-1:0]           next_q_carry;
  logic [ACC_WIDTH-1:0]           acc_i_sum;
  logic [ACC_WIDTH-1:0]           acc_i_carry;
  logic [ACC_WIDTH-1:0]           acc_q_sum;
  logic [ACC_WIDTH-1:0]           acc_q_carry;

  logic [TOTAL_WIDTH-1:0] total_i;
  logic [TOTAL_WIDTH-1:0] total_q;
  logic                   clip_i;
  logic                   clip_q;
  logic [15:0]            result_i;
  logic [15:0]            result_q;

  // Coefficient memory
  iqp_sram_sp_128x64 u_coefficients (
    .clk        (clk),
    .enable     (coef_read | coef_write),
    .write      (coef_write),
    .address    (coef_write ? coef_address : coef_read_address),
    .write_data (coef_data),
    .read_data  (read_data)
  );

  // Reads stop and every valid bit clears in the cycle in which enable falls, so a configuration write may follow
  // at once.
  assign coef_busy = enable;

  // Pipeline valids, cleared on disable
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      memory_valid <= 1'b0;
      multiply_valid <= 1'b0;
      reduce_valid <= 1'b0;
      add_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      memory_valid <= coef_read;
      multiply_valid <= memory_valid;
      reduce_valid <= multiply_valid;
      add_valid <= reduce_valid & (reduce_group == 2'd3);
      round_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_group <= coef_read_address[1:0];
    multiply_group <= memory_group;
    reduce_group <= multiply_group;
  end

  // Coefficient register
  // It loads every cycle, because the memory output only changes after a read.
  always_ff @(posedge clk) begin
    coefficient <= read_data[LANES*16-1:0];
  end

  // Multiply
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    fir_lane u_lane (
      .coefficient     (coefficient[16*j +: 16]),
      .sample          (tap_data[32*j +: 32]),
      .product_i_sum   (lane_i_sum[j]),
      .product_i_carry (lane_i_carry[j]),
      .product_q_sum   (lane_q_sum[j]),
      .product_q_carry (lane_q_carry[j])
    );
  end

  // Product registers
  // They load every cycle, like the total registers below, and only the valid bits say when they hold a result.
  always_ff @(posedge clk) begin
    product_i_sum <= lane_i_sum;
    product_i_carry <= lane_i_carry;
    product_q_sum <= lane_q_sum;
    product_q_carry <= lane_q_carry;
  end

  // Carry-save accumulate
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rows_i[2*j] = ACC_WIDTH'(product_i_sum[j]);
      rows_i[2*j+1] = ACC_WIDTH'(product_i_carry[j]);
      rows_q[2*j] = ACC_WIDTH'(product_q_sum[j]);
      rows_q[2*j+1] = ACC_WIDTH'(product_q_carry[j]);
    end
    if (reduce_group == 2'd0) begin
      rows_i[ROWS-2] = ACC_START;
      rows_i[ROWS-1] = '0;
      rows_q[ROWS-2] = ACC_START;
      rows_q[ROWS-1] = '0;
    end else begin
      rows_i[ROWS-2] = acc_i_sum;
      rows_i[ROWS-1] = acc_i_carry;
      rows_q[ROWS-2] = acc_q_sum;
      rows_q[ROWS-1] = acc_q_carry;
    end
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (ACC_WIDTH)
  ) u_accumulate_i (
    .rows  (rows_i),
    .sum   (next_i_sum),
    .carry (next_i_carry)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (ACC_WIDTH)
  ) u_accumulate_q (
    .rows  (rows_q),
    .sum   (next_q_sum),
    .carry (next_q_carry)
  );

  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      acc_i_sum <= next_i_sum;
      acc_i_carry <= next_i_carry;
      acc_q_sum <= next_q_sum;
      acc_q_carry <= next_q_carry;
    end
  end

  // Final add, keeping the bits above the rounding point
  always_ff @(posedge clk) begin
    total_i <= TOTAL_WIDTH'((acc_i_sum + acc_i_carry) >> 15);
    total_q <= TOTAL_WIDTH'((acc_q_sum + acc_q_carry) >> 15);
  end

  // Saturate
  assign clip_i = total_i[TOTAL_WIDTH-1:15] != {(TOTAL_WIDTH - 15){total_i[15]}};
  assign clip_q = total_q[TOTAL_WIDTH-1:15] != {(TOTAL_WIDTH - 15){total_q[15]}};
  assign result_i = clip_i ? {total_i[TOTAL_WIDTH-1], {15{~total_i[TOTAL_WIDTH-1]}}} : total_i[15:0];
  assign result_q = clip_q ? {total_q[TOTAL_WIDTH-1], {15{~total_q[TOTAL_WIDTH-1]}}} : total_q[15:0];

  always_ff @(posedge clk) begin
    if (round_valid) begin
      fir_data <= {result_q, result_i};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fir_valid <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      fir_valid <= round_valid;
      saturation_event <= round_valid & (clip_i | clip_q);
    end
  end

endmodule
