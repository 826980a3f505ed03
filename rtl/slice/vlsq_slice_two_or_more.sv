// At least two bits set

module vlsq_slice_two_or_more (
  input logic [63:0] bits,
  output logic result
);

  // carry "any" and "two or more" up a balanced tree
  logic [63:0] level_any [7];
  logic [63:0] level_two [7];

  always_comb begin
    for (int level = 0; level < 7; level++) begin
      level_any[level] = '0;
      level_two[level] = '0;
    end

    level_any[0] = bits;

    for (int level = 1; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        level_any[level][node] = level_any[level-1][2*node+1] | level_any[level-1][2*node];
        level_two[level][node] = level_two[level-1][2*node+1] | level_two[level-1][2*node] | (level_any[level-1][2*node+1] & level_any[level-1][2*node]);
      end
    end
  end

  assign result = level_two[6][0];

endmodule
