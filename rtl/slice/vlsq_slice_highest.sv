// Highest set bit

module vlsq_slice_highest (
  input logic [63:0] bits,
  output logic found,
  output logic [5:0] index
);

  // reduce pairs level by level so the depth stays at six muxes
  logic [63:0] level_found [7];
  logic [5:0] level_index [7][64];

  always_comb begin
    for (int level = 0; level < 7; level++) begin
      level_found[level] = '0;
      for (int node = 0; node < 64; node++) begin
        level_index[level][node] = '0;
      end
    end

    level_found[0] = bits;

    for (int level = 1; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node+1] | level_found[level-1][2*node];
        if (level_found[level-1][2*node+1]) begin
          level_index[level][node] = level_index[level-1][2*node+1] | (6'd1 << (level - 1));
        end else begin
          level_index[level][node] = level_index[level-1][2*node];
        end
      end
    end
  end

  assign found = level_found[6][0];
  assign index = level_index[6][0];

endmodule
