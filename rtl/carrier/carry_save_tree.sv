// Wallace tree of full adders that reduces a set of rows to a sum row and a carry row
module carry_save_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Row count after each level of 3:2 adders
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_depth();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_adders
      localparam int ABOVE = rows_at(level - 1);
      localparam int TRIPLES = ABOVE / 3;

      // Full adders on each group of three rows
      // A carry out of the top column is dropped, so the rows add up modulo 2^WIDTH.
      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*t];
        assign b = g_level[level-1].row[3*t+1];
        assign c = g_level[level-1].row[3*t+2];
        assign row[2*t] = a ^ b ^ c;
        assign row[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // Left-over rows
      for (genvar r = 3 * TRIPLES; r < ABOVE; r++) begin : g_pass
        assign row[r-TRIPLES] = g_level[level-1].row[r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
