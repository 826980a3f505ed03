// Bank slice

module vlsq_slice
  import vlsq_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input logic elem_valid,
  input logic elem_store,
  input logic [SEQ_BITS-1:0] elem_seq,
  input logic [INDEX_BITS-1:0] elem_index,
  input logic [LINE_BITS-1:0] elem_addr,
  input logic [7:0] elem_mask,
  output logic elem_credit,

  input logic kill_valid,
  input logic [SEQ_BITS-1:0] kill_seq,
  input logic [SEQ_BITS-1:0] commit_seq,

  output logic verdict_valid,
  output logic [SEQ_BITS-1:0] verdict_seq,
  output logic verdict_store,
  output logic verdict_wait,

  output logic oldest_valid,
  output logic [SEQ_BITS-1:0] oldest_seq,

  input logic l1_credit,
  output logic l1_req_valid,
  output logic [L1_DATA_BITS-1:0] l1_req_data,
  output logic [L1_ID_BITS-1:0] l1_req_id
);

  // scan chains are stitched in the layout
  assign scan_out = 4'b0;

  // reset, registered once more at the slice input
  logic reset_n_held;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_held <= rst_n;
  end

  assign reset = !reset_n_held;

  // boundary registers
  logic kill_now;
  logic [SEQ_BITS-1:0] kill_boundary;
  logic [SEQ_BITS-1:0] commit_boundary;
  logic credit_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_now <= 1'b0;
      commit_boundary <= '0;
      credit_back <= 1'b0;
    end else begin
      kill_now <= kill_valid;
      commit_boundary <= commit_seq;
      credit_back <= l1_credit;
    end
  end

  always_ff @(posedge clk) begin
    kill_boundary <= kill_seq;
  end

  // E2: input register and queue
  logic head_valid;
  logic head_dead;
  logic head_store;
  logic [SEQ_BITS-1:0] head_seq;
  logic [INDEX_BITS-1:0] head_index;
  logic [LINE_BITS-1:0] head_line;
  logic [7:0] head_mask;
  logic [TAG_BITS-1:0] head_tag;
  logic backlog;
  logic store_waiting;
  logic [SEQ_BITS-1:0] store_waiting_seq;
  logic take;

  vlsq_slice_input u_input (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .elem_valid(elem_valid),
    .elem_store(elem_store),
    .elem_seq(elem_seq),
    .elem_index(elem_index),
    .elem_addr(elem_addr),
    .elem_mask(elem_mask),
    .elem_credit(elem_credit),
    .kill_valid(kill_now),
    .kill_seq(kill_boundary),
    .head_valid(head_valid),
    .head_dead(head_dead),
    .head_store(head_store),
    .head_seq(head_seq),
    .head_index(head_index),
    .head_line(head_line),
    .head_mask(head_mask),
    .head_tag(head_tag),
    .backlog(backlog),
    .store_waiting(store_waiting),
    .store_waiting_seq(store_waiting_seq),
    .take(take)
  );

  // store-element buffer
  logic [STORE_ENTRIES-1:0] hits;
  logic [STORE_ENTRIES-1:0] below_tail;
  logic allocate;
  logic [5:0] tail;
  logic buffer_full;
  logic write_busy;
  logic [5:0] write_entry;
  logic drain_ready;
  logic [5:0] drain_entry;
  logic drain_launch;
  logic send_valid;
  logic [5:0] send_entry;
  logic [7:0] send_mask;
  logic [SEQ_BITS-1:0] send_seq;
  logic free_valid;
  logic [5:0] free_entry;
  logic free_generation;
  logic buffer_oldest_valid;
  logic [SEQ_BITS-1:0] buffer_oldest_seq;
  logic [STORE_ENTRIES-1:0] entry_valid;
  logic [STORE_ENTRIES-1:0] entry_killed;
  logic [STORE_ENTRIES-1:0] entry_generation;
  logic [SEQ_BITS-1:0] entry_seq [STORE_ENTRIES];

  vlsq_slice_store_buffer u_store_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .kill_valid(kill_now),
    .kill_seq(kill_boundary),
    .commit_seq(commit_boundary),
    .compare_tag(head_tag),
    .compare_mask(head_mask),
    .hits(hits),
    .below_tail(below_tail),
    .allocate(allocate),
    .allocate_seq(head_seq),
    .allocate_tag(head_tag),
    .allocate_mask(head_mask),
    .tail(tail),
    .full(buffer_full),
    .write_busy(write_busy),
    .write_entry(write_entry),
    .drain_ready(drain_ready),
    .drain_entry(drain_entry),
    .drain_launch(drain_launch),
    .send_valid(send_valid),
    .send_entry(send_entry),
    .send_mask(send_mask),
    .send_seq(send_seq),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_generation(free_generation),
    .oldest_valid(buffer_oldest_valid),
    .oldest_seq(buffer_oldest_seq),
    .entry_valid(entry_valid),
    .entry_killed(entry_killed),
    .entry_generation(entry_generation),
    .entry_seq(entry_seq)
  );

  // entry freed this cycle, removed from every hit vector in flight
  logic [STORE_ENTRIES-1:0] free_mask;

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_free
    assign free_mask[entry] = free_valid && free_entry == 6'(entry);
  end

  // pipeline stage registers
  logic e4_valid;
  logic e4_store;
  logic [SEQ_BITS-1:0] e4_seq;
  logic [INDEX_BITS-1:0] e4_index;
  logic [LINE_BITS-1:0] e4_line;
  logic [7:0] e4_mask;
  logic [5:0] e4_entry;
  logic [STORE_ENTRIES-1:0] e4_hits;

  logic e5_valid;
  logic e5_store;
  logic [SEQ_BITS-1:0] e5_seq;
  logic [INDEX_BITS-1:0] e5_index;
  logic [LINE_BITS-1:0] e5_line;
  logic [7:0] e5_mask;
  logic [5:0] e5_first;
  logic e5_first_live;
  logic [STORE_ENTRIES-1:0] e5_hits;

  logic e6_valid;
  logic e6_store;
  logic [SEQ_BITS-1:0] e6_seq;
  logic [INDEX_BITS-1:0] e6_index;
  logic [LINE_BITS-1:0] e6_line;
  logic [7:0] e6_mask;
  logic e6_second;
  logic [5:0] e6_target;
  logic e6_target_live;
  logic [STORE_ENTRIES-1:0] e6_hits;

  // tracker and port signals used across stages
  logic [5:0] tracker_used;
  logic tracker_launch;
  logic release_valid;
  logic [LINE_BITS-1:0] release_line;
  logic [7:0] release_mask;
  logic [SEQ_BITS-1:0] release_seq;
  logic [INDEX_BITS-1:0] release_index;
  logic release_cancel;
  logic [3:0] credit_count;

  // store buffer word: spare, element index, op id, line
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SEQ_BITS-1:0] ram_read_seq;
  logic [INDEX_BITS-1:0] ram_read_index;

  assign ram_read_seq = ram_read_data[LINE_BITS+:SEQ_BITS];
  assign ram_read_index = ram_read_data[LINE_BITS+SEQ_BITS+:INDEX_BITS];

  // E3: flow control
  logic head_live;
  logic e4_two_or_more;
  logic second_read_hazard;
  logic [5:0] loads_in_flight;
  logic tracker_room;
  logic head_blocked;

  assign head_live = head_valid && !head_dead;

  // Hold a load at E3 while the load in E4 has two or more hits. Its second read in E5
  // then never meets a first read in E4, and no stage after E3 ever stalls.
  assign second_read_hazard = e4_valid && !e4_store && e4_two_or_more;
  assign loads_in_flight = 6'(e4_valid && !e4_store) + 6'(e5_valid && !e5_store) + 6'(e6_valid && !e6_store);
  assign tracker_room = 7'(tracker_used) + 7'(loads_in_flight) < 7'(TRACKER_ENTRIES);

  always_comb begin
    if (head_store) begin
      head_blocked = buffer_full;
    end else begin
      head_blocked = second_read_hazard || !tracker_room;
    end
  end

  assign take = head_valid && (head_dead || !head_blocked);
  assign allocate = take && head_live && head_store;

  // E3 to E4
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= take && head_live;
    end
  end

  always_ff @(posedge clk) begin
    e4_store <= head_store;
    e4_seq <= head_seq;
    e4_index <= head_index;
    e4_line <= head_line;
    e4_mask <= head_mask;
    e4_entry <= tail;
    e4_hits <= hits & ~free_mask;
  end

  // E4: youngest hit and its read
  logic first_found;
  logic [5:0] first_entry;
  logic e4_read;
  logic e4_killed;
  logic [STORE_ENTRIES-1:0] first_onehot;

  vlsq_slice_youngest u_first (
    .hits(e4_hits),
    .below_tail(below_tail),
    .found(first_found),
    .entry(first_entry)
  );

  vlsq_slice_two_or_more u_two_or_more (
    .bits(64'(e4_hits)),
    .result(e4_two_or_more)
  );

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_first
    assign first_onehot[entry] = first_entry == 6'(entry);
  end

  assign e4_read = e4_valid && !e4_store && first_found;
  assign e4_killed = kill_now && at_or_younger(e4_seq, kill_boundary);

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid && !e4_killed;
    end
  end

  always_ff @(posedge clk) begin
    e5_store <= e4_store;
    e5_seq <= e4_seq;
    e5_index <= e4_index;
    e5_line <= e4_line;
    e5_mask <= e4_mask;
    e5_first <= first_entry;
    e5_first_live <= first_found && !(free_valid && free_entry == first_entry);
    e5_hits <= e4_hits & ~first_onehot & ~free_mask;
  end

  // E5: first confirmation, second read
  logic first_equal;
  logic second_found;
  logic [5:0] second_entry;
  logic e5_second_possible;
  logic e5_wait_first;
  logic e5_second;
  logic e5_killed;
  logic [5:0] e5_target;
  logic [STORE_ENTRIES-1:0] second_onehot;

  vlsq_slice_youngest u_second (
    .hits(e5_hits),
    .below_tail(below_tail),
    .found(second_found),
    .entry(second_entry)
  );

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_second
    assign second_onehot[entry] = second_entry == 6'(entry);
  end

  assign first_equal = ram_read_data[LINE_BITS-1:0] == e5_line;
  assign e5_second_possible = e5_valid && !e5_store && e5_first_live && second_found;
  assign e5_wait_first = e5_valid && !e5_store && e5_first_live && first_equal;
  assign e5_second = e5_second_possible && !first_equal;
  assign e5_killed = kill_now && at_or_younger(e5_seq, kill_boundary);
  assign e5_target = e5_second ? second_entry : e5_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid && !e5_killed;
    end
  end

  always_ff @(posedge clk) begin
    e6_store <= e5_store;
    e6_seq <= e5_seq;
    e6_index <= e5_index;
    e6_line <= e5_line;
    e6_mask <= e5_mask;
    e6_second <= e5_second;
    e6_target <= e5_target;
    e6_target_live <= (e5_wait_first || e5_second) && !(free_valid && free_entry == e5_target);
    e6_hits <= e5_hits & ~second_onehot & ~free_mask;
  end

  // E6: second confirmation and verdict
  logic second_equal;
  logic third_found;
  logic [5:0] third_entry;
  logic wait_on_store;
  logic [5:0] wait_entry;
  logic wait_generation;
  logic e6_killed;
  logic e6_load;
  logic e6_wait;
  logic e6_clear;
  logic e6_grant;

  vlsq_slice_youngest u_third (
    .hits(e6_hits),
    .below_tail(below_tail),
    .found(third_found),
    .entry(third_entry)
  );

  assign second_equal = ram_read_data[LINE_BITS-1:0] == e6_line;

  // look up both candidates ahead of the compare, which arrives late from the RAM
  logic target_generation;
  logic target_freed;
  logic third_generation;
  logic third_freed;
  logic wait_freed;

  assign target_generation = entry_generation[e6_target];
  assign target_freed = free_valid && free_entry == e6_target;
  assign third_generation = entry_generation[third_entry];
  assign third_freed = free_valid && free_entry == third_entry;

  // a second hit that proved false leaves the third, unconfirmed
  always_comb begin
    if (e6_second && !second_equal) begin
      wait_on_store = e6_target_live && third_found;
      wait_entry = third_entry;
      wait_generation = third_generation;
      wait_freed = third_freed;
    end else begin
      wait_on_store = e6_target_live;
      wait_entry = e6_target;
      wait_generation = target_generation;
      wait_freed = target_freed;
    end
  end
  assign e6_killed = kill_now && at_or_younger(e6_seq, kill_boundary);
  assign e6_load = e6_valid && !e6_store && !e6_killed;
  assign e6_wait = e6_load && wait_on_store;
  assign e6_clear = e6_load && !wait_on_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= e6_valid && !e6_killed;
    end
  end

  always_ff @(posedge clk) begin
    verdict_seq <= e6_seq;
    verdict_store <= e6_store;
    verdict_wait <= e6_wait;
  end

  // store address store: E4 store write, E4 and E5 load reads, drain reads
  logic ram_read_enable;
  logic [5:0] ram_read_addr;
  logic read_port_free;

  assign write_busy = e4_valid && e4_store;
  assign write_entry = e4_entry;
  assign read_port_free = !e5_second_possible && !e4_read;

  always_comb begin
    if (e5_second_possible) begin
      ram_read_addr = second_entry;
    end else if (e4_read) begin
      ram_read_addr = first_entry;
    end else begin
      ram_read_addr = drain_entry;
    end
  end

  assign ram_read_enable = e5_second || e4_read || drain_launch;

  vlsq_rf64x64 u_ram (
    .clk(clk),
    .read_enable(ram_read_enable),
    .read_addr(ram_read_addr),
    .read_data(ram_read_data),
    .write_enable(write_busy),
    .write_addr(e4_entry),
    .write_data({7'b0, e4_index, e4_seq, e4_line})
  );

  // load tracker
  logic tracker_write;
  logic tracker_credit;

  assign tracker_credit = credit_count != '0;
  assign tracker_write = e6_wait || (e6_clear && !e6_grant);

  vlsq_slice_tracker u_tracker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .kill_valid(kill_now),
    .kill_seq(kill_boundary),
    .write_valid(tracker_write),
    .write_ready(!e6_wait || wait_freed),
    .write_target(wait_entry),
    .write_generation(wait_generation),
    .write_line(e6_line),
    .write_mask(e6_mask),
    .write_seq(e6_seq),
    .write_index(e6_index),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_generation(free_generation),
    .credit_available(tracker_credit),
    .launch(tracker_launch),
    .release_valid(release_valid),
    .release_cancel(release_cancel),
    .release_line(release_line),
    .release_mask(release_mask),
    .release_seq(release_seq),
    .release_index(release_index),
    .used(tracker_used),
    .store_valid(entry_valid),
    .store_generation(entry_generation),
    .store_seq(entry_seq),
    .store_send_valid(send_valid),
    .store_send_seq(send_seq)
  );

  // L1 port: released load first, then the drained store, then the E6 load
  logic port_busy;
  logic launch_any;
  logic request_load;
  l1_request_t request;
  logic [L1_ID_BITS-1:0] request_id;

  assign port_busy = release_valid || send_valid;
  assign launch_any = tracker_launch || drain_launch;
  assign drain_launch = drain_ready && read_port_free && tracker_credit && !tracker_launch;
  assign e6_grant = e6_clear && !port_busy && credit_count > 4'(launch_any);
  assign request_load = release_valid || send_valid || e6_grant;

  always_comb begin
    if (release_valid) begin
      request.store = 1'b0;
      request.line = release_line;
      request.mask = release_mask;
      request.tag = release_seq[5:0];
      request_id = {release_seq, release_index};
    end else if (send_valid) begin
      request.store = 1'b1;
      request.line = ram_read_data[LINE_BITS-1:0];
      request.mask = send_mask;
      request.tag = send_entry;
      request_id = {ram_read_seq, ram_read_index};
    end else begin
      request.store = 1'b0;
      request.line = e6_line;
      request.mask = e6_mask;
      request.tag = e6_seq[5:0];
      request_id = {e6_seq, e6_index};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= request_load;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      l1_req_data <= request;
      l1_req_id <= request_id;
    end
  end

  // credits, taken when a request is reserved and returned by the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(L1_CREDITS);
    end else begin
      credit_count <= credit_count - 4'(tracker_launch) - 4'(drain_launch) - 4'(e6_grant) + 4'(credit_back) + 4'(release_cancel);
    end
  end

  // Report the oldest store held, in the buffer or still at the input. A committed store can
  // wait at the input behind loads held for a full tracker for as long as the bank keeps its
  // credits, and the top must still count it in the id window.
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= buffer_oldest_valid || store_waiting;
    end
  end

  always_ff @(posedge clk) begin
    oldest_seq <= buffer_oldest_valid ? buffer_oldest_seq : store_waiting_seq;
  end

  // Check only after three cycles of reset. Every flop can start random, the reset pipeline
  // included, and fake a reset of up to two cycles. Two-state variables start at 0.
  bit [1:0] reset_history;
  bit checks_on;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
    if (reset && reset_history == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_check
    always_ff @(posedge clk) begin
      if (!reset && checks_on && take && head_live && !head_store && entry_valid[entry] && !entry_killed[entry]) begin
        load_younger_than_entries: assert (older(entry_seq[entry], head_seq))
          else $error("load op %0d arrived behind store op %0d in entry %0d", head_seq, entry_seq[entry], entry);
      end
    end
  end

  // Follow every element from the slice port to its verdict. One that meets no hold when it
  // reaches the input register must be taken at once and give its verdict four cycles later,
  // which bounds the slice's share of the element check. A hold is an older element still
  // queued, or the store buffer or the tracker having no room for it.
  logic arrive_valid;
  logic arrive_store;
  logic [SEQ_BITS-1:0] arrive_seq;
  logic arrive_held;
  logic arrive_killed;
  logic [3:0] timed_valid;
  logic [3:0][SEQ_BITS-1:0] timed_seq;
  logic [3:0] timed_store;
  logic timed_credit;

  assign arrive_held = backlog || (arrive_store ? buffer_full : (second_read_hazard || !tracker_room));
  assign arrive_killed = kill_now && at_or_younger(arrive_seq, kill_boundary);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
      timed_valid <= '0;
      timed_credit <= 1'b0;
    end else begin
      arrive_valid <= elem_valid;
      timed_valid[0] <= arrive_valid && !arrive_held && !arrive_killed;
      timed_credit <= arrive_valid && !arrive_held;
      for (int stage = 1; stage < 4; stage++) begin
        timed_valid[stage] <= timed_valid[stage-1] && !(kill_now && at_or_younger(timed_seq[stage-1], kill_boundary));
      end
    end
    arrive_store <= elem_store;
    arrive_seq <= elem_seq;
    timed_seq <= {timed_seq[2:0], arrive_seq};
    timed_store <= {timed_store[2:0], arrive_store};
  end

  logic [3:0] credits_reserved;

  assign credits_reserved = 4'(release_valid) + 4'(release_cancel) + 4'(send_valid);

  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      store_ram_same_word: assert (!(ram_read_enable && write_busy && ram_read_addr == e4_entry))
        else $error("store address store read and written at entry %0d", e4_entry);
      store_ram_read_conflict: assert (!(e5_second_possible && e4_read))
        else $error("E4 and E5 reads in one cycle");
      credits_at_most_eight: assert (credit_count + credits_reserved <= 4'(L1_CREDITS))
        else $error("%0d credits held", credit_count + credits_reserved);
      if (send_valid) begin
        store_passes_pipeline_load: assert (!(e4_valid && !e4_store && older(e4_seq, send_seq)) && !(e5_valid && !e5_store && older(e5_seq, send_seq)) && !(e6_valid && !e6_store && older(e6_seq, send_seq)) && !(release_valid && older(release_seq, send_seq)))
          else $error("store op %0d sent while an older load is in the pipeline", send_seq);
        store_request_seq: assert (ram_read_seq == send_seq)
          else $error("store op %0d sent with op id %0d from the address store", send_seq, ram_read_seq);
      end
      if (arrive_valid && !arrive_held && !arrive_killed) begin
        element_taken_on_arrival: assert (take && head_live && head_seq == arrive_seq)
          else $error("op %0d arrived with no hold in force and was not taken", arrive_seq);
      end
      if (timed_valid[3]) begin
        element_verdict_in_five: assert (verdict_valid && verdict_seq == timed_seq[3] && verdict_store == timed_store[3])
          else $error("op %0d has no verdict five cycles after it reached the slice", timed_seq[3]);
      end
      if (timed_credit) begin
        element_credit_in_two: assert (elem_credit)
          else $error("no element credit two cycles after an element taken on arrival");
      end
      if ($past(take && head_live && !head_store, 4) && $past(checks_on, 4) && !$past(reset, 4) && !$past(kill_now, 1) && !$past(kill_now, 2) && !$past(kill_now, 3) && !$past(kill_now, 4)) begin
        load_verdict_in_four: assert (verdict_valid && !verdict_store && verdict_seq == $past(head_seq, 4))
          else $error("load op %0d has no verdict four cycles after E3", $past(head_seq, 4));
      end
    end
  end

endmodule
