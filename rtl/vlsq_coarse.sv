// Coarse checker

module vlsq_coarse
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // entry state
  input  logic [OPQ_ENTRIES-1:0] disp_write,
  input  logic [OPQ_ENTRIES-1:0] entry_valid,
  input  logic [OPQ_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq,
  input  logic [OPQ_ENTRIES-1:0] entry_store,
  input  logic [OPQ_ENTRIES-1:0] entry_range_valid,
  input  logic [OPQ_ENTRIES-1:0] entry_range_empty,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_low,
  input  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_high,
  input  logic [OPQ_ENTRIES-1:0] entry_issued,
  input  logic [OPQ_ENTRIES-1:0] entry_predict_wait,
  input  logic [OPQ_ENTRIES-1:0][7:0] entry_lwt_index,
  input  logic predict_enable,

  // range resolving this cycle
  input  logic resolve_valid,
  input  logic [2:0] resolve_entry,
  input  logic resolve_store,
  input  logic [ADDR_BITS-1:0] resolve_low,
  input  logic [ADDR_BITS-1:0] resolve_high,

  // issue select
  input  logic issue_free,
  output logic [OPQ_ENTRIES-1:0] issue_grant,
  output logic issue_ahead,
  output logic [OPQ_ENTRIES-1:0] held_set,
  output logic [OPQ_ENTRIES-1:0] overlap_set,
  output logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] age,

  // flush from the port
  input  logic commit_flush,
  input  logic [SEQ_BITS-1:0] commit_flush_id,

  // kill and squash, with the next kill for the other units' copies
  output logic squash_possible,
  output logic flush_pending,
  output logic kill_valid_next,
  output logic [SEQ_BITS-1:0] kill_seq_next,
  output logic [OPQ_ENTRIES-1:0] kill_mask_next,
  output logic squash_valid,
  output logic [SEQ_BITS-1:0] squash_id,
  output logic [7:0] squash_lwt_index,

  // safe boundary
  output logic safe_valid,
  output logic [SEQ_BITS-1:0] safe_id
);

  logic kill_valid;
  logic [OPQ_ENTRIES-1:0] kill_mask;
  logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] overlap;
  logic [OPQ_ENTRIES-1:0] killed_now;
  logic [OPQ_ENTRIES-1:0] resolve_overlap;
  logic [OPQ_ENTRIES-1:0] older_unknown_store;
  logic [OPQ_ENTRIES-1:0] older_overlap_store;
  logic [OPQ_ENTRIES-1:0] older_unissued;
  logic [OPQ_ENTRIES-1:0] issuable;
  logic [OPQ_ENTRIES-1:0] candidate;
  logic [OPQ_ENTRIES-1:0] candidate_ready;
  logic [OPQ_ENTRIES-1:0] pick;
  logic [OPQ_ENTRIES-1:0] older_than_flush;
  logic [OPQ_ENTRIES-1:0] flush_hits;
  logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] at_or_after;
  logic [OPQ_ENTRIES-1:0] unknown_store;
  logic [OPQ_ENTRIES-1:0] oldest_unknown;
  logic resolve_killed;
  logic pick_valid;
  logic [SEQ_BITS-1:0] pick_seq;
  logic [7:0] pick_lwt_index;
  logic flush_wins;
  logic [SEQ_BITS-1:0] flush_id;
  logic [SEQ_BITS-1:0] oldest_unknown_seq;

  // oldest member of a set
  function automatic logic [OPQ_ENTRIES-1:0] oldest_of(input logic [OPQ_ENTRIES-1:0] members, input logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] older_than);
    logic [OPQ_ENTRIES-1:0] result;
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      logic beaten;
      beaten = 1'b0;
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        beaten = beaten | (members[i] & older_than[i][j]);
      end
      result[j] = members[j] & ~beaten;
    end
    return result;
  endfunction

  // Compare a <= b as a tree of (greater, equal) pairs, six levels for 48 bits. Written out
  // because a plain compare was built as a ripple of about twenty gates.
  function automatic logic at_most(input logic [ADDR_BITS-1:0] a, input logic [ADDR_BITS-1:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < ADDR_BITS; i++) begin
      greater[i] = a[i] & ~b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return ~greater[0];
  endfunction

  // age matrix: age[i][j] is set when entry i is older than entry j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int k = 0; k < OPQ_ENTRIES; k++) begin
        if (disp_write[k]) begin
          for (int i = 0; i < OPQ_ENTRIES; i++) begin
            age[i][k] <= entry_valid[i];
            age[k][i] <= 1'b0;
          end
        end
      end
    end
  end

  // compare the resolving range with every other range
  always_comb begin
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      logic low_below;
      logic high_above;
      low_below = at_most(resolve_low, entry_high[j]);
      high_above = at_most(entry_low[j], resolve_high);
      resolve_overlap[j] = entry_valid[j] & entry_range_valid[j] & ~entry_range_empty[j] & low_below & high_above & resolve_entry != 3'(j);
    end
  end

  // overlap matrix, written by row and column as each range resolves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap <= '0;
    end else if (resolve_valid) begin
      for (int j = 0; j < OPQ_ENTRIES; j++) begin
        overlap[resolve_entry][j] <= resolve_overlap[j];
        overlap[j][resolve_entry] <= resolve_overlap[j];
      end
    end
  end

  // issue rules
  always_comb begin
    for (int l = 0; l < OPQ_ENTRIES; l++) begin
      older_unknown_store[l] = 1'b0;
      older_overlap_store[l] = 1'b0;
      older_unissued[l] = 1'b0;
      for (int s = 0; s < OPQ_ENTRIES; s++) begin
        logic older_store;
        older_store = age[s][l] & entry_valid[s] & entry_store[s];
        older_unknown_store[l] = older_unknown_store[l] | (older_store & ~entry_range_valid[s]);
        older_overlap_store[l] = older_overlap_store[l] | (older_store & entry_range_valid[s] & ~entry_issued[s] & overlap[l][s]);
        older_unissued[l] = older_unissued[l] | (age[s][l] & entry_valid[s] & ~entry_issued[s]);
      end
      killed_now[l] = kill_valid & entry_valid[l] & kill_mask[l];
    end
  end

  always_comb begin
    for (int l = 0; l < OPQ_ENTRIES; l++) begin
      logic go_ahead;
      logic load_ok;
      go_ahead = predict_enable & ~entry_predict_wait[l];
      load_ok = ~older_overlap_store[l] & (~older_unknown_store[l] | go_ahead);
      issuable[l] = entry_valid[l] & ~entry_issued[l] & entry_range_valid[l] & (entry_store[l] ? ~older_unissued[l] : load_ok);
      held_set[l] = entry_valid[l] & ~entry_store[l] & ~entry_issued[l] & entry_range_valid[l] & older_unknown_store[l] & ~go_ahead;
      overlap_set[l] = entry_valid[l] & ~entry_store[l] & ~entry_issued[l] & older_overlap_store[l];
    end
  end

  // issue the oldest issuable op; nothing issues while a kill is applied
  assign issue_grant = (issue_free & ~kill_valid) ? oldest_of(issuable, age) : '0;
  assign issue_ahead = |(issue_grant & older_unknown_store);

  // Pick the squash among younger issued loads, and one issuing now, that the resolving store
  // overlaps. Only the range compare and the grant arrive late, so the rest is gathered first.
  assign resolve_killed = kill_valid & kill_mask[resolve_entry];

  always_comb begin
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      candidate_ready[j] = resolve_valid & resolve_store & ~resolve_killed & ~entry_store[j] & age[resolve_entry][j] & ~killed_now[j];
      candidate[j] = candidate_ready[j] & resolve_overlap[j] & (entry_issued[j] | issue_grant[j]);
    end
  end

  assign pick = oldest_of(candidate, age);
  assign pick_valid = |candidate;

  always_comb begin
    pick_seq = '0;
    pick_lwt_index = '0;
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      pick_seq = pick_seq | ({SEQ_BITS{pick[j]}} & entry_seq[j]);
      pick_lwt_index = pick_lwt_index | ({8{pick[j]}} & entry_lwt_index[j]);
    end
  end

  // Dispatch stalls for a cycle while a store resolves with an issued or ready load behind it,
  // since a squash may then be picked.
  always_comb begin
    logic younger_load;
    younger_load = 1'b0;
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      younger_load = younger_load | (age[resolve_entry][j] & entry_valid[j] & ~entry_store[j] & (entry_issued[j] | entry_range_valid[j]));
    end
    squash_possible = resolve_valid & resolve_store & younger_load;
  end

  // register the flush at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= commit_flush;
    end
  end

  always_ff @(posedge clk) begin
    flush_id <= commit_flush_id;
  end

  // The older of squash and flush sets the kill boundary. Any candidate older than the flush
  // means the pick is, so the choice does not wait for the pick.
  always_comb begin
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      older_than_flush[j] = older(entry_seq[j], flush_id);
      flush_hits[j] = flush_pending & entry_valid[j] & at_or_younger(entry_seq[j], flush_id);
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        at_or_after[i][j] = age[i][j] | (i == j);
      end
    end
  end

  assign flush_wins = flush_pending & ~|(candidate & older_than_flush);

  // The kill takes the entries at or after any candidate, since the pick is the oldest of
  // them. A squash also takes the entry written by a dispatch in this cycle.
  always_comb begin
    for (int j = 0; j < OPQ_ENTRIES; j++) begin
      logic squash_hit;
      squash_hit = 1'b0;
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        squash_hit = squash_hit | (candidate[i] & at_or_after[i][j]);
      end
      kill_mask_next[j] = squash_hit | (pick_valid & ~entry_valid[j]) | flush_hits[j];
    end
  end

  assign kill_valid_next = pick_valid | flush_pending;
  assign kill_seq_next = flush_wins ? flush_id : pick_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_valid <= 1'b0;
      squash_valid <= 1'b0;
    end else begin
      kill_valid <= kill_valid_next;
      squash_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    kill_mask <= kill_mask_next;
    squash_id <= pick_seq;
    squash_lwt_index <= pick_lwt_index;
  end

  // safe boundary: one past the oldest store with an unknown range
  always_comb begin
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      unknown_store[i] = entry_valid[i] & entry_store[i] & ~entry_range_valid[i];
    end
  end

  assign oldest_unknown = oldest_of(unknown_store, age);

  always_comb begin
    oldest_unknown_seq = '0;
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      oldest_unknown_seq = oldest_unknown_seq | ({SEQ_BITS{oldest_unknown[i]}} & entry_seq[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      safe_valid <= 1'b0;
      safe_id <= '0;
    end else begin
      safe_valid <= |unknown_store;
      safe_id <= oldest_unknown_seq + SEQ_BITS'(1);
    end
  end

endmodule
