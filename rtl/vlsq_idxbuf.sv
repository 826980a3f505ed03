// Index buffer

module vlsq_idxbuf
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // indexed ops as they are accepted
  input  logic disp_indexed,
  input  logic [SEQ_BITS-1:0] disp_seq,
  input  logic [1:0] disp_ieew,
  input  logic [6:0] disp_vlm1,
  output logic expect_room,

  // index port
  input  logic idx_valid,
  output logic idx_ready,
  input  logic [511:0] idx_data,

  // kill
  input  logic kill_valid,
  input  logic [SEQ_BITS-1:0] kill_seq,

  // vectors and their extremes
  output logic [1:0] slot_valid,
  output logic [1:0] slot_ready,
  output logic [1:0][SEQ_BITS-1:0] slot_seq,
  output logic [1:0][ADDR_BITS+1:0] slot_min,
  output logic [1:0][ADDR_BITS+1:0] slot_max,
  output logic [1:0][1023:0] slot_data,

  // address generation is done with a vector
  input  logic release_valid,
  input  logic [SEQ_BITS-1:0] release_seq
);

  localparam int EXPECT_ENTRIES = 16;

  // Indices are taken as 50-bit signed values. A 64-bit index outside the address space is
  // clamped to 2^48 or -2^48 - 1, so a range built from it still leaves the space. Inside the
  // reducer the sign bit is kept inverted, which lets the extremes be picked by unsigned compares.
  localparam int EXTREME_BITS = ADDR_BITS + 2;

  // vectors still to come, in dispatch order
  logic [EXPECT_ENTRIES-1:0][SEQ_BITS-1:0] expect_seq;
  logic [EXPECT_ENTRIES-1:0][1:0] expect_ieew;
  logic [EXPECT_ENTRIES-1:0][6:0] expect_vlm1;
  logic [EXPECT_ENTRIES-1:0] expect_killed;
  logic [3:0] expect_head;
  logic [3:0] expect_tail;
  logic [4:0] expect_count;

  logic head_killed;
  logic head_kill_now;
  logic head_two_beats;
  logic second_beat;
  logic filling_slot;
  logic free_slot;
  logic accept;
  logic write_first;
  logic write_second;
  logic pop;
  logic ready_next;
  logic [10:0] head_bytes;

  logic [1:0][1:0] slot_ieew;
  logic [1:0][6:0] slot_vlm1;
  logic [1:0] slot_two_beats;
  logic [1:0] slot_complete;
  logic [1:0] slot_killed;
  logic [1:0] slot_reduced;
  logic [1:0] slot_release;
  logic [1:0][1:0] half_write;
  logic [1:0][1:0] half_clk;

  // reducer
  logic reduce_busy;
  logic reduce_slot;
  logic start_slot;
  logic [1:0] reduce_ieew;
  logic [6:0] reduce_vlm1;
  logic reduce_two_beats;
  logic [2:0] reduce_chunk;
  logic reduce_issue_done;
  logic reduce_start;
  logic start_dropped;
  logic [1:0] reduce_candidate;
  logic [2:0] reduce_last_chunk;
  logic [127:0] chunk;
  logic [15:0] live;
  logic chunk_valid;
  logic chunk_last;
  logic [127:0] chunk_q;
  logic [15:0] live_q;
  logic halves_valid;
  logic halves_last;
  logic [1:0][3:0][15:0] halves_min;
  logic [1:0][3:0][15:0] halves_max;
  logic [1:0][EXTREME_BITS-1:0] word_min;
  logic [1:0][EXTREME_BITS-1:0] word_max;
  logic pair_valid;
  logic pair_last;
  logic [1:0][EXTREME_BITS-1:0] pair_min;
  logic [1:0][EXTREME_BITS-1:0] pair_max;
  logic [EXTREME_BITS-1:0] run_min;
  logic [EXTREME_BITS-1:0] run_max;
  logic [EXTREME_BITS-1:0] next_min;
  logic [EXTREME_BITS-1:0] next_max;
  logic reduce_abort;

  // Reduce one 64-bit word in two steps: byte pairs into halves, then halves into one value.
  // Bytes outside vl are set neutral. Wider indices are joined instead of compared. A 64-bit
  // index is signed, so its top byte is made neutral with the sign bit flipped.
  function automatic logic [3:0][15:0] half_extremes(input logic [63:0] word, input logic [7:0] byte_live, input logic [1:0] ieew, input logic want_max);
    logic [7:0][7:0] bytes;
    logic [3:0][15:0] halves;
    for (int b = 0; b < 8; b++) begin
      logic [7:0] neutral;
      neutral = {8{~want_max}};
      if (b == 7 && ieew == 2'd3) begin
        neutral[7] = want_max;
      end
      bytes[b] = byte_live[b] ? word[8*b +: 8] : neutral;
    end
    for (int h = 0; h < 4; h++) begin
      if (ieew != 2'd0) begin
        halves[h] = {bytes[2*h+1], bytes[2*h]};
      end else if ((bytes[2*h+1] > bytes[2*h]) == want_max) begin
        halves[h] = {8'd0, bytes[2*h+1]};
      end else begin
        halves[h] = {8'd0, bytes[2*h]};
      end
    end
    return halves;
  endfunction

  // Compare the halves of two words side by side, since this compare follows another in the
  // same cycle.
  function automatic logic word_greater(input logic [31:0] a, input logic [31:0] b);
    logic high_greater;
    logic high_equal;
    logic low_greater;
    high_greater = a[31:16] > b[31:16];
    high_equal = a[31:16] == b[31:16];
    low_greater = a[15:0] > b[15:0];
    return high_greater | (high_equal & low_greater);
  endfunction

  function automatic logic [EXTREME_BITS-1:0] word_extreme(input logic [3:0][15:0] halves, input logic [1:0] ieew, input logic want_max);
    logic [1:0][31:0] words;
    logic [EXTREME_BITS-1:0] result;
    logic above_space;
    logic below_space;
    for (int w = 0; w < 2; w++) begin
      if (ieew[1]) begin
        words[w] = {halves[2*w+1], halves[2*w]};
      end else if ((halves[2*w+1] > halves[2*w]) == want_max) begin
        words[w] = {16'd0, halves[2*w+1]};
      end else begin
        words[w] = {16'd0, halves[2*w]};
      end
    end
    above_space = ~words[1][31] & |words[1][30:16];
    below_space = words[1][31] & ~&words[1][30:16];
    if (ieew == 2'd3 && above_space) begin
      result = {2'b11, 48'd0};
    end else if (ieew == 2'd3 && below_space) begin
      result = {2'b00, {48{1'b1}}};
    end else if (ieew == 2'd3) begin
      result = {~words[1][31], words[1][31], words[1][15:0], words[0]};
    end else if (word_greater(words[1], words[0]) == want_max) begin
      result = {1'b1, 17'd0, words[1]};
    end else begin
      result = {1'b1, 17'd0, words[0]};
    end
    return result;
  endfunction

  function automatic logic [EXTREME_BITS-1:0] pick_min(input logic [EXTREME_BITS-1:0] a, input logic [EXTREME_BITS-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [EXTREME_BITS-1:0] pick_max(input logic [EXTREME_BITS-1:0] a, input logic [EXTREME_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // head of the expected vectors
  assign head_killed = expect_killed[expect_head];
  assign head_kill_now = kill_valid & at_or_younger(expect_seq[expect_head], kill_seq);
  assign head_bytes = (11'(expect_vlm1[expect_head]) + 11'd1) << expect_ieew[expect_head];
  assign head_two_beats = head_bytes > 11'd64;
  // room for one more next cycle even if an indexed op is accepted now
  assign expect_room = expect_count < 5'(EXPECT_ENTRIES - 1);

  assign free_slot = slot_valid[0];

  // Take a beat only for a vector that is owed, and only with room. A beat taken in the cycle
  // its op is killed is dropped too, since the kill is not yet in head_killed and no slot is
  // valid yet for the slot kill to clear.
  assign accept = idx_valid & idx_ready;
  assign write_first = accept & ~head_killed & ~head_kill_now & ~second_beat;
  assign write_second = accept & ~head_killed & ~head_kill_now & second_beat;
  assign pop = accept & (second_beat | ~head_two_beats);

  // Work out idx_ready a cycle ahead from flops, the dispatch and the beat taken now. Heads
  // killed and slots freed in this cycle are seen a cycle later.
  always_comb begin
    logic [4:0] remaining;
    logic [3:0] head_after;
    logic second_after;
    logic [1:0] valid_after;
    if (accept) begin
      remaining = expect_count - 5'(pop);
      head_after = expect_head + 4'(pop);
      second_after = ~pop;
      valid_after = slot_valid | ({1'b0, write_first} << free_slot);
    end else begin
      remaining = expect_count;
      head_after = expect_head;
      second_after = second_beat;
      valid_after = slot_valid;
    end
    ready_next = (remaining != '0 | disp_indexed) & ((remaining != '0 & expect_killed[head_after]) | second_after | ~&valid_after);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= '0;
      expect_tail <= '0;
      expect_count <= '0;
      expect_killed <= '0;
      second_beat <= 1'b0;
      filling_slot <= 1'b0;
    end else begin
      if (disp_indexed) begin
        expect_tail <= expect_tail + 4'd1;
        expect_killed[expect_tail] <= 1'b0;
      end
      if (pop) begin
        expect_head <= expect_head + 4'd1;
      end
      expect_count <= expect_count + 5'(disp_indexed) - 5'(pop);
      if (accept) begin
        second_beat <= ~pop;
      end
      if (write_first) begin
        filling_slot <= free_slot;
      end
      if (kill_valid) begin
        for (int e = 0; e < EXPECT_ENTRIES; e++) begin
          if (at_or_younger(expect_seq[e], kill_seq)) begin
            expect_killed[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (disp_indexed) begin
      expect_seq[expect_tail] <= disp_seq;
      expect_ieew[expect_tail] <= disp_ieew;
      expect_vlm1[expect_tail] <= disp_vlm1;
    end
  end

  // vector slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_killed[s] = kill_valid & slot_valid[s] & at_or_younger(slot_seq[s], kill_seq);
      slot_release[s] = release_valid & slot_valid[s] & slot_seq[s] == release_seq;
      half_write[s][0] = write_first & free_slot == 1'(s);
      half_write[s][1] = write_second & filling_slot == 1'(s);
      slot_ready[s] = slot_valid[s] & slot_reduced[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_killed[s] || slot_release[s]) begin
          slot_valid[s] <= 1'b0;
          slot_complete[s] <= 1'b0;
        end else if (half_write[s][0]) begin
          slot_valid[s] <= 1'b1;
          slot_complete[s] <= ~head_two_beats;
        end else if (half_write[s][1]) begin
          slot_complete[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (half_write[s][0]) begin
        slot_seq[s] <= expect_seq[expect_head];
        slot_ieew[s] <= expect_ieew[expect_head];
        slot_vlm1[s] <= expect_vlm1[expect_head];
        slot_two_beats[s] <= head_two_beats;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      vlsq_clock_gate u_gate (
        .clk(clk),
        .enable(half_write[s][h]),
        .test_enable(scan_en),
        .gated_clk(half_clk[s][h])
      );

      logic [511:0] beat_q;

      always_ff @(posedge half_clk[s][h]) begin
        beat_q <= idx_data;
      end

      assign slot_data[s][512*h +: 512] = beat_q;
    end
  end

  // Reduce one 128-bit chunk a cycle into the smallest and largest index. A reduction may
  // start on a slot that is killed in the same cycle, to keep the kill out of the start,
  // and is then dropped in its first cycle.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      reduce_candidate[s] = slot_valid[s] & slot_complete[s];
    end
  end

  assign start_slot = ~(reduce_candidate[0] & ~slot_reduced[0]);
  assign reduce_start = ~reduce_busy & |(reduce_candidate & ~slot_reduced);
  assign reduce_last_chunk = reduce_two_beats ? 3'd7 : 3'd3;
  assign reduce_abort = start_dropped | slot_killed[reduce_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_dropped <= 1'b0;
    end else begin
      start_dropped <= reduce_start & (slot_killed[start_slot] | slot_release[start_slot]);
    end
  end
  assign chunk = slot_data[reduce_slot][128*reduce_chunk +: 128];

  // mark the bytes of elements inside vl
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [6:0] position;
      logic [6:0] element;
      position = {reduce_chunk, 4'(b)};
      element = position >> reduce_ieew;
      live[b] = element <= reduce_vlm1;
    end
  end

  // stage 1: the chunk and its live bytes
  always_ff @(posedge clk) begin
    chunk_q <= chunk;
    live_q <= live;
    chunk_last <= reduce_chunk == reduce_last_chunk;
  end

  // stage 2: byte pairs
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      halves_min[w] <= half_extremes(chunk_q[64*w +: 64], live_q[8*w +: 8], reduce_ieew, 1'b0);
      halves_max[w] <= half_extremes(chunk_q[64*w +: 64], live_q[8*w +: 8], reduce_ieew, 1'b1);
    end
    halves_last <= chunk_last;
  end

  // stage 3: extremes of each word
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      word_min[w] = word_extreme(halves_min[w], reduce_ieew, 1'b0);
      word_max[w] = word_extreme(halves_max[w], reduce_ieew, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    pair_last <= halves_last;
    pair_min <= word_min;
    pair_max <= word_max;
  end

  // stage 4: fold into the running extremes
  assign next_min = pick_min(run_min, pick_min(pair_min[0], pair_min[1]));
  assign next_max = pick_max(run_max, pick_max(pair_max[0], pair_max[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_busy <= 1'b0;
      reduce_issue_done <= 1'b0;
      chunk_valid <= 1'b0;
      halves_valid <= 1'b0;
      pair_valid <= 1'b0;
      slot_reduced <= '0;
    end else begin
      chunk_valid <= reduce_busy & ~reduce_issue_done & ~reduce_abort;
      halves_valid <= chunk_valid & ~reduce_abort;
      pair_valid <= halves_valid & ~reduce_abort;
      for (int s = 0; s < 2; s++) begin
        if (slot_killed[s] || slot_release[s]) begin
          slot_reduced[s] <= 1'b0;
        end
      end
      if (reduce_busy && reduce_abort) begin
        reduce_busy <= 1'b0;
      end else if (reduce_busy) begin
        if (!reduce_issue_done && reduce_chunk == reduce_last_chunk) begin
          reduce_issue_done <= 1'b1;
        end
        if (pair_valid && pair_last) begin
          reduce_busy <= 1'b0;
          slot_reduced[reduce_slot] <= 1'b1;
        end
      end else if (reduce_start) begin
        reduce_busy <= 1'b1;
        reduce_issue_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_start) begin
      reduce_slot <= start_slot;
      reduce_ieew <= slot_ieew[start_slot];
      reduce_vlm1 <= slot_vlm1[start_slot];
      reduce_two_beats <= slot_two_beats[start_slot];
      reduce_chunk <= '0;
      run_min <= '1;
      run_max <= '0;
    end else begin
      if (reduce_busy && !reduce_issue_done) begin
        reduce_chunk <= reduce_chunk + 3'd1;
      end
      if (pair_valid) begin
        run_min <= next_min;
        run_max <= next_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pair_valid && pair_last && reduce_slot == 1'(s)) begin
        slot_min[s] <= {~next_min[EXTREME_BITS-1], next_min[EXTREME_BITS-2:0]};
        slot_max[s] <= {~next_max[EXTREME_BITS-1], next_max[EXTREME_BITS-2:0]};
      end
    end
  end

endmodule
