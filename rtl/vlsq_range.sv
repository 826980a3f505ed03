// Range unit

module vlsq_range
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // entry state
  input  logic [OPQ_ENTRIES-1:0] entry_valid,
  input  logic [OPQ_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq,
  input  logic [OPQ_ENTRIES-1:0] entry_store,
  input  logic [OPQ_ENTRIES-1:0][1:0] entry_mode,
  input  logic [OPQ_ENTRIES-1:0][1:0] entry_eew,
  input  logic [OPQ_ENTRIES-1:0][6:0] entry_vlm1,
  input  logic [OPQ_ENTRIES-1:0] entry_base_valid,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_base,
  input  logic [OPQ_ENTRIES-1:0] entry_stride_valid,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS:0] entry_stride,
  input  logic [OPQ_ENTRIES-1:0] entry_range_valid,
  input  logic [OPQ_ENTRIES-1:0] entry_in_range,
  input  logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] age,

  // index extremes per buffer slot
  input  logic [1:0] index_ready,
  input  logic [1:0][SEQ_BITS-1:0] index_seq,
  input  logic [1:0][ADDR_BITS+1:0] index_min,
  input  logic [1:0][ADDR_BITS+1:0] index_max,

  // kill, by op queue entry
  input  logic kill_valid,
  input  logic [OPQ_ENTRIES-1:0] kill_mask,

  // start and result
  output logic [OPQ_ENTRIES-1:0] range_start,
  output logic resolve_valid,
  output logic [2:0] resolve_entry,
  output logic resolve_store,
  output logic [ADDR_BITS-1:0] resolve_low,
  output logic [ADDR_BITS-1:0] resolve_high
);

  // The ends are worked out as signed values wide enough for the base plus 127 strides of up to
  // 2^48, or plus a clamped index, so no op wraps. An end outside the address space makes the
  // range the whole space.
  localparam int WIDE_BITS = ADDR_BITS + 9;

  logic [OPQ_ENTRIES-1:0] waiting;
  logic [OPQ_ENTRIES-1:0][1:0] index_match;
  logic [1:0] picked_slot;

  // first stage: the picked op
  logic first_valid;
  logic [2:0] first_entry;
  logic first_store;
  logic [1:0] first_mode;
  logic [1:0] first_eew;
  logic [6:0] first_vlm1;
  logic [ADDR_BITS-1:0] first_base;
  logic [ADDR_BITS:0] first_stride;
  logic [ADDR_BITS+1:0] first_min;
  logic [ADDR_BITS+1:0] first_max;

  // second stage: offsets from the base
  logic second_valid;
  logic [2:0] second_entry;
  logic second_store;
  logic [ADDR_BITS-1:0] second_base;
  logic [1:0][WIDE_BITS-1:0] second_low;
  logic [1:0][WIDE_BITS-1:0] second_high;
  logic [9:0] second_tail;

  logic [WIDE_BITS-1:0] stride_wide;
  logic [6:0][WIDE_BITS-1:0] row;
  logic [1:0][WIDE_BITS-1:0] partial;
  logic [1:0][WIDE_BITS-1:0] low_offset;
  logic [1:0][WIDE_BITS-1:0] high_offset;
  logic [9:0] tail_bytes;
  logic [WIDE_BITS-1:0] low_end;
  logic [WIDE_BITS-1:0] high_end;
  logic outside;

  // pick the oldest op whose operands are all known
  always_comb begin
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      logic operands;
      for (int s = 0; s < 2; s++) begin
        index_match[i][s] = index_ready[s] && index_seq[s] == entry_seq[i];
      end
      case (entry_mode[i])
        MODE_STRIDED: operands = entry_stride_valid[i];
        MODE_INDEXED: operands = |index_match[i];
        default: operands = 1'b1;
      endcase
      waiting[i] = entry_valid[i] & ~entry_range_valid[i] & ~entry_in_range[i] & entry_base_valid[i] & operands;
    end
  end

  always_comb begin
    logic [OPQ_ENTRIES-1:0] oldest;
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      logic beaten;
      beaten = 1'b0;
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        beaten = beaten | (waiting[i] & age[i][j]);
      end
      oldest[j] = waiting[j] & ~beaten;
    end
    range_start = kill_valid ? '0 : oldest;
  end

  always_comb begin
    picked_slot = '0;
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      picked_slot = picked_slot | ({2{range_start[i]}} & index_match[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= |range_start;
    end
  end

  always_ff @(posedge clk) begin
    first_entry <= '0;
    first_store <= 1'b0;
    first_mode <= '0;
    first_eew <= '0;
    first_vlm1 <= '0;
    first_base <= '0;
    first_stride <= '0;
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      if (range_start[i]) begin
        first_entry <= 3'(i);
        first_store <= entry_store[i];
        first_mode <= entry_mode[i];
        first_eew <= entry_eew[i];
        first_vlm1 <= entry_vlm1[i];
        first_base <= entry_base[i];
        first_stride <= entry_stride[i];
      end
    end
    first_min <= picked_slot[1] ? index_min[1] : index_min[0];
    first_max <= picked_slot[1] ? index_max[1] : index_max[0];
  end

  // multiply the signed stride by vl - 1, kept as two partial sums for the next stage
  assign stride_wide = {{(WIDE_BITS-ADDR_BITS-1){first_stride[ADDR_BITS]}}, first_stride};

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      row[b] = first_vlm1[b] ? stride_wide << b : '0;
    end
    partial[0] = row[0] + row[1] + row[2] + row[3];
    partial[1] = row[4] + row[5] + row[6];
  end

  // offsets of the lowest and highest byte from the base, each as two terms
  always_comb begin
    low_offset = '0;
    high_offset = '0;
    tail_bytes = 10'((11'd1 << first_eew) - 11'd1);
    case (first_mode)
      MODE_STRIDED: begin
        if (first_stride[ADDR_BITS]) begin
          low_offset = partial;
        end else begin
          high_offset = partial;
        end
      end
      MODE_INDEXED: begin
        low_offset[0] = {{(WIDE_BITS-ADDR_BITS-2){first_min[ADDR_BITS+1]}}, first_min};
        high_offset[0] = {{(WIDE_BITS-ADDR_BITS-2){first_max[ADDR_BITS+1]}}, first_max};
      end
      default: begin
        tail_bytes = 10'(((11'(first_vlm1) + 11'd1) << first_eew) - 11'd1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~(kill_valid & kill_mask[first_entry]);
    end
  end

  always_ff @(posedge clk) begin
    second_entry <= first_entry;
    second_store <= first_store;
    second_base <= first_base;
    second_low <= low_offset;
    second_high <= high_offset;
    second_tail <= tail_bytes;
  end

  // add the base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= second_valid & ~(kill_valid & kill_mask[second_entry]);
    end
  end

  assign low_end = WIDE_BITS'(second_base) + second_low[0] + second_low[1];
  assign high_end = WIDE_BITS'(second_base) + second_high[0] + second_high[1] + WIDE_BITS'(second_tail);
  assign outside = |low_end[WIDE_BITS-1:ADDR_BITS] | |high_end[WIDE_BITS-1:ADDR_BITS];

  always_ff @(posedge clk) begin
    resolve_entry <= second_entry;
    resolve_store <= second_store;
    resolve_low <= outside ? '0 : low_end[ADDR_BITS-1:0];
    resolve_high <= outside ? '1 : high_end[ADDR_BITS-1:0];
  end

endmodule
