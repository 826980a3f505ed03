// Load tracker

module vlsq_slice_tracker
  import vlsq_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  input logic kill_valid,
  input logic [SEQ_BITS-1:0] kill_seq,

  input logic write_valid,
  input logic write_ready,
  input logic [5:0] write_target,
  input logic write_generation,
  input logic [LINE_BITS-1:0] write_line,
  input logic [7:0] write_mask,
  input logic [SEQ_BITS-1:0] write_seq,
  input logic [INDEX_BITS-1:0] write_index,

  input logic free_valid,
  input logic [5:0] free_entry,
  input logic free_generation,

  input logic credit_available,
  output logic launch,
  output logic release_valid,
  output logic release_cancel,
  output logic [LINE_BITS-1:0] release_line,
  output logic [7:0] release_mask,
  output logic [SEQ_BITS-1:0] release_seq,
  output logic [INDEX_BITS-1:0] release_index,

  output logic [5:0] used,

  input logic [STORE_ENTRIES-1:0] store_valid,
  input logic [STORE_ENTRIES-1:0] store_generation,
  input logic [SEQ_BITS-1:0] store_seq [STORE_ENTRIES],
  input logic store_send_valid,
  input logic [SEQ_BITS-1:0] store_send_seq
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ready;
  logic [5:0] target [ENTRIES];
  logic generation [ENTRIES];
  logic [7:0] mask [ENTRIES];
  logic [SEQ_BITS-1:0] seq [ENTRIES];
  logic [2:0] index_low [ENTRIES];
  logic [ENTRIES-1:0] killed;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] launchable;

  // per-entry kill and release by the store freed this cycle
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_match
    assign killed[slot] = kill_valid && at_or_younger(seq[slot], kill_seq);
    assign released[slot] = free_valid && free_entry == target[slot] && free_generation == generation[slot];
    assign launchable[slot] = valid[slot] && ready[slot];
  end

  // free slot for a write
  logic [4:0] write_slot;
  logic write_slot_found;

  always_comb begin
    write_slot = '0;
    write_slot_found = 1'b0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        write_slot = 5'(slot);
        write_slot_found = 1'b1;
      end
    end
  end

  // round-robin pick of a ready entry
  logic [4:0] start;
  logic [4:0] launch_slot;
  logic [ENTRIES-1:0] upper;
  logic upper_found;
  logic [4:0] upper_slot;
  logic any_found;
  logic [4:0] any_slot;

  always_comb begin
    upper_found = 1'b0;
    upper_slot = '0;
    any_found = 1'b0;
    any_slot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      upper[slot] = launchable[slot] && 5'(slot) >= start;
      if (upper[slot]) begin
        upper_found = 1'b1;
        upper_slot = 5'(slot);
      end
      if (launchable[slot]) begin
        any_found = 1'b1;
        any_slot = 5'(slot);
      end
    end
  end

  assign launch_slot = upper_found ? upper_slot : any_slot;
  assign launch = any_found && credit_available;

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      ready <= '0;
      start <= '0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (killed[slot]) begin
          valid[slot] <= 1'b0;
        end else if (released[slot]) begin
          ready[slot] <= 1'b1;
        end
      end
      if (launch) begin
        valid[launch_slot] <= 1'b0;
        start <= launch_slot + 5'd1;
      end
      if (write_valid) begin
        valid[write_slot] <= 1'b1;
        ready[write_slot] <= write_ready;
      end
    end
  end

  // entry payload, clocked only on a write
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic entry_clk;

    vlsq_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_slot == 5'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [5:0] stored_target;
    logic stored_generation;
    logic [7:0] stored_mask;
    logic [SEQ_BITS-1:0] stored_seq;
    logic [2:0] stored_index_low;

    always_ff @(posedge entry_clk) begin
      stored_target <= write_target;
      stored_generation <= write_generation;
      stored_mask <= write_mask;
      stored_seq <= write_seq;
      stored_index_low <= write_index[2:0];
    end

    assign target[slot] = stored_target;
    assign generation[slot] = stored_generation;
    assign mask[slot] = stored_mask;
    assign seq[slot] = stored_seq;
    assign index_low[slot] = stored_index_low;
  end

  // occupancy
  always_comb begin
    used = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      used = used + 6'(valid[slot]);
    end
  end

  // Keep the top four index bits in the spare bits of the address store and the low three
  // in flops. That costs 96 flops per slice instead of 224.
  logic [45:0] read_data;

  vlsq_rf32x46 u_ram (
    .clk(clk),
    .read_enable(launch),
    .read_addr(launch_slot),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_addr(write_slot),
    .write_data({write_index[6:3], write_line})
  );

  // released load, sent on the next cycle unless killed in either cycle
  logic pending;
  logic pending_killed;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_killed <= 1'b0;
    end else begin
      pending <= launch;
      pending_killed <= |(killed & (ENTRIES'(1) << launch_slot));
    end
  end

  logic [2:0] release_index_low;

  always_ff @(posedge clk) begin
    if (launch) begin
      release_mask <= mask[launch_slot];
      release_seq <= seq[launch_slot];
      release_index_low <= index_low[launch_slot];
    end
  end

  assign release_valid = pending && !pending_killed && !(kill_valid && at_or_younger(release_seq, kill_seq));
  assign release_cancel = pending && !release_valid;
  assign release_line = read_data[LINE_BITS-1:0];
  assign release_index = {read_data[45:42], release_index_low};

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
      tracker_overflow: assert (!(write_valid && !write_slot_found))
        else $error("load written into a full tracker");
      tracker_same_word: assert (!(launch && write_valid && launch_slot == write_slot))
        else $error("tracker address store read and written at one word");
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_check
    always_ff @(posedge clk) begin
      if (!reset && checks_on && valid[slot] && !ready[slot]) begin
        tracker_target_live: assert (store_valid[target[slot]] && store_generation[target[slot]] == generation[slot])
          else $error("tracker slot %0d waits on a store that has left", slot);
        tracker_waits_on_older: assert (older(store_seq[target[slot]], seq[slot]))
          else $error("tracker slot %0d (op %0d) waits on store op %0d, which is younger", slot, seq[slot], store_seq[target[slot]]);
      end
      if (!reset && checks_on && store_send_valid && valid[slot]) begin
        store_passes_older_load: assert (!older(seq[slot], store_send_seq))
          else $error("store op %0d sent while older load op %0d waits in tracker slot %0d", store_send_seq, seq[slot], slot);
      end
    end
  end

endmodule
