// vlsq top level

module vlsq
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // dispatch
  input  logic disp_valid,
  output logic disp_ready,
  input  logic [63:0] disp_op,

  // scalar writeback
  input  logic wb0_valid,
  input  logic [7:0] wb0_tag,
  input  logic [63:0] wb0_data,
  input  logic wb1_valid,
  input  logic [7:0] wb1_tag,
  input  logic [63:0] wb1_data,

  // commit and flush
  input  logic commit_valid,
  input  logic [7:0] commit_id,
  input  logic commit_flush,
  input  logic [7:0] commit_flush_id,

  // squash
  output logic squash_valid,
  output logic [7:0] squash_id,
  output logic squash_safe_valid,
  output logic [7:0] squash_safe_id,

  // index vectors
  input  logic idx_valid,
  output logic idx_ready,
  input  logic [511:0] idx_data,

  // L1 request ports
  output logic l1_req0_valid,
  output logic [56:0] l1_req0_data,
  output logic [L1_ID_BITS-1:0] l1_req0_id,
  input  logic l1_credit0,
  output logic l1_req1_valid,
  output logic [56:0] l1_req1_data,
  output logic [L1_ID_BITS-1:0] l1_req1_id,
  input  logic l1_credit1,
  output logic l1_req2_valid,
  output logic [56:0] l1_req2_data,
  output logic [L1_ID_BITS-1:0] l1_req2_id,
  input  logic l1_credit2,
  output logic l1_req3_valid,
  output logic [56:0] l1_req3_data,
  output logic [L1_ID_BITS-1:0] l1_req3_id,
  input  logic l1_credit3,
  output logic l1_req4_valid,
  output logic [56:0] l1_req4_data,
  output logic [L1_ID_BITS-1:0] l1_req4_id,
  input  logic l1_credit4,
  output logic l1_req5_valid,
  output logic [56:0] l1_req5_data,
  output logic [L1_ID_BITS-1:0] l1_req5_id,
  input  logic l1_credit5,
  output logic l1_req6_valid,
  output logic [56:0] l1_req6_data,
  output logic [L1_ID_BITS-1:0] l1_req6_id,
  input  logic l1_credit6,
  output logic l1_req7_valid,
  output logic [56:0] l1_req7_data,
  output logic [L1_ID_BITS-1:0] l1_req7_id,
  input  logic l1_credit7,
  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // The recent ops cover an element from its send until the slices' relayed oldest id shows it.
  localparam int RECENT_STAGES = 6;
  localparam int TRACK_DEPTH = 16;
  localparam logic [31:0] VERDICT_WINDOW = 32'd6;

  // The queue and commit flags are a cycle old when disp_ready is worked out from them, and
  // up to two ops can be accepted in between, so their limits are taken two ids early. The
  // in-flight flags lag two cycles more, so theirs is taken four ids early.
  localparam logic [SEQ_BITS-1:0] QUEUE_FAR = SEQ_BITS'(62);
  localparam logic [SEQ_BITS-1:0] FLIGHT_FAR = SEQ_BITS'(60);
  localparam logic [SEQ_BITS-1:0] COMMIT_FAR = SEQ_BITS'(126);

  // The ops from the commit boundary to the youngest span at most 128 ids, so killed ids are
  // kept by their low seven bits.
  localparam int ID_SLOTS = 128;

  logic core_rst_n;
  logic reg_rst_sync_n;

  // op queue
  op_t op;
  logic disp_accept;
  logic opq_room;
  logic ready_next;
  logic [SEQ_BITS-1:0] next_seq;
  logic opq_oldest_valid;
  logic [SEQ_BITS-1:0] opq_oldest_seq;
  logic [OPQ_ENTRIES-1:0] disp_write;
  logic disp_indexed;
  logic protocol_error;
  logic protocol_event;
  logic [7:0] lookup_index;
  logic lookup_wait;
  logic train_down_valid;
  logic [7:0] train_down_index;
  logic [OPQ_ENTRIES-1:0] entry_valid;
  logic [OPQ_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq;
  logic [OPQ_ENTRIES-1:0] entry_store;
  logic [OPQ_ENTRIES-1:0][1:0] entry_mode;
  logic [OPQ_ENTRIES-1:0][1:0] entry_eew;
  logic [OPQ_ENTRIES-1:0][1:0] entry_ieew;
  logic [OPQ_ENTRIES-1:0][6:0] entry_vlm1;
  logic [OPQ_ENTRIES-1:0] entry_base_valid;
  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_base;
  logic [OPQ_ENTRIES-1:0] entry_stride_valid;
  logic [OPQ_ENTRIES-1:0][ADDR_BITS:0] entry_stride;
  logic [OPQ_ENTRIES-1:0] entry_range_valid;
  logic [OPQ_ENTRIES-1:0] entry_range_empty;
  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_low;
  logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_high;
  logic [OPQ_ENTRIES-1:0] entry_in_range;
  logic [OPQ_ENTRIES-1:0] entry_issued;
  logic [OPQ_ENTRIES-1:0] entry_agen_done;
  logic [OPQ_ENTRIES-1:0] entry_predict_wait;
  logic [OPQ_ENTRIES-1:0][7:0] entry_lwt_index;

  // coarse checker and range unit
  logic [OPQ_ENTRIES-1:0] issue_grant;
  logic issue_ahead;
  logic [OPQ_ENTRIES-1:0] held_set;
  logic [OPQ_ENTRIES-1:0] overlap_set;
  logic [OPQ_ENTRIES-1:0][OPQ_ENTRIES-1:0] age;
  logic squash_possible;
  logic flush_pending;
  logic kill_valid_next;
  logic [SEQ_BITS-1:0] kill_seq_next;
  logic [OPQ_ENTRIES-1:0] kill_mask_next;

  // kill copies
  logic opq_kill_valid;
  logic [OPQ_ENTRIES-1:0] opq_kill_mask;
  logic range_kill_valid;
  logic [OPQ_ENTRIES-1:0] range_kill_mask;
  logic agu_kill_valid;
  logic [SEQ_BITS-1:0] agu_kill_seq;
  logic [OPQ_ENTRIES-1:0] agu_kill_mask;
  logic index_kill_valid;
  logic [SEQ_BITS-1:0] index_kill_seq;
  logic slice_kill_valid;
  logic [SEQ_BITS-1:0] slice_kill_seq;
  logic [7:0] squash_lwt_index;
  logic [OPQ_ENTRIES-1:0] range_start;
  logic resolve_valid;
  logic [2:0] resolve_entry;
  logic resolve_store;
  logic [ADDR_BITS-1:0] resolve_low;
  logic [ADDR_BITS-1:0] resolve_high;
  logic predict_enable;

  // index buffer
  logic expect_room;
  logic [1:0] slot_valid;
  logic [1:0] slot_ready;
  logic [1:0][SEQ_BITS-1:0] slot_seq;
  logic [1:0][ADDR_BITS+1:0] slot_min;
  logic [1:0][ADDR_BITS+1:0] slot_max;
  logic [1:0][1023:0] slot_data;
  logic release_valid;
  logic [SEQ_BITS-1:0] release_seq;

  // address generation and crossbar
  logic issue_free;
  logic [LANES-1:0] lane_sent;
  logic [LANES-1:0] lane_pending;
  logic [LANES-1:0][LINE_BITS-1:0] lane_line;
  logic [LANES-1:0] lane_pending_next;
  logic [LANES-1:0][SLICES-1:0] lane_target_next;
  logic [LANES-1:0][7:0] lane_mask;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;
  logic [SEQ_BITS-1:0] lane_seq;
  logic lane_store;
  logic split_pending;
  logic split_valid;
  logic agen_done_valid;
  logic [2:0] agen_done_entry;
  logic group_valid;
  logic first_group;
  logic [SEQ_BITS-1:0] group_seq;
  logic group_store;

  // slice interface
  logic [SLICES-1:0] elem_valid;
  logic [SLICES-1:0] elem_store;
  logic [SLICES-1:0][SEQ_BITS-1:0] elem_seq;
  logic [SLICES-1:0][INDEX_BITS-1:0] elem_index;
  logic [SLICES-1:0][LINE_BITS-1:0] elem_addr;
  logic [SLICES-1:0][7:0] elem_mask;
  logic [SLICES-1:0] elem_credit;
  logic [SLICES-1:0] verdict_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] verdict_seq;
  logic [SLICES-1:0] verdict_store;
  logic [SLICES-1:0] verdict_wait;
  logic [SLICES-1:0] oldest_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] oldest_seq;
  logic [SLICES-1:0] verdict_valid_q;
  logic [SLICES-1:0][SEQ_BITS-1:0] verdict_seq_q;
  logic [SLICES-1:0] verdict_store_q;
  logic [SLICES-1:0] verdict_wait_q;
  logic [SLICES-1:0] oldest_valid_q;
  logic [SLICES-1:0][SEQ_BITS-1:0] oldest_seq_q;
  logic [SLICES-1:0][3:0] slice_scan_out;

  // commit boundary and dispatch window
  logic [SEQ_BITS-1:0] commit_seq;
  logic settle_kill_valid;
  logic [SEQ_BITS-1:0] settle_kill_seq;
  logic [ID_SLOTS-1:0] id_killed;
  logic [ID_SLOTS-1:0] kill_span;
  logic [ID_SLOTS-1:0] accept_slot;
  logic settle_step;
  logic [SEQ_BITS-1:0] slice_commit_seq;
  logic flight_accept;
  logic [SEQ_BITS-1:0] flight_seq;
  logic lane_far;
  logic [RECENT_STAGES-1:0] recent_far;
  logic [SLICES-1:0] slice_far;
  logic [SLICES-1:0] relay_oldest_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] relay_oldest_seq;
  logic queue_far;
  logic flight_far;
  logic commit_far;
  logic [RECENT_STAGES-1:0] recent_valid;
  logic [RECENT_STAGES-1:0][SEQ_BITS-1:0] recent_seq;
  logic [3:0] check_count;
  logic [3:0] wait_count;
  logic [3:0] check_events;
  logic [3:0] wait_events;

  // synchronize both resets, then use them synchronously
  vlsq_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n)
  );

  vlsq_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_rst_sync_n)
  );

  // Register the dispatch ready. It is worked out for the next cycle from flags registered a
  // cycle earlier, as if an op were accepted now and no entry were freed by a kill, and it
  // drops for the cycles in which a kill may be applied.
  assign op = disp_op;
  assign disp_accept = disp_valid & disp_ready;
  assign ready_next = opq_room & expect_room & ~queue_far & ~flight_far & ~commit_far & ~squash_possible & ~commit_flush & ~flush_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= ready_next;
    end
  end

  // Ops whose elements have left the crossbar stay in the window until the slices report them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[RECENT_STAGES-2:0], |lane_sent};
    end
  end

  always_ff @(posedge clk) begin
    recent_seq <= {recent_seq[RECENT_STAGES-2:0], lane_seq};
  end

  // Flag an op in the queue, or the commit boundary, that dispatch is getting too far ahead of.
  // The slices compare commit_seq modulo 256, so it must never lag dispatch by 128 or more.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_far <= 1'b0;
      commit_far <= 1'b0;
    end else begin
      queue_far <= opq_oldest_valid && SEQ_BITS'(next_seq - opq_oldest_seq) >= QUEUE_FAR;
      commit_far <= SEQ_BITS'(next_seq - commit_seq) >= COMMIT_FAR;
    end
  end

  // Flag the ops in flight that are too far behind, each by its own register, and OR the flags
  // a cycle later. The count is kept by the crossbar from a registered accept, which gives the
  // op queue's count of the cycle before over a single wire. The slices' oldest ids are relayed
  // once, because their capture registers lie along the whole long leg, and the relay is as
  // old as the count. Second chunks still waiting in the lanes count too, because their op can
  // already have left the op queue.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flight_accept <= 1'b0;
      flight_seq <= '0;
      lane_far <= 1'b0;
      recent_far <= '0;
      slice_far <= '0;
      relay_oldest_valid <= '0;
      flight_far <= 1'b0;
    end else begin
      flight_accept <= disp_accept;
      flight_seq <= flight_seq + SEQ_BITS'(flight_accept);
      lane_far <= (|lane_pending || split_pending) && SEQ_BITS'(flight_seq - lane_seq) >= FLIGHT_FAR;
      for (int r = 0; r < RECENT_STAGES; r++) begin
        recent_far[r] <= recent_valid[r] && SEQ_BITS'(flight_seq - recent_seq[r]) >= FLIGHT_FAR;
      end
      relay_oldest_valid <= oldest_valid_q;
      for (int s = 0; s < SLICES; s++) begin
        slice_far[s] <= relay_oldest_valid[s] && SEQ_BITS'(flight_seq - relay_oldest_seq[s]) >= FLIGHT_FAR;
      end
      flight_far <= lane_far | |recent_far | |slice_far;
    end
  end

  always_ff @(posedge clk) begin
    relay_oldest_seq <= oldest_seq_q;
  end

  // Mark every id that a kill takes, and clear the mark when the id is given out again. A kill
  // applies in a cycle with no dispatch and takes the ids from kill_seq up to next_seq, which is
  // every slot when kill_seq lies 128 ids below next_seq and the low seven bits are equal. The
  // mark is cleared a cycle after the accept, from the registered copy, to keep the load off the
  // dispatch port, so a kill in that cycle must win over the clear.
  function automatic logic [ID_SLOTS-1:0] at_or_above(input logic [6:0] value);
    logic [7:0] group_above;
    logic [7:0] group_equal;
    logic [15:0] low_at_or_above;
    logic [ID_SLOTS-1:0] result;
    for (int g = 0; g < 8; g++) begin
      group_above[g] = 3'(g) > value[6:4];
      group_equal[g] = 3'(g) == value[6:4];
    end
    for (int j = 0; j < 16; j++) begin
      low_at_or_above[j] = 4'(j) >= value[3:0];
    end
    for (int i = 0; i < ID_SLOTS; i++) begin
      result[i] = group_above[i / 16] | (group_equal[i / 16] & low_at_or_above[i % 16]);
    end
    return result;
  endfunction

  always_comb begin
    logic [ID_SLOTS-1:0] from_kill;
    logic [ID_SLOTS-1:0] from_next;
    from_kill = at_or_above(settle_kill_seq[6:0]);
    from_next = at_or_above(next_seq[6:0]);
    if (settle_kill_seq == next_seq - SEQ_BITS'(ID_SLOTS)) begin
      kill_span = '1;
    end else if (settle_kill_seq[6:0] <= next_seq[6:0]) begin
      kill_span = from_kill & ~from_next;
    end else begin
      kill_span = from_kill | ~from_next;
    end
    for (int i = 0; i < ID_SLOTS; i++) begin
      accept_slot[i] = flight_accept && flight_seq[6:0] == 7'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_kill_valid <= 1'b0;
      id_killed <= '0;
    end else begin
      settle_kill_valid <= kill_valid_next;
      id_killed <= (id_killed & ~accept_slot) | ({ID_SLOTS{settle_kill_valid}} & kill_span);
    end
  end

  always_ff @(posedge clk) begin
    settle_kill_seq <= kill_seq_next;
  end

  // Move the commit boundary on a commit, and otherwise over one killed id a cycle. Commits never
  // name a killed op, so once every op past the last commit is flushed or squashed nothing else
  // moves it, and the commit lag would stall dispatch for good. Stepping over killed ids is safe
  // because the slices use the boundary only to drain stores, and killed stores are marked.
  assign settle_step = commit_seq != next_seq && !(flight_accept && commit_seq == flight_seq) && id_killed[commit_seq[6:0]];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_seq <= '0;
    end else if (commit_valid) begin
      commit_seq <= commit_id + SEQ_BITS'(1);
    end else if (settle_step) begin
      commit_seq <= commit_seq + SEQ_BITS'(1);
    end
  end

  // The slices take the boundary a cycle later from a register of their own, which can sit at
  // the foot of the short leg, since the port and slice 7 are too far apart for one cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_commit_seq <= '0;
    end else begin
      slice_commit_seq <= commit_seq;
    end
  end

  vlsq_opq u_opq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .disp_accept(disp_accept),
    .disp_op(op),
    .room_next(opq_room),
    .next_seq(next_seq),
    .oldest_valid(opq_oldest_valid),
    .oldest_seq(opq_oldest_seq),
    .disp_write(disp_write),
    .disp_indexed(disp_indexed),
    .protocol_error(protocol_error),
    .wb0_valid(wb0_valid),
    .wb0_tag(wb0_tag),
    .wb0_data(wb0_data),
    .wb1_valid(wb1_valid),
    .wb1_tag(wb1_tag),
    .wb1_data(wb1_data),
    .kill_valid(opq_kill_valid),
    .kill_mask(opq_kill_mask),
    .range_start(range_start),
    .range_write(resolve_valid),
    .range_entry(resolve_entry),
    .range_low(resolve_low),
    .range_high(resolve_high),
    .issue_grant(issue_grant),
    .issue_ahead(issue_ahead),
    .held_set(held_set),
    .overlap_set(overlap_set),
    .agen_done_valid(agen_done_valid),
    .agen_done_entry(agen_done_entry),
    .lookup_index(lookup_index),
    .lookup_wait(lookup_wait),
    .train_down_valid(train_down_valid),
    .train_down_index(train_down_index),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_mode(entry_mode),
    .entry_eew(entry_eew),
    .entry_ieew(entry_ieew),
    .entry_vlm1(entry_vlm1),
    .entry_base_valid(entry_base_valid),
    .entry_base(entry_base),
    .entry_stride_valid(entry_stride_valid),
    .entry_stride(entry_stride),
    .entry_range_valid(entry_range_valid),
    .entry_range_empty(entry_range_empty),
    .entry_low(entry_low),
    .entry_high(entry_high),
    .entry_in_range(entry_in_range),
    .entry_issued(entry_issued),
    .entry_agen_done(entry_agen_done),
    .entry_predict_wait(entry_predict_wait),
    .entry_lwt_index(entry_lwt_index)
  );

  vlsq_coarse u_coarse (
    .clk(clk),
    .rst_n(core_rst_n),
    .disp_write(disp_write),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_range_valid(entry_range_valid),
    .entry_range_empty(entry_range_empty),
    .entry_low(entry_low),
    .entry_high(entry_high),
    .entry_issued(entry_issued),
    .entry_predict_wait(entry_predict_wait),
    .entry_lwt_index(entry_lwt_index),
    .predict_enable(predict_enable),
    .resolve_valid(resolve_valid),
    .resolve_entry(resolve_entry),
    .resolve_store(resolve_store),
    .resolve_low(resolve_low),
    .resolve_high(resolve_high),
    .issue_free(issue_free),
    .issue_grant(issue_grant),
    .issue_ahead(issue_ahead),
    .held_set(held_set),
    .overlap_set(overlap_set),
    .age(age),
    .commit_flush(commit_flush & core_rst_n),
    .commit_flush_id(commit_flush_id),
    .squash_possible(squash_possible),
    .flush_pending(flush_pending),
    .kill_valid_next(kill_valid_next),
    .kill_seq_next(kill_seq_next),
    .kill_mask_next(kill_mask_next),
    .squash_valid(squash_valid),
    .squash_id(squash_id),
    .squash_lwt_index(squash_lwt_index),
    .safe_valid(squash_safe_valid),
    .safe_id(squash_safe_id)
  );

  // Copy the kill for each unit and once for the slices, to keep the load on each register
  // small. The slices' copy is a single register fanned out to all eight.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      opq_kill_valid <= 1'b0;
      range_kill_valid <= 1'b0;
      agu_kill_valid <= 1'b0;
      index_kill_valid <= 1'b0;
      slice_kill_valid <= 1'b0;
    end else begin
      opq_kill_valid <= kill_valid_next;
      range_kill_valid <= kill_valid_next;
      agu_kill_valid <= kill_valid_next;
      index_kill_valid <= kill_valid_next;
      slice_kill_valid <= kill_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    opq_kill_mask <= kill_mask_next;
    range_kill_mask <= kill_mask_next;
    agu_kill_seq <= kill_seq_next;
    agu_kill_mask <= kill_mask_next;
    index_kill_seq <= kill_seq_next;
    slice_kill_seq <= kill_seq_next;
  end

  vlsq_range u_range (
    .clk(clk),
    .rst_n(core_rst_n),
    .entry_valid(entry_valid),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_mode(entry_mode),
    .entry_eew(entry_eew),
    .entry_vlm1(entry_vlm1),
    .entry_base_valid(entry_base_valid),
    .entry_base(entry_base),
    .entry_stride_valid(entry_stride_valid),
    .entry_stride(entry_stride),
    .entry_range_valid(entry_range_valid),
    .entry_in_range(entry_in_range),
    .age(age),
    .index_ready(slot_ready),
    .index_seq(slot_seq),
    .index_min(slot_min),
    .index_max(slot_max),
    .kill_valid(range_kill_valid),
    .kill_mask(range_kill_mask),
    .range_start(range_start),
    .resolve_valid(resolve_valid),
    .resolve_entry(resolve_entry),
    .resolve_store(resolve_store),
    .resolve_low(resolve_low),
    .resolve_high(resolve_high)
  );

  vlsq_idxbuf u_idxbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .disp_indexed(disp_indexed),
    .disp_seq(next_seq),
    .disp_ieew(op.ieew),
    .disp_vlm1(op.vlm1),
    .expect_room(expect_room),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .kill_valid(index_kill_valid),
    .kill_seq(index_kill_seq),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_seq(slot_seq),
    .slot_min(slot_min),
    .slot_max(slot_max),
    .slot_data(slot_data),
    .release_valid(release_valid),
    .release_seq(release_seq)
  );

  vlsq_lwt u_lwt (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lookup_index(lookup_index),
    .lookup_wait(lookup_wait),
    .up_valid(squash_valid),
    .up_index(squash_lwt_index),
    .down_valid(train_down_valid),
    .down_index(train_down_index)
  );

  vlsq_agu u_agu (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_grant(issue_grant),
    .issue_free(issue_free),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_mode(entry_mode),
    .entry_eew(entry_eew),
    .entry_ieew(entry_ieew),
    .entry_vlm1(entry_vlm1),
    .entry_base(entry_base),
    .entry_stride(entry_stride),
    .kill_valid(agu_kill_valid),
    .kill_seq(agu_kill_seq),
    .kill_mask(agu_kill_mask),
    .slot_valid(slot_valid),
    .slot_seq(slot_seq),
    .slot_data(slot_data),
    .release_valid(release_valid),
    .release_seq(release_seq),
    .lane_sent(lane_sent),
    .lane_pending(lane_pending),
    .lane_line(lane_line),
    .lane_pending_next(lane_pending_next),
    .lane_target_next(lane_target_next),
    .lane_mask(lane_mask),
    .lane_index(lane_index),
    .lane_seq(lane_seq),
    .lane_store(lane_store),
    .split_pending(split_pending),
    .split_valid(split_valid),
    .agen_done_valid(agen_done_valid),
    .agen_done_entry(agen_done_entry),
    .group_valid(group_valid),
    .first_group(first_group),
    .group_seq(group_seq),
    .group_store(group_store)
  );

  vlsq_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_pending_next(lane_pending_next),
    .lane_target_next(lane_target_next),
    .lane_line(lane_line),
    .lane_mask(lane_mask),
    .lane_index(lane_index),
    .lane_seq(lane_seq),
    .lane_store(lane_store),
    .lane_sent(lane_sent),
    .elem_valid(elem_valid),
    .elem_store(elem_store),
    .elem_seq(elem_seq),
    .elem_index(elem_index),
    .elem_addr(elem_addr),
    .elem_mask(elem_mask),
    .elem_credit(elem_credit),
    .verdict_valid(verdict_valid),
    .verdict_seq(verdict_seq),
    .verdict_store(verdict_store),
    .verdict_wait(verdict_wait),
    .oldest_valid(oldest_valid),
    .oldest_seq(oldest_seq),
    .verdict_valid_q(verdict_valid_q),
    .verdict_seq_q(verdict_seq_q),
    .verdict_store_q(verdict_store_q),
    .verdict_wait_q(verdict_wait_q),
    .oldest_valid_q(oldest_valid_q),
    .oldest_seq_q(oldest_seq_q)
  );

  // count protocol errors a cycle after dispatch, to keep the port out of the counter
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      protocol_event <= 1'b0;
    end else begin
      protocol_event <= protocol_error;
    end
  end

  // Count verdicts and waits for the registers. The counts are registered twice, since the
  // crossbar and the register block lie at either end of the short leg.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_count <= '0;
      wait_count <= '0;
      check_events <= '0;
      wait_events <= '0;
    end else begin
      logic [3:0] checks;
      logic [3:0] waits;
      checks = '0;
      waits = '0;
      for (int s = 0; s < SLICES; s++) begin
        logic load_wait;
        load_wait = verdict_valid_q[s] & verdict_wait_q[s] & ~verdict_store_q[s];
        checks = checks + 4'(verdict_valid_q[s]);
        waits = waits + 4'(load_wait);
      end
      check_count <= checks;
      wait_count <= waits;
      check_events <= check_count;
      wait_events <= wait_count;
    end
  end

  vlsq_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .squash_event(squash_valid),
    .check_events(check_events),
    .wait_events(wait_events),
    .protocol_error_event(protocol_event),
    .flush_event(flush_pending),
    .predict_enable(predict_enable)
  );

  // bank slices, each chain threaded through its own four slice chains
  vlsq_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out(slice_scan_out[0]),
    .elem_valid(elem_valid[0]),
    .elem_store(elem_store[0]),
    .elem_seq(elem_seq[0]),
    .elem_index(elem_index[0]),
    .elem_addr(elem_addr[0]),
    .elem_mask(elem_mask[0]),
    .elem_credit(elem_credit[0]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[0]),
    .verdict_seq(verdict_seq[0]),
    .verdict_store(verdict_store[0]),
    .verdict_wait(verdict_wait[0]),
    .oldest_valid(oldest_valid[0]),
    .oldest_seq(oldest_seq[0]),
    .l1_credit(l1_credit0),
    .l1_req_valid(l1_req0_valid),
    .l1_req_data(l1_req0_data),
    .l1_req_id(l1_req0_id)
  );

  vlsq_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out(slice_scan_out[1]),
    .elem_valid(elem_valid[1]),
    .elem_store(elem_store[1]),
    .elem_seq(elem_seq[1]),
    .elem_index(elem_index[1]),
    .elem_addr(elem_addr[1]),
    .elem_mask(elem_mask[1]),
    .elem_credit(elem_credit[1]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[1]),
    .verdict_seq(verdict_seq[1]),
    .verdict_store(verdict_store[1]),
    .verdict_wait(verdict_wait[1]),
    .oldest_valid(oldest_valid[1]),
    .oldest_seq(oldest_seq[1]),
    .l1_credit(l1_credit1),
    .l1_req_valid(l1_req1_valid),
    .l1_req_data(l1_req1_data),
    .l1_req_id(l1_req1_id)
  );

  vlsq_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out(slice_scan_out[2]),
    .elem_valid(elem_valid[2]),
    .elem_store(elem_store[2]),
    .elem_seq(elem_seq[2]),
    .elem_index(elem_index[2]),
    .elem_addr(elem_addr[2]),
    .elem_mask(elem_mask[2]),
    .elem_credit(elem_credit[2]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[2]),
    .verdict_seq(verdict_seq[2]),
    .verdict_store(verdict_store[2]),
    .verdict_wait(verdict_wait[2]),
    .oldest_valid(oldest_valid[2]),
    .oldest_seq(oldest_seq[2]),
    .l1_credit(l1_credit2),
    .l1_req_valid(l1_req2_valid),
    .l1_req_data(l1_req2_data),
    .l1_req_id(l1_req2_id)
  );

  vlsq_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out(slice_scan_out[3]),
    .elem_valid(elem_valid[3]),
    .elem_store(elem_store[3]),
    .elem_seq(elem_seq[3]),
    .elem_index(elem_index[3]),
    .elem_addr(elem_addr[3]),
    .elem_mask(elem_mask[3]),
    .elem_credit(elem_credit[3]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[3]),
    .verdict_seq(verdict_seq[3]),
    .verdict_store(verdict_store[3]),
    .verdict_wait(verdict_wait[3]),
    .oldest_valid(oldest_valid[3]),
    .oldest_seq(oldest_seq[3]),
    .l1_credit(l1_credit3),
    .l1_req_valid(l1_req3_valid),
    .l1_req_data(l1_req3_data),
    .l1_req_id(l1_req3_id)
  );

  vlsq_slice u_slice4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out(slice_scan_out[4]),
    .elem_valid(elem_valid[4]),
    .elem_store(elem_store[4]),
    .elem_seq(elem_seq[4]),
    .elem_index(elem_index[4]),
    .elem_addr(elem_addr[4]),
    .elem_mask(elem_mask[4]),
    .elem_credit(elem_credit[4]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[4]),
    .verdict_seq(verdict_seq[4]),
    .verdict_store(verdict_store[4]),
    .verdict_wait(verdict_wait[4]),
    .oldest_valid(oldest_valid[4]),
    .oldest_seq(oldest_seq[4]),
    .l1_credit(l1_credit4),
    .l1_req_valid(l1_req4_valid),
    .l1_req_data(l1_req4_data),
    .l1_req_id(l1_req4_id)
  );

  vlsq_slice u_slice5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out(slice_scan_out[5]),
    .elem_valid(elem_valid[5]),
    .elem_store(elem_store[5]),
    .elem_seq(elem_seq[5]),
    .elem_index(elem_index[5]),
    .elem_addr(elem_addr[5]),
    .elem_mask(elem_mask[5]),
    .elem_credit(elem_credit[5]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[5]),
    .verdict_seq(verdict_seq[5]),
    .verdict_store(verdict_store[5]),
    .verdict_wait(verdict_wait[5]),
    .oldest_valid(oldest_valid[5]),
    .oldest_seq(oldest_seq[5]),
    .l1_credit(l1_credit5),
    .l1_req_valid(l1_req5_valid),
    .l1_req_data(l1_req5_data),
    .l1_req_id(l1_req5_id)
  );

  vlsq_slice u_slice6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out(slice_scan_out[6]),
    .elem_valid(elem_valid[6]),
    .elem_store(elem_store[6]),
    .elem_seq(elem_seq[6]),
    .elem_index(elem_index[6]),
    .elem_addr(elem_addr[6]),
    .elem_mask(elem_mask[6]),
    .elem_credit(elem_credit[6]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[6]),
    .verdict_seq(verdict_seq[6]),
    .verdict_store(verdict_store[6]),
    .verdict_wait(verdict_wait[6]),
    .oldest_valid(oldest_valid[6]),
    .oldest_seq(oldest_seq[6]),
    .l1_credit(l1_credit6),
    .l1_req_valid(l1_req6_valid),
    .l1_req_data(l1_req6_data),
    .l1_req_id(l1_req6_id)
  );

  vlsq_slice u_slice7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out(slice_scan_out[7]),
    .elem_valid(elem_valid[7]),
    .elem_store(elem_store[7]),
    .elem_seq(elem_seq[7]),
    .elem_index(elem_index[7]),
    .elem_addr(elem_addr[7]),
    .elem_mask(elem_mask[7]),
    .elem_credit(elem_credit[7]),
    .kill_valid(slice_kill_valid),
    .kill_seq(slice_kill_seq),
    .commit_seq(slice_commit_seq),
    .verdict_valid(verdict_valid[7]),
    .verdict_seq(verdict_seq[7]),
    .verdict_store(verdict_store[7]),
    .verdict_wait(verdict_wait[7]),
    .oldest_valid(oldest_valid[7]),
    .oldest_seq(oldest_seq[7]),
    .l1_credit(l1_credit7),
    .l1_req_valid(l1_req7_valid),
    .l1_req_data(l1_req7_data),
    .l1_req_id(l1_req7_id)
  );

  // each chain leaves through the last chain of its slice
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      scan_out[i] = slice_scan_out[i][3];
    end
    scan_out[8] = 1'b0;
  end

  // The register-port chain (scan_in[8]) is stitched by scan insertion, so the RTL leaves it open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan = scan_in[8];

  // Check only after three cycles of reset. Every flop can start random, the reset pipeline
  // included, and fake a reset of up to two cycles. Two-state variables start at 0.
  bit [1:0] reset_history;
  bit checks_on;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], !core_rst_n};
    if (!core_rst_n && reset_history == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  // assertion state
  logic [31:0] cycle;
  logic [31:0] lane_birth;
  logic kill_seen;
  logic [SEQ_BITS-1:0] kill_seen_seq;
  logic [SLICES-1:0][TRACK_DEPTH-1:0][SEQ_BITS-1:0] track_seq;
  logic [SLICES-1:0][TRACK_DEPTH-1:0][31:0] track_birth;
  logic [SLICES-1:0][TRACK_DEPTH-1:0] track_timed;
  logic [SLICES-1:0][TRACK_DEPTH-1:0] track_killed;
  logic [SLICES-1:0][TRACK_DEPTH-1:0] track_credited;
  logic [SLICES-1:0][TRACK_DEPTH-1:0][31:0] track_credit_cycle;
  logic [SLICES-1:0][3:0] track_head;
  logic [SLICES-1:0][3:0] track_tail;
  logic [SLICES-1:0][3:0] track_credit;
  logic [SLICES-1:0][4:0] track_count;
  logic [SLICES-1:0] credit_seen;
  logic [LANES-1:0][SLICES-1:0] lane_target;
  logic [SLICES-1:0][2:0] credits_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cycle <= '0;
      kill_seen <= 1'b0;
    end else begin
      cycle <= cycle + 32'd1;
      kill_seen <= slice_kill_valid;
    end
    kill_seen_seq <= slice_kill_seq;
    if (group_valid || split_valid) begin
      lane_birth <= cycle;
    end
  end

  // squash, store issue, dispatch window and lane checks
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_on) begin
      logic older_pending;
      logic window_wide;
      older_pending = 1'b0;
      window_wide = 1'b0;
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        logic [SEQ_BITS-1:0] distance;
        distance = next_seq - entry_seq[i];
        if (entry_valid[i] && older(entry_seq[i], group_seq) && !entry_agen_done[i]) begin
          older_pending = 1'b1;
        end
        if (entry_valid[i] && (distance == '0 || distance > SEQ_BITS'(64))) begin
          window_wide = 1'b1;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        logic [SEQ_BITS-1:0] distance;
        distance = next_seq - oldest_seq_q[s];
        if (oldest_valid_q[s] && (distance == '0 || distance > SEQ_BITS'(64))) begin
          window_wide = 1'b1;
        end
      end
      if (commit_valid) begin
        a_commit_not_settled: assert (at_or_younger(commit_id, commit_seq))
          else $error("commit_id %0d is behind the boundary %0d of committed and killed ops", commit_id, commit_seq);
      end
      if (disp_accept) begin
        a_commit_window: assert (!older(next_seq, commit_seq) && next_seq != commit_seq + SEQ_BITS'(ID_SLOTS))
          else $error("op %0d accepted 128 or more ids past the commit boundary %0d", next_seq, commit_seq);
      end
      if (settle_kill_valid) begin
        a_no_dispatch_at_kill: assert (!disp_accept)
          else $error("op %0d accepted in the cycle a kill is applied", next_seq);
      end
      if (squash_valid) begin
        a_squash_not_committed: assert (!older(squash_id, commit_seq))
          else $error("squash_id %0d names a committed op (commit_seq %0d)", squash_id, commit_seq);
      end
      if (first_group && group_store) begin
        a_store_after_older_agen: assert (!older_pending)
          else $error("store %0d starts before an older op finished address generation", group_seq);
      end
      a_dispatch_window: assert (!window_wide)
        else $error("an op with state is more than 64 ids behind %0d", next_seq);
      if (kill_seen && (|lane_pending || split_pending)) begin
        a_lanes_not_killed: assert (!at_or_younger(lane_seq, kill_seen_seq))
          else $error("lane holds killed op %0d after the kill of %0d", lane_seq, kill_seen_seq);
      end
    end
  end

  // Check that each slice holding an element credit is sent the lowest lane of a new group, or
  // of its second chunks, for it in the cycle after they are loaded.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !checks_on) begin
      credit_seen <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credits_held[s] <= 3'(ELEM_CREDITS);
      end
    end else begin
      logic [SLICES-1:0] send_missed;
      send_missed = '0;
      credit_seen <= elem_credit;
      for (int s = 0; s < SLICES; s++) begin
        logic [LANES-1:0] wanting;
        logic [LANES-1:0] lowest;
        credits_held[s] <= credits_held[s] + 3'(credit_seen[s]) - 3'(elem_valid[s]);
        for (int l = 0; l < LANES; l++) begin
          wanting[l] = lane_pending[l] & lane_target[l][s];
        end
        lowest = wanting & ~(wanting - LANES'(1));
        if (cycle == lane_birth + 32'd1 && wanting != '0 && (credits_held[s] != '0 || credit_seen[s])) begin
          send_missed[s] = !elem_valid[s] || (lane_sent & lowest) == '0;
        end
      end
      a_send_after_generation: assert (send_missed == '0)
        else $error("slices %b hold a credit and missed the first lane of a new group", send_missed);
    end
    lane_target <= lane_target_next;
  end

  // Track each element per slice in send order, and match the element credits, which the slice
  // returns in the same order, to mark the elements it took on arrival. An element sent the cycle
  // after generation and taken on arrival met no contention, so its verdict must be captured at
  // the top within seven cycles of generation (E7), for the op queue at E8. The slice checks
  // that an element is taken on arrival whenever no hold is in force.
  //
  // A killed element may end without a verdict. Its credit comes back when it leaves its input
  // slot, and its verdict, if it has one, 3 cycles later (the hold in E3 delays both), so no
  // verdict of its own can come once VERDICT_WINDOW cycles have passed since its credit. A killed
  // element at the head is retired then. What stays is at most the ELEM_CREDITS elements without
  // a credit and those credited in the last VERDICT_WINDOW cycles, so the track cannot fill.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !checks_on) begin
      track_head <= '0;
      track_tail <= '0;
      track_credit <= '0;
      track_count <= '0;
    end else begin
      logic [SLICES-1:0] order_bad;
      logic [SLICES-1:0] latency_bad;
      logic [SLICES-1:0] credit_bad;
      logic [SLICES-1:0] track_full;
      order_bad = '0;
      latency_bad = '0;
      credit_bad = '0;
      track_full = '0;
      for (int s = 0; s < SLICES; s++) begin
        logic [3:0] head;
        logic [4:0] count;
        logic found;
        head = track_head[s];
        count = track_count[s];
        found = 1'b0;
        if (slice_kill_valid) begin
          for (int e = 0; e < TRACK_DEPTH; e++) begin
            if (at_or_younger(track_seq[s][e], slice_kill_seq)) begin
              track_killed[s][e] <= 1'b1;
            end
          end
        end
        if (credit_seen[s]) begin
          credit_bad[s] = track_credit[s] == track_tail[s];
          if (cycle != track_birth[s][track_credit[s]] + 32'd4) begin
            track_timed[s][track_credit[s]] <= 1'b0;
          end
          track_credited[s][track_credit[s]] <= 1'b1;
          track_credit_cycle[s][track_credit[s]] <= cycle;
          track_credit[s] <= track_credit[s] + 4'd1;
        end
        if (verdict_valid_q[s]) begin
          for (int k = 0; k < TRACK_DEPTH; k++) begin
            if (!found && count != '0) begin
              if (!track_killed[s][head] || track_seq[s][head] == verdict_seq_q[s]) begin
                found = 1'b1;
                order_bad[s] = track_seq[s][head] != verdict_seq_q[s];
                latency_bad[s] = track_timed[s][head] && !track_killed[s][head] && cycle - track_birth[s][head] > 32'd7;
              end
              head = head + 4'd1;
              count = count - 5'd1;
            end
          end
          order_bad[s] = order_bad[s] | ~found;
        end
        for (int k = 0; k < TRACK_DEPTH; k++) begin
          if (count != '0 && track_killed[s][head] && track_credited[s][head]
              && cycle - track_credit_cycle[s][head] >= VERDICT_WINDOW) begin
            head = head + 4'd1;
            count = count - 5'd1;
          end
        end
        if (elem_valid[s]) begin
          track_full[s] = count == 5'(TRACK_DEPTH);
          track_seq[s][track_tail[s]] <= elem_seq[s];
          track_birth[s][track_tail[s]] <= lane_birth;
          track_timed[s][track_tail[s]] <= cycle == lane_birth + 32'd1;
          track_killed[s][track_tail[s]] <= slice_kill_valid && at_or_younger(elem_seq[s], slice_kill_seq);
          track_credited[s][track_tail[s]] <= 1'b0;
          track_tail[s] <= track_tail[s] + 4'd1;
          count = count + 5'd1;
        end
        track_head[s] <= head;
        track_count[s] <= count;
      end
      a_verdict_order: assert (order_bad == '0)
        else $error("verdicts out of send order from slices %b", order_bad);
      a_credit_order: assert (credit_bad == '0)
        else $error("element credits with no element outstanding from slices %b", credit_bad);
      a_verdict_latency: assert (latency_bad == '0)
        else $error("verdicts later than 8 cycles after generation from slices %b", latency_bad);
      a_track_room: assert (track_full == '0)
        else $error("element sent to slices %b with %0d elements tracked", track_full, TRACK_DEPTH);
    end
  end

endmodule
