// Configuration unit of the carrier partition. Configuration words come in address and data pairs, and a data word
// is carried out on the register that its address word named. COEF_DATA and RATIO writes wait while the FIR may still
// read the coefficient memory, and are rejected while the resampler is enabled. A write to a top register is offered
// on cfg_valid and its data word is left at the head of the stream until the top takes it, so the stream stalls.
module carrier_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [31:0] config_data,
  input  logic        config_last,
  output logic        config_ready,
  output logic        enable,
  output logic [5:0]  ratio_l,
  output logic [7:0]  ratio_m,
  output logic        coef_write,
  output logic [6:0]  coef_address,
  output logic [63:0] coef_data,
  input  logic        coef_busy,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_ready,
  input  logic        overflow_event,
  input  logic        saturation_event,
  output logic [3:0]  status
);

  localparam logic [8:0] ADDRESS_CTRL = 9'h000;
  localparam logic [8:0] ADDRESS_RATIO = 9'h001;
  localparam logic [8:0] ADDRESS_COEF_ADDR = 9'h002;
  localparam logic [8:0] ADDRESS_COEF_DATA = 9'h003;
  localparam logic [8:0] ADDRESS_FLAGS_CLEAR = 9'h004;

  logic       data_phase;
  logic [8:0] address;
  logic       high_half;
  logic [3:0] flags;

  logic is_top;
  logic is_ctrl;
  logic is_ratio;
  logic is_coef_addr;
  logic is_coef_data;
  logic is_flags_clear;
  logic is_unknown;
  logic is_guarded;

  logic [5:0] new_l;
  logic [7:0] new_m;
  logic       ratio_bad;

  logic address_take;
  logic data_take;
  logic rejected;
  logic guarded_write;
  logic forward_load;
  logic error_set;
  logic [3:0] flags_set;
  logic [3:0] flags_clear;

  // Address decode
  assign is_top = address[8];
  assign is_ctrl = address == ADDRESS_CTRL;
  assign is_ratio = address == ADDRESS_RATIO;
  assign is_coef_addr = address == ADDRESS_COEF_ADDR;
  assign is_coef_data = address == ADDRESS_COEF_DATA;
  assign is_flags_clear = address == ADDRESS_FLAGS_CLEAR;
  assign is_unknown = ~is_top & (address[7:0] > ADDRESS_FLAGS_CLEAR[7:0]);
  assign is_guarded = is_ratio | is_coef_data;

  // Ratio check
  assign new_l = config_data[5:0];
  assign new_m = config_data[15:8];
  assign ratio_bad = (new_l == 6'd0) | (new_l > 6'd32) | (new_m == 8'd0);

  // Handshake
  // A top write leaves the stream in the cycle in which the top takes it. Note that this puts cfg_ready in front of
  // the enables of the stream buffer.
  always_comb begin
    if (!data_phase) begin
      config_ready = 1'b1;
    end else if (is_top) begin
      config_ready = cfg_valid & cfg_ready;
    end else begin
      config_ready = ~(is_guarded & ~enable & coef_busy);
    end
  end

  assign address_take = config_valid & ~data_phase;
  assign data_take = config_valid & config_ready & data_phase;
  assign rejected = data_take & is_guarded & enable;
  assign guarded_write = data_take & is_guarded & ~enable;
  assign forward_load = config_valid & data_phase & is_top & ~cfg_valid;

  // Pair parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else if (config_valid & config_ready) begin
      data_phase <= ~data_phase & ~config_last;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      address <= config_data[8:0];
    end
  end

  // CTRL and RATIO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ratio_l <= 6'd1;
      ratio_m <= 8'd1;
    end else begin
      if (data_take & is_ctrl) begin
        enable <= config_data[0];
      end
      if (guarded_write & is_ratio & ~ratio_bad) begin
        ratio_l <= new_l;
        ratio_m <= new_m;
      end
    end
  end

  // Coefficient words
  // The strobe follows the second COEF_DATA write by one cycle, and COEF_ADDR advances as it is issued. A COEF_ADDR
  // write cannot land in that cycle because an address word must come first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_address <= 7'd0;
      high_half <= 1'b0;
    end else begin
      coef_write <= guarded_write & is_coef_data & high_half;
      if (coef_write) begin
        coef_address <= coef_address + 7'd1;
      end
      if (guarded_write & is_coef_data) begin
        high_half <= ~high_half;
      end
      if (data_take & is_coef_addr) begin
        coef_address <= config_data[6:0];
        high_half <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (guarded_write & is_coef_data & ~high_half) begin
      coef_data[31:0] <= config_data;
    end
    if (guarded_write & is_coef_data & high_half) begin
      coef_data[63:32] <= config_data;
    end
  end

  // Forwarded top writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_valid) begin
      cfg_valid <= ~cfg_ready;
    end else begin
      cfg_valid <= forward_load;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_load) begin
      cfg_addr <= address[7:0];
      cfg_data <= config_data;
    end
  end

  // Sticky flags
  assign error_set = (address_take & config_last) | (data_take & is_unknown) | (guarded_write & is_ratio & ratio_bad);
  assign flags_set = {saturation_event, rejected, error_set, overflow_event};
  assign flags_clear = (data_take & is_flags_clear) ? config_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  assign status = flags;

endmodule
