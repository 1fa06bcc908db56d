// PHY adapter outputs, registered at the east edge; the data is forced to zero between entries
module phy_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] entry_data,
  input  logic         entry_valid,
  input  logic         entry_first,
  output logic [127:0] phy_data,
  output logic         phy_valid,
  output logic         phy_sof
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_data <= '0;
      phy_valid <= 1'b0;
      phy_sof <= 1'b0;
    end else begin
      phy_data <= entry_valid ? entry_data : '0;
      phy_valid <= entry_valid;
      phy_sof <= entry_first;
    end
  end

endmodule
