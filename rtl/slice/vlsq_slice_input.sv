// Slice input register and element queue

module vlsq_slice_input
  import vlsq_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  input logic elem_valid,
  input logic elem_store,
  input logic [SEQ_BITS-1:0] elem_seq,
  input logic [INDEX_BITS-1:0] elem_index,
  input logic [LINE_BITS-1:0] elem_addr,
  input logic [7:0] elem_mask,
  output logic elem_credit,

  input logic kill_valid,
  input logic [SEQ_BITS-1:0] kill_seq,

  output logic head_valid,
  output logic head_dead,
  output logic head_store,
  output logic [SEQ_BITS-1:0] head_seq,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [LINE_BITS-1:0] head_line,
  output logic [7:0] head_mask,
  output logic [TAG_BITS-1:0] head_tag,
  output logic backlog,
  output logic store_waiting,
  output logic [SEQ_BITS-1:0] store_waiting_seq,
  input logic take
);

  localparam int DEPTH = ELEM_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // input register
  logic in_valid;
  logic in_store;
  logic [SEQ_BITS-1:0] in_seq;
  logic [INDEX_BITS-1:0] in_index;
  logic [LINE_BITS-1:0] in_line;
  logic [7:0] in_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= elem_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_store <= elem_store;
    in_seq <= elem_seq;
    in_index <= elem_index;
    in_line <= elem_addr;
    in_mask <= elem_mask;
  end

  // queue state
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_dead;
  logic slot_store [DEPTH];
  logic [SEQ_BITS-1:0] slot_seq [DEPTH];
  logic [INDEX_BITS-1:0] slot_index [DEPTH];
  logic [LINE_BITS-1:0] slot_line [DEPTH];
  logic [7:0] slot_mask [DEPTH];
  logic [TAG_BITS-1:0] slot_tag [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic queue_empty;
  logic in_killed;
  logic push;
  logic pop;

  assign queue_empty = !slot_valid[read_pointer];
  assign backlog = !queue_empty;
  assign in_killed = kill_valid && at_or_younger(in_seq, kill_seq);

  // select the queue head, or the input register when the queue is empty
  always_comb begin
    if (queue_empty) begin
      head_valid = in_valid;
      head_dead = in_killed;
      head_store = in_store;
      head_seq = in_seq;
      head_index = in_index;
      head_line = in_line;
      head_mask = in_mask;
      head_tag = partial_tag(in_line);
    end else begin
      head_valid = 1'b1;
      head_dead = slot_dead[read_pointer] || (kill_valid && at_or_younger(slot_seq[read_pointer], kill_seq));
      head_store = slot_store[read_pointer];
      head_seq = slot_seq[read_pointer];
      head_index = slot_index[read_pointer];
      head_line = slot_line[read_pointer];
      head_mask = slot_mask[read_pointer];
      head_tag = slot_tag[read_pointer];
    end
  end

  // Find the oldest store still at the input. Stores arrive in age order, so it is the first
  // one in queue order, else the one in the input register.
  always_comb begin
    store_waiting = in_valid && in_store;
    store_waiting_seq = in_seq;
    for (int step = DEPTH - 1; step >= 0; step--) begin
      logic [POINTER_BITS-1:0] slot;
      slot = read_pointer + POINTER_BITS'(step);
      if (slot_valid[slot] && slot_store[slot]) begin
        store_waiting = 1'b1;
        store_waiting_seq = slot_seq[slot];
      end
    end
  end

  assign push = in_valid && !(queue_empty && take);
  assign pop = take && !queue_empty;

  // queue pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_dead <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (kill_valid && slot_valid[slot] && at_or_younger(slot_seq[slot], kill_seq)) begin
          slot_dead[slot] <= 1'b1;
        end
      end
      if (pop) begin
        slot_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        slot_valid[write_pointer] <= 1'b1;
        slot_dead[write_pointer] <= in_killed;
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // queue payload, clocked only on a push
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic slot_write;

    assign slot_write = push && write_pointer == POINTER_BITS'(slot);

    vlsq_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic store;
    logic [SEQ_BITS-1:0] seq;
    logic [INDEX_BITS-1:0] index;
    logic [LINE_BITS-1:0] line;
    logic [7:0] mask;
    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge slot_clk) begin
      store <= in_store;
      seq <= in_seq;
      index <= in_index;
      line <= in_line;
      mask <= in_mask;
      tag <= partial_tag(in_line);
    end

    assign slot_store[slot] = store;
    assign slot_seq[slot] = seq;
    assign slot_index[slot] = index;
    assign slot_line[slot] = line;
    assign slot_mask[slot] = mask;
    assign slot_tag[slot] = tag;
  end

  // one credit for every element taken
  always_ff @(posedge clk) begin
    if (reset) begin
      elem_credit <= 1'b0;
    end else begin
      elem_credit <= take;
    end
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
      input_queue_overflow: assert (!(push && slot_valid[write_pointer] && !pop))
        else $error("element arrived without a free queue slot");
      take_without_element: assert (!(take && !head_valid))
        else $error("element taken from an empty queue");
    end
  end

endmodule
