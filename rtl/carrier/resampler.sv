// Front end of the polyphase resampler: the sample history, the phase accumulator and the read sequence for fir_mac.
// After each output the accumulator becomes acc = p + M, and one input is taken for every L that it holds, so the
// next output is due with phase p = acc once acc < L. An output reads its four coefficient words on consecutive
// cycles and, one cycle behind each word, the matching group of TAPS/4 history taps into tap_data, so the history
// may only shift before the first group is read or together with the last one.
module resampler #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [5:0]        ratio_l,
  input  logic [7:0]        ratio_m,
  input  logic              sample_valid,
  input  logic [31:0]       sample_data,
  output logic              sample_ready,
  output logic              coef_read,
  output logic [6:0]        coef_read_address,
  output logic [TAPS*8-1:0] tap_data
);

  localparam int LANES = TAPS / 4;
  localparam int FILL_WIDTH = $clog2(TAPS + 1);

  logic [9:0] ratio_l_wide;
  logic [9:0] ratio_m_wide;

  // Phase accumulator, kept as acc - L and acc - 2L so that both input decisions are sign bits
  logic [9:0] acc_minus_l;
  logic [9:0] acc_minus_2l;

  logic       take;
  logic       start;
  logic [4:0] start_phase;

  logic       issue_active;
  logic [1:0] issue_group;
  logic [4:0] issue_phase;

  logic       read_valid;
  logic [1:0] read_group;

  logic                  history_clk;
  logic [31:0]           history [TAPS];
  logic [FILL_WIDTH-1:0] history_fill;

  assign ratio_l_wide = 10'(ratio_l);
  assign ratio_m_wide = 10'(ratio_m);

  // Input and output decisions
  // An output starts in the cycle that takes its last input, because waiting a cycle would break the 4-cycle
  // cadence at a ratio of 1.
  assign sample_ready = ~enable | (~acc_minus_l[9] & ~issue_active);
  assign take = enable & sample_valid & sample_ready;
  assign start = enable & ~issue_active & (acc_minus_l[9] | (take & acc_minus_2l[9]));
  // The phase is below L, so five bits hold it, and L = 32 adds nothing in them.
  assign start_phase = acc_minus_l[9] ? acc_minus_l[4:0] + ratio_l[4:0] : acc_minus_l[4:0];

  // Accumulator update
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      acc_minus_l <= '0;
      acc_minus_2l <= -ratio_l_wide;
    end else begin
      case ({take, start})
        2'b10: begin
          acc_minus_l <= acc_minus_2l;
          acc_minus_2l <= acc_minus_2l - ratio_l_wide;
        end
        2'b01: begin
          acc_minus_l <= acc_minus_l + ratio_m_wide;
          acc_minus_2l <= acc_minus_2l + ratio_m_wide;
        end
        2'b11: begin
          acc_minus_l <= acc_minus_2l + ratio_m_wide;
          acc_minus_2l <= acc_minus_2l + ratio_m_wide - ratio_l_wide;
        end
        default: begin
        end
      endcase
    end
  end

  // Coefficient word sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      issue_active <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
    end else if (issue_group == 2'd3) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_group <= 2'd1;
      issue_phase <= start_phase;
    end else if (issue_active) begin
      issue_group <= issue_group + 2'd1;
    end
  end

  assign coef_read = start | (enable & issue_active);
  assign coef_read_address = issue_active ? {issue_phase, issue_group} : {start_phase, 2'd0};

  // Tap group read, one cycle behind its coefficient word
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= coef_read;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= coef_read_address[1:0];
  end

  // Taps beyond the inputs taken since the enable read as zero, so the history itself is never cleared.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int j = 0; j < LANES; j++) begin
        if (32'(read_group) * LANES + j < 32'(history_fill)) begin
          tap_data[32*j +: 32] <= history[32'(read_group) * LANES + j];
        end else begin
          tap_data[32*j +: 32] <= '0;
        end
      end
    end
  end

  // Sample history
  iqp_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= sample_data;
    for (int k = 1; k < TAPS; k++) begin
      history[k] <= history[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      history_fill <= '0;
    end else if (take && history_fill != FILL_WIDTH'(TAPS)) begin
      history_fill <= history_fill + 1'b1;
    end
  end

endmodule
