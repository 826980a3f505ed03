// Address generation

module vlsq_agu
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // issue
  input  logic [OPQ_ENTRIES-1:0] issue_grant,
  output logic issue_free,
  input  logic [OPQ_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq,
  input  logic [OPQ_ENTRIES-1:0] entry_store,
  input  logic [OPQ_ENTRIES-1:0][1:0] entry_mode,
  input  logic [OPQ_ENTRIES-1:0][1:0] entry_eew,
  input  logic [OPQ_ENTRIES-1:0][1:0] entry_ieew,
  input  logic [OPQ_ENTRIES-1:0][6:0] entry_vlm1,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_base,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS:0] entry_stride,

  // kill, by op queue entry for the held ops and by id for the lanes
  input  logic kill_valid,
  input  logic [SEQ_BITS-1:0] kill_seq,
  input  logic [OPQ_ENTRIES-1:0] kill_mask,

  // index vectors
  input  logic [1:0] slot_valid,
  input  logic [1:0][SEQ_BITS-1:0] slot_seq,
  input  logic [1:0][1023:0] slot_data,
  output logic release_valid,
  output logic [SEQ_BITS-1:0] release_seq,

  // lanes to the crossbar
  input  logic [LANES-1:0] lane_sent,
  output logic [LANES-1:0] lane_pending,
  output logic [LANES-1:0][LINE_BITS-1:0] lane_line,
  output logic [LANES-1:0] lane_pending_next,
  output logic [LANES-1:0][SLICES-1:0] lane_target_next,
  output logic [LANES-1:0][7:0] lane_mask,
  output logic [LANES-1:0][INDEX_BITS-1:0] lane_index,
  output logic [SEQ_BITS-1:0] lane_seq,
  output logic lane_store,
  output logic split_pending,
  output logic split_valid,

  // progress
  output logic agen_done_valid,
  output logic [2:0] agen_done_entry,
  output logic group_valid,
  output logic first_group,
  output logic [SEQ_BITS-1:0] group_seq,
  output logic group_store
);

  // issued op waiting to start
  logic next_valid;
  logic [2:0] next_entry;
  logic [SEQ_BITS-1:0] next_seq;
  logic next_store;
  logic [1:0] next_mode;
  logic [1:0] next_eew;
  logic [1:0] next_ieew;
  logic [6:0] next_vlm1;
  logic [ADDR_BITS-1:0] next_base;
  logic [ADDR_BITS-1:0] next_stride;

  // op being generated
  logic cur_valid;
  logic [2:0] cur_entry;
  logic [SEQ_BITS-1:0] cur_seq;
  logic cur_store;
  logic [1:0] cur_mode;
  logic [1:0] cur_eew;
  logic [1:0] cur_ieew;
  logic [6:0] cur_vlm1;
  logic [2:0] cur_first_byte;
  logic [ADDR_BITS-1:0] cur_stride;
  logic cur_indexed;
  logic [ADDR_BITS-1:0] cur_group_base;
  logic [7:0] cur_end;
  logic [3:0] cur_group;
  logic [7:0] byte_slot;
  logic [7:0][3:0] byte_start;
  logic [LANES-1:0][SLICES-1:0] lane_target;
  logic [LANES-1:0][SLICES-1:0] elem_target;
  logic [LANES-1:0] lane_split;
  logic [LANES-1:0][7:0] lane_rest;

  logic next_killed;
  logic cur_killed;
  logic lanes_killed;
  logic lanes_clear;
  logic generate_group;
  logic lane_clk;
  logic pass_clk;
  logic last_group;
  logic finish;
  logic load_cur;
  logic next_slot;
  logic [1:0][15:0][63:0] slot_words;
  logic [7:0][63:0] chunk;
  logic [LANES-1:0][ADDR_BITS-1:0] lane_term_a;
  logic [LANES-1:0][ADDR_BITS-1:0] lane_term_b;
  logic [LANES-1:0] elem_ok;
  logic [LANES-1:0][ADDR_BITS-1:0] elem_addr;
  logic [LANES-1:0][7:0] elem_mask;
  logic [LANES-1:0][7:0] elem_rest;
  logic [LANES-1:0] elem_split;
  logic [LANES-1:0][INDEX_BITS-1:0] elem_index;
  logic [7:0] width_mask;

  // Add as a prefix network of six levels. Written out because synthesis builds the plain sum
  // as a long ripple here, which the wires of the placed design then make late.
  function automatic logic [ADDR_BITS-1:0] prefix_add(input logic [ADDR_BITS-1:0] a, input logic [ADDR_BITS-1:0] b);
    logic [ADDR_BITS-1:0] carry_generate;
    logic [ADDR_BITS-1:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int level = 0; (1 << level) < ADDR_BITS; level++) begin
      for (int i = 0; i < ADDR_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          logic [5:0] j;
          j = 6'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[j]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[j];
        end
      end
    end
    return (a ^ b) ^ {carry_generate[ADDR_BITS-2:0], 1'b0};
  endfunction

  assign issue_free = ~next_valid;

  // Hold the granted op's entry number. Its fields stay put in the op queue until its address
  // generation is done, so they are read from there.
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      if (issue_grant[i]) begin
        next_entry <= 3'(i);
      end
    end
  end

  assign next_seq = entry_seq[next_entry];
  assign next_store = entry_store[next_entry];
  assign next_mode = entry_mode[next_entry];
  assign next_eew = entry_eew[next_entry];
  assign next_ieew = entry_ieew[next_entry];
  assign next_vlm1 = entry_vlm1[next_entry];
  assign next_base = entry_base[next_entry];
  assign next_stride = entry_stride[next_entry][ADDR_BITS-1:0];

  // The held ops keep their op queue entries until address generation is done.
  assign next_killed = kill_valid & next_valid & kill_mask[next_entry];
  assign cur_killed = kill_valid & cur_valid & kill_mask[cur_entry];
  assign lanes_killed = kill_valid & at_or_younger(lane_seq, kill_seq);
  assign lanes_clear = ~|(lane_pending & ~lane_sent);
  // Nothing is generated or loaded while a kill is applied, which keeps the kill compare off
  // the enables of the op and lane registers. The second chunks of a group go out before the
  // next group is generated.
  assign split_pending = |lane_split;
  assign split_valid = split_pending & lanes_clear & ~kill_valid;
  assign generate_group = cur_valid & lanes_clear & ~split_pending & ~kill_valid;
  assign last_group = (cur_mode == MODE_UNIT) ? cur_group == {2'b0, cur_end[7:6]} : cur_group == cur_vlm1[6:3];
  assign finish = generate_group & last_group;
  assign load_cur = (~cur_valid | finish) & next_valid & ~kill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      if (|issue_grant) begin
        next_valid <= 1'b1;
      end else if (load_cur || next_killed) begin
        next_valid <= 1'b0;
      end
      if (load_cur) begin
        cur_valid <= 1'b1;
      end else if (finish || cur_killed) begin
        cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      cur_entry <= next_entry;
      cur_seq <= next_seq;
      cur_store <= next_store;
      cur_mode <= next_mode;
      cur_eew <= next_eew;
      cur_ieew <= next_ieew;
      cur_vlm1 <= next_vlm1;
      cur_first_byte <= next_base[2:0];
      cur_indexed <= next_mode == MODE_INDEXED;
      case (next_mode)
        MODE_UNIT: begin
          cur_stride <= ADDR_BITS'(8);
          cur_group_base <= {next_base[ADDR_BITS-1:3], 3'b000};
        end
        MODE_STRIDED: begin
          cur_stride <= next_stride;
          cur_group_base <= next_base;
        end
        default: begin
          cur_stride <= '0;
          cur_group_base <= next_base;
        end
      endcase
      // The last byte lies (vl - 1) << eew bytes plus the element's low bytes after the first.
      // The low bytes fill the zeros of the shift, so only the start offset carries.
      cur_end <= 8'(11'(next_base[2:0]) + ((11'(next_vlm1) << next_eew) | ((11'd1 << next_eew) - 11'd1)));
      cur_group <= '0;
      byte_slot <= {8{next_slot}};
      byte_start <= '0;
    end else if (generate_group) begin
      cur_group <= cur_group + 4'd1;
      cur_group_base <= cur_group_base + (cur_stride << 3);
      for (int b = 0; b < 8; b++) begin
        byte_start[b] <= byte_start[b] + (4'd1 << cur_ieew);
      end
    end
  end

  // the slot that holds the next op's index vector
  assign next_slot = slot_valid[1] && slot_seq[1] == next_seq;

  // Check only after three cycles of reset. Every flop can start random, the reset pipeline
  // included, and fake a reset of up to two cycles. Two-state variables start at 0.
  bit [1:0] reset_history;
  bit checks_on;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], !rst_n};
    if (!rst_n && reset_history == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && load_cur && next_mode == MODE_INDEXED) begin
      a_index_vector_present: assert ((slot_valid[0] && slot_seq[0] == next_seq) || next_slot)
        else $error("indexed op %0d starts without its index vector", next_seq);
    end
  end

  // Lane offsets are lane times stride, as two shifted strides so that the lane sum takes one
  // carry-save step. A unit-stride op walks its 8-byte chunks as a stride of 8, and an indexed
  // op adds its index instead.
  always_comb begin
    lane_term_a[0] = '0;
    lane_term_b[0] = '0;
    lane_term_a[1] = cur_stride;
    lane_term_b[1] = '0;
    lane_term_a[2] = cur_stride << 1;
    lane_term_b[2] = '0;
    lane_term_a[3] = cur_stride;
    lane_term_b[3] = cur_stride << 1;
    lane_term_a[4] = cur_stride << 2;
    lane_term_b[4] = '0;
    lane_term_a[5] = cur_stride;
    lane_term_b[5] = cur_stride << 2;
    lane_term_a[6] = cur_stride << 1;
    lane_term_b[6] = cur_stride << 2;
    lane_term_a[7] = cur_stride << 3;
    lane_term_b[7] = ~cur_stride;
  end

  // Take the group's indices as up to eight words from the start word. The first word can start
  // anywhere, later words only at the alignments that a wider index allows. Each byte of the
  // words has its own copy of the slot and start registers, to keep the load on each small.
  assign slot_words = slot_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] start;
      logic [1:0][7:0][7:0] byte_of;
      start = byte_start[b];
      for (int v = 0; v < 2; v++) begin
        byte_of[v][0] = slot_words[v][start][8*b +: 8];
        byte_of[v][1] = slot_words[v][{start[3:1], 1'b1}][8*b +: 8];
        byte_of[v][2] = slot_words[v][{start[3:2], 2'd2}][8*b +: 8];
        byte_of[v][3] = slot_words[v][{start[3:2], 2'd3}][8*b +: 8];
        for (int k = 4; k < 8; k++) begin
          byte_of[v][k] = slot_words[v][{start[3], 3'(k)}][8*b +: 8];
        end
      end
      // pick the slot last, so that its register drives few gates
      for (int k = 0; k < 8; k++) begin
        chunk[k][8*b +: 8] = byte_slot[b] ? byte_of[1][k] : byte_of[0][k];
      end
    end
  end

  assign width_mask = 8'((9'd1 << (4'd1 << cur_eew)) - 9'd1);

  // element address, mask and index per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] element;
      logic [4:0] chunk_number;
      logic [2:0] low_byte;
      logic [2:0] high_byte;
      logic [ADDR_BITS-1:0] index_value;
      logic [ADDR_BITS-1:0] partial_sum;
      logic [ADDR_BITS-1:0] partial_carry;
      logic [ADDR_BITS-1:0] add_a;
      logic [ADDR_BITS-1:0] add_b;
      logic [2:0] lane_slice;
      logic index_add;
      logic [15:0] spread_mask;
      low_byte = '0;
      high_byte = '0;
      elem_mask[l] = '0;
      elem_rest[l] = '0;
      element = {cur_group[3:0], 3'(l)};
      chunk_number = {cur_group[1:0], 3'(l)};
      case (cur_ieew)
        2'd0: index_value = ADDR_BITS'(chunk[0][8*l +: 8]);
        2'd1: index_value = ADDR_BITS'(chunk[l/4][16*(l%4) +: 16]);
        2'd2: index_value = ADDR_BITS'(chunk[l/2][32*(l%2) +: 32]);
        default: index_value = chunk[l][ADDR_BITS-1:0];
      endcase
      case (cur_mode)
        MODE_UNIT: begin
          elem_ok[l] = chunk_number <= cur_end[7:3];
          low_byte = (chunk_number == 5'd0) ? cur_first_byte : 3'd0;
          high_byte = (chunk_number == cur_end[7:3]) ? cur_end[2:0] : 3'd7;
          for (int b = 0; b < 8; b++) begin
            elem_mask[l][b] = 3'(b) >= low_byte && 3'(b) <= high_byte;
          end
          elem_index[l] = {2'b00, chunk_number};
        end
        default: begin
          elem_ok[l] = element <= cur_vlm1;
          elem_index[l] = element;
        end
      endcase
      // Add the base and two stride terms in one carry-save step and one carry network. An
      // indexed op has a single term, so its index skips the carry-save step.
      partial_sum = cur_group_base ^ lane_term_a[l] ^ lane_term_b[l];
      partial_carry = {(cur_group_base[ADDR_BITS-2:0] & lane_term_a[l][ADDR_BITS-2:0]) |
                       (cur_group_base[ADDR_BITS-2:0] & lane_term_b[l][ADDR_BITS-2:0]) |
                       (lane_term_a[l][ADDR_BITS-2:0] & lane_term_b[l][ADDR_BITS-2:0]), 1'(l == 7)};
      // A lane whose second chunk waits adds 8 to its first chunk instead. That gives the next
      // slice, and the next line after slice 7, without a mux on the adder's output. The choice
      // sits on the carry-save side, so the late index still passes one mux, and each lane takes
      // it from its own mark to keep the fan-out small.
      lane_slice = '0;
      for (int t = 0; t < SLICES; t++) begin
        if (lane_target[l][t]) begin
          lane_slice = 3'(t);
        end
      end
      index_add = cur_indexed & ~lane_split[l];
      add_a = index_add ? cur_group_base : (lane_split[l] ? {lane_line[l], lane_slice, 3'b000} : partial_sum);
      add_b = index_add ? index_value : (lane_split[l] ? ADDR_BITS'(8) : partial_carry);
      elem_addr[l] = prefix_add(add_a, add_b);
      elem_target[l] = SLICES'(1) << elem_addr[l][5:3];
      if (cur_mode != MODE_UNIT) begin
        spread_mask = 16'(width_mask) << elem_addr[l][2:0];
        elem_mask[l] = spread_mask[7:0];
        elem_rest[l] = spread_mask[15:8];
      end
      elem_split[l] = elem_ok[l] & |elem_rest[l];
    end
  end

  // lane register: the crossbar clears each lane as it is sent
  always_comb begin
    if (generate_group) begin
      lane_pending_next = elem_ok;
      lane_target_next = elem_target;
    end else if (split_valid) begin
      lane_pending_next = lane_split;
      lane_target_next = elem_target;
    end else if (lanes_killed) begin
      lane_pending_next = '0;
      lane_target_next = lane_target;
    end else begin
      lane_pending_next = lane_pending & ~lane_sent;
      lane_target_next = lane_target;
    end
  end

  // A group marks its elements that cross into the next chunk. A kill clears the marks with
  // the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pending <= '0;
      lane_split <= '0;
    end else begin
      lane_pending <= lane_pending_next;
      if (generate_group) begin
        lane_split <= elem_split;
      end else if (split_valid || lanes_killed) begin
        lane_split <= '0;
      end
    end
  end

  // The lane payload changes only when a group or its second chunks are loaded, so it sits
  // behind clock gates. Op id, element index and the rest mask stay from the group.
  vlsq_clock_gate u_lane_gate (
    .clk(clk),
    .enable(generate_group),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  vlsq_clock_gate u_pass_gate (
    .clk(clk),
    .enable(generate_group | split_valid),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_seq <= cur_seq;
    lane_store <= cur_store;
    for (int l = 0; l < LANES; l++) begin
      lane_index[l] <= elem_index[l];
      lane_rest[l] <= elem_rest[l];
    end
  end

  always_ff @(posedge pass_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_line[l] <= elem_addr[l][ADDR_BITS-1:6];
      lane_target[l] <= elem_target[l];
      lane_mask[l] <= lane_split[l] ? lane_rest[l] : elem_mask[l];
    end
  end

  assign agen_done_valid = finish;
  assign agen_done_entry = cur_entry;
  assign release_valid = finish & cur_mode == MODE_INDEXED;
  assign release_seq = cur_seq;
  assign group_valid = generate_group;
  assign first_group = generate_group & cur_group == 4'd0;
  assign group_seq = cur_seq;
  assign group_store = cur_store;

endmodule
