// Store-element buffer

module vlsq_slice_store_buffer
  import vlsq_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  input logic kill_valid,
  input logic [SEQ_BITS-1:0] kill_seq,
  input logic [SEQ_BITS-1:0] commit_seq,

  input logic [TAG_BITS-1:0] compare_tag,
  input logic [7:0] compare_mask,
  output logic [STORE_ENTRIES-1:0] hits,
  output logic [STORE_ENTRIES-1:0] below_tail,

  input logic allocate,
  input logic [SEQ_BITS-1:0] allocate_seq,
  input logic [TAG_BITS-1:0] allocate_tag,
  input logic [7:0] allocate_mask,
  output logic [5:0] tail,
  output logic full,

  input logic write_busy,
  input logic [5:0] write_entry,
  output logic drain_ready,
  output logic [5:0] drain_entry,
  input logic drain_launch,
  output logic send_valid,
  output logic [5:0] send_entry,
  output logic [7:0] send_mask,
  output logic [SEQ_BITS-1:0] send_seq,

  output logic free_valid,
  output logic [5:0] free_entry,
  output logic free_generation,

  output logic oldest_valid,
  output logic [SEQ_BITS-1:0] oldest_seq,

  output logic [STORE_ENTRIES-1:0] entry_valid,
  output logic [STORE_ENTRIES-1:0] entry_killed,
  output logic [STORE_ENTRIES-1:0] entry_generation,
  output logic [SEQ_BITS-1:0] entry_seq [STORE_ENTRIES]
);

  localparam int COUNT_BITS = $clog2(STORE_ENTRIES + 1);
  localparam logic [5:0] LAST_ENTRY = 6'(STORE_ENTRIES - 1);

  logic [TAG_BITS-1:0] entry_tag [STORE_ENTRIES];
  logic [7:0] entry_mask [STORE_ENTRIES];
  logic [5:0] head;
  logic [COUNT_BITS-1:0] count;
  logic [STORE_ENTRIES-1:0] allocate_onehot;
  logic [STORE_ENTRIES-1:0] free_onehot;

  // step a pointer around the buffer
  function automatic logic [5:0] next_entry(input logic [5:0] entry);
    return (entry == LAST_ENTRY) ? 6'd0 : entry + 6'd1;
  endfunction

  // tag and mask compare against every live entry
  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_compare
    assign hits[entry] = entry_valid[entry] && !entry_killed[entry] && entry_tag[entry] == compare_tag && |(entry_mask[entry] & compare_mask);
    assign allocate_onehot[entry] = allocate && tail == 6'(entry);
    assign free_onehot[entry] = free_valid && free_entry == 6'(entry);
  end

  assign full = count == COUNT_BITS'(STORE_ENTRIES);

  // drain candidate
  logic candidate_valid;
  logic candidate_killed;
  logic candidate_generation;
  logic [7:0] candidate_mask;
  logic [SEQ_BITS-1:0] candidate_seq;
  logic pending;
  logic pending_generation;
  logic [7:0] pending_mask;
  logic [SEQ_BITS-1:0] pending_seq;

  assign candidate_valid = entry_valid[drain_entry];
  assign candidate_killed = entry_killed[drain_entry];
  assign candidate_generation = entry_generation[drain_entry];
  assign candidate_mask = entry_mask[drain_entry];
  assign candidate_seq = entry_seq[drain_entry];

  // the word of an entry allocated last cycle is still being written
  assign drain_ready = candidate_valid && !candidate_killed && older(candidate_seq, commit_seq) && !(write_busy && write_entry == drain_entry);

  // the head is freed when its request goes out, or at once when killed
  logic drop;

  assign drop = !pending && candidate_valid && candidate_killed;
  assign free_valid = pending || drop;
  assign free_entry = head;
  assign free_generation = pending ? pending_generation : candidate_generation;

  assign send_valid = pending;
  assign send_entry = head;
  assign send_mask = pending_mask;
  assign send_seq = pending_seq;

  assign oldest_valid = count != '0;
  assign oldest_seq = pending ? pending_seq : candidate_seq;

  // pointers and count, with the entries below the tail kept as a mask for the hit pickers
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      below_tail <= '0;
      head <= '0;
      drain_entry <= '0;
      count <= '0;
      pending <= 1'b0;
    end else begin
      if (allocate) begin
        tail <= next_entry(tail);
        below_tail <= (tail == LAST_ENTRY) ? '0 : (below_tail | allocate_onehot);
      end
      if (free_valid) begin
        head <= next_entry(head);
      end
      if (drain_launch || drop) begin
        drain_entry <= next_entry(drain_entry);
      end
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(free_valid);
      pending <= drain_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_launch) begin
      pending_generation <= candidate_generation;
      pending_mask <= candidate_mask;
      pending_seq <= candidate_seq;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_killed <= '0;
    end else begin
      for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
        if (allocate_onehot[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_killed[entry] <= 1'b0;
        end else if (free_onehot[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_killed[entry] <= 1'b0;
        end else if (kill_valid && entry_valid[entry] && at_or_younger(entry_seq[entry], kill_seq)) begin
          entry_killed[entry] <= 1'b1;
        end
      end
    end
  end

  // entry payload, clocked only on an allocation
  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    vlsq_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_onehot[entry] || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic generation;
    logic [TAG_BITS-1:0] tag;
    logic [7:0] mask;
    logic [SEQ_BITS-1:0] seq;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        generation <= 1'b0;
      end else begin
        generation <= !generation;
      end
    end

    always_ff @(posedge entry_clk) begin
      tag <= allocate_tag;
      mask <= allocate_mask;
      seq <= allocate_seq;
    end

    assign entry_generation[entry] = generation;
    assign entry_tag[entry] = tag;
    assign entry_mask[entry] = mask;
    assign entry_seq[entry] = seq;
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
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      store_buffer_overflow: assert (!(allocate && full))
        else $error("store allocated into a full buffer");
      drain_launch_ready: assert (!(drain_launch && !drain_ready))
        else $error("drain read launched without a ready head");
      below_tail_mask: assert (below_tail == STORE_ENTRIES'((65'(1) << tail) - 65'(1)))
        else $error("tail mask out of step with the tail");
      drain_in_order: assert (!(drain_launch && pending && drain_entry != next_entry(head)))
        else $error("drain read out of order");
    end
  end

endmodule
