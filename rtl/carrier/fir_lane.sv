// One multiply lane of the FIR: a coefficient times the I and the Q sample, each product left as a sum row and a carry
// row. The coefficient is radix-4 Booth recoded once for both products, and each product's nine partial-product rows
// go through a carry-save tree. We write every partial product with its sign bit inverted and without sign extension,
// which adds 2^16 * 21845 to the product, so the rows are never negative and their sum stays below 2^32.
module fir_lane (
  input  logic [15:0] coefficient,
  input  logic [31:0] sample,
  output logic [31:0] product_i_sum,
  output logic [31:0] product_i_carry,
  output logic [31:0] product_q_sum,
  output logic [31:0] product_q_carry
);

  // Booth digits of the coefficient
  logic [7:0] select_one;
  logic [7:0] select_two;
  logic [7:0] negative;

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic low;
    logic middle;
    logic high;
    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = coefficient[2*i-1];
    end
    assign middle = coefficient[2*i];
    assign high = coefficient[2*i+1];
    assign select_one[i] = middle ^ low;
    assign select_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[i] = high;
  end

  // Partial-product rows of one sample, with the increments of the negative digits in row 8
  function automatic logic [8:0][31:0] partial_products(
    input logic [15:0] multiplicand,
    input logic [7:0]  one,
    input logic [7:0]  two,
    input logic [7:0]  invert
  );
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] magnitude;
    logic [16:0] value;
    logic [31:0] increments;
    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    increments = '0;
    for (int i = 0; i < 8; i++) begin
      magnitude = ({17{one[i]}} & single) | ({17{two[i]}} & double);
      value = magnitude ^ {17{invert[i]}};
      partial_products[i] = 32'({~value[16], value[15:0]}) << (2 * i);
      increments[2*i] = invert[i];
    end
    partial_products[8] = increments;
  endfunction

  carry_save_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_tree_i (
    .rows  (partial_products(sample[15:0], select_one, select_two, negative)),
    .sum   (product_i_sum),
    .carry (product_i_carry)
  );

  carry_save_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_tree_q (
    .rows  (partial_products(sample[31:16], select_one, select_two, negative)),
    .sum   (product_q_sum),
    .carry (product_q_carry)
  );

endmodule
