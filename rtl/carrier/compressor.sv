// Block floating-point compressor. Each I/Q pair from the FIR is registered, checked against every exponent and
// written into one of twelve pair slots, and the twelfth pair of a block settles the shared exponent. In the next
// cycle all 24 values are shifted to 9-bit mantissas into the output store, which holds the block for the packer
// while the pair slots fill with the next block. A cycle with enable low discards the partial block.
module compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         fir_valid,
  input  logic [31:0]  fir_data,
  output logic         block_valid,
  output logic [2:0]   block_exponent,
  output logic [215:0] block_mantissas,
  input  logic         block_ready
);

  localparam int PAIRS = 12;

  logic [31:0] input_data;
  logic        input_valid;

  logic       take;
  logic [3:0] pair_count;
  logic       last_pair;
  logic [6:0] pair_fits;
  logic [6:0] block_fits;
  logic [6:0] final_fits;
  logic [2:0] exponent;
  logic       convert;

  logic [215:0] mantissas;
  logic         store_clk;

  // Exponents at which a value fits
  // Truncation toward zero lets a negative value go down to -257 * 2^e + 1 rather than -256 * 2^e. Every value fits
  // at e = 7, where -32768 gives -256.
  function automatic logic [6:0] value_fits(input logic signed [15:0] value);
    for (int e = 0; e < 7; e++) begin
      value_fits[e] = (value > -(257 <<< e)) && (value < (256 <<< e));
    end
  endfunction

  function automatic logic [2:0] smallest_exponent(input logic [6:0] fits);
    smallest_exponent = 3'd7;
    for (int e = 6; e >= 0; e--) begin
      if (fits[e]) begin
        smallest_exponent = 3'(e);
      end
    end
  endfunction

  // Quotient truncated toward zero
  function automatic logic [8:0] mantissa(input logic signed [15:0] value, input logic [2:0] shift);
    logic round_up;
    round_up = value[15] && ((value & ~(16'hffff << shift)) != 16'h0000);
    mantissa = 9'(value >>> shift) + 9'(round_up);
  endfunction

  // Input register
  // The revision B1 saturation patch is placed on the D side of input_data, so nothing but the load mux may stand
  // between fir_data and this register.
  always_ff @(posedge clk) begin
    if (fir_valid) begin
      input_data <= fir_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fir_valid & enable;
    end
  end

  // Block assembly
  assign take = input_valid & enable;
  assign last_pair = pair_count == 4'(PAIRS - 1);
  assign pair_fits = value_fits(input_data[15:0]) & value_fits(input_data[31:16]);
  assign final_fits = block_fits & pair_fits;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      pair_count <= 4'd0;
    end else if (take) begin
      pair_count <= last_pair ? 4'd0 : pair_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_fits <= (pair_count == 4'd0) ? pair_fits : final_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (take && last_pair) begin
      exponent <= smallest_exponent(final_fits);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert <= 1'b0;
    end else begin
      convert <= take & last_pair;
    end
  end

  // Pair slots and mantissas
  for (genvar i = 0; i < PAIRS; i++) begin : slot
    logic        slot_clk;
    logic [31:0] pair;

    iqp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && pair_count == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pair <= input_data;
    end

    assign mantissas[215 - 18 * i -: 9] = mantissa(pair[15:0], exponent);
    assign mantissas[206 - 18 * i -: 9] = mantissa(pair[31:16], exponent);
  end

  // Output store
  // The packer takes a block within four cycles and blocks complete at least 48 cycles apart, so the store and the
  // exponent are always free when the next block completes.
  iqp_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (convert),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    block_mantissas <= mantissas;
  end

  assign block_exponent = exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (convert) begin
      block_valid <= 1'b1;
    end else if (block_ready) begin
      block_valid <= 1'b0;
    end
  end

  // Simulation only. The check waits until this stage has seen its reset: from a random start state the
  // partition's reset pipeline releases rst_n only some cycles after the block's reset port, and until
  // then block_valid and the pair count hold whatever the start gave them.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && take && last_pair) begin
      store_free: assert (!block_valid || block_ready);
    end
  end
`endif

endmodule
