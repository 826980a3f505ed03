// vlsq testbench held bank run

  localparam int HOLD_BANK = 6;
  localparam int HOLD_CYCLES = 3000;
  localparam int HOLD_WINDOW = 1024;
  localparam int HOLD_FLUSHES = 3;
  localparam int HOLD_FLUSH_GAP = 200;

  // a random load or store whose bytes all lie in the 1 KB from window
  function automatic int window_op(input logic [47:0] window, input int store_percent);
    int mode;
    int eew;
    int ieew;
    int vl;
    int width;
    int span;
    logic store;
    logic [47:0] base;
    logic [63:0] stride;
    logic [1023:0] vector;
    mode = $urandom_range(2, 0);
    store = $urandom_range(99, 0) < store_percent;
    eew = $urandom_range(3, 0);
    ieew = $urandom_range(3, 0);
    width = 1 << eew;
    vl = random_vl(eew);
    stride = '0;
    vector = '0;
    base = window;
    case (mode)
      0: base = window + 48'($urandom_range(HOLD_WINDOW - (vl << eew), 0));
      1: begin
        stride = random_stride(eew);
        if (stride > 64'd64 && !stride[63])
          stride = 64'd64;
        if (stride[63] && stride < -64'd64)
          stride = -64'd64;
        span = (vl - 1) * int'(stride[63] ? -stride : stride) + width;
        while (span > HOLD_WINDOW) begin
          vl = vl / 2;
          span = (vl - 1) * int'(stride[63] ? -stride : stride) + width;
        end
        base = window + 48'($urandom_range(HOLD_WINDOW - span, 0) & ~(width - 1));
        if (stride[63])
          base = base + 48'(span - width);
      end
      default: begin
        while ((vl << ieew) > 128)
          vl = vl / 2;
        vector = random_vector(ieew, vl, eew, HOLD_WINDOW);
      end
    endcase
    return add_op(make_op(2'(mode), store, eew, ieew, vl, random_pc()), base, stride, vector,
                  $urandom_range(3, 0) == 0 ? $urandom_range(20, 0) : $urandom_range(2, 0), $urandom_range(20, 0),
                  $urandom_range(3, 0) == 0 ? $urandom_range(30, 0) : $urandom_range(2, 0));
  endfunction

  // the held bank is blocked: all its credits are out and its oldest pending store element is committed
  function automatic bit held_bank_blocked();
    return l1_credits[HOLD_BANK] == 0 && store_queue[HOLD_BANK].size() != 0
           && id_commit[store_queue[HOLD_BANK][0] / 256] >= 0;
  endfunction

  // unsent elements in the held bank of the ops that the flush of flush_cycle killed
  function automatic int held_bank_kills(input int flush_cycle);
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++)
      if (id_valid[id] && id_kill[id] == flush_cycle)
        for (int e = 0; e < id_count[id]; e++)
          if (el_bank[id][e] == 3'(HOLD_BANK) && !el_sent[id][e])
            count++;
    return count;
  endfunction

  // Flush every op behind the oldest uncommitted one, which takes what waits at the held slice's input.
  task automatic flush_behind_head();
    int flushes;
    flushes = flush_count;
    while (flush_count == flushes) begin
      @(negedge clk);
      if (rob.size() > 1 && forced_flush_cycle < cycle) begin
        forced_flush_cycle = cycle + 2;
        forced_flush_id = rob[1];
      end
    end
  endtask

  // Bank 6 keeps its credits from reset. Committed stores fill its store buffer and a load that waits behind
  // them fills its tracker, so the next store's four elements queue at the slice input, with random loads and
  // stores in the same 1 KB behind them. Three flushes kill the queued elements, and the top sends them again
  // after each.
  task automatic test_bank_hold();
    logic [47:0] window;
    int p;
    int remaining;
    int seen_flushes;
    int blocked_flushes;
    int held_until;
    int next_flush;
    int flushes_sent;
    int requests_after;
    int stores_after;
    window = region_address(12, 0);
    latency_min = 2;
    latency_max = 10;
    l1_hold_from_reset[HOLD_BANK] = HOLD_CYCLES;

    // committed stores for the bank's credits and its whole store buffer
    remaining = CREDITS + vlsq_pkg::STORE_ENTRIES;
    while (remaining > 0) begin
      int vl;
      vl = remaining > 16 ? 16 : remaining;
      p = add_op(make_op(2'd1, 1'b1, 3, 0, vl, 32'h0080_0000), window + 48'(8 * HOLD_BANK), 64'd64, '0, 0, 0, 0);
      prog_commit_delay[p] = 1;
      remaining -= vl;
    end

    // one byte load per tracker entry, all behind those stores
    void'(add_op(make_op(2'd1, 1'b0, 0, 0, vlsq_pkg::TRACKER_ENTRIES, 32'h0080_0004), window + 48'(8 * HOLD_BANK),
                 '0, '0, 0, 0, 0));

    // a store with one element for each element credit, which waits at the slice input after every flush
    void'(add_op(make_op(2'd1, 1'b1, 3, 0, vlsq_pkg::ELEM_CREDITS, 32'h0080_0008), window + 48'(8 * HOLD_BANK),
                 64'd64, '0, 0, 0, 0));

    // random loads and stores in the window
    for (int k = 0; k < 300; k++)
      void'(window_op(window, 55));

    // Turn prediction off before the first op, because a squash would be one more kill at the slice input.
    dispatch_paused = 1'b1;
    start();
    set_ctrl(32'd0);
    dispatch_paused = 1'b0;
    held_until = l1_hold_until[HOLD_BANK];
    $display("bank_hold: bank %0d holds its credits until cycle %0d", HOLD_BANK, held_until);

    // Flush behind the head three times while the bank holds, and at random from one gap after its credits are
    // back. No other flush comes in between, so the slice has been sent twelve elements that were killed
    // without a verdict ahead of the four that wait when the credits return, and those four reach verdicts.
    seen_flushes = 0;
    blocked_flushes = 0;
    flushes_sent = 0;
    next_flush = cycle + HOLD_FLUSH_GAP;
    requests_after = 0;
    stores_after = 0;
    while (next_prog < prog_count || !unit_empty() || wbq_due.size() != 0) begin
      @(negedge clk);
      if (cycle == next_flush && flushes_sent < HOLD_FLUSHES) begin
        flush_behind_head();
        flushes_sent++;
        next_flush = cycle + HOLD_FLUSH_GAP;
      end
      if (cycle >= held_until + HOLD_FLUSH_GAP)
        flush_permille = 1000 / HOLD_FLUSH_GAP;
      if (flush_count != seen_flushes) begin
        int killed;
        seen_flushes = flush_count;
        killed = held_bank_kills(last_flush);
        if (last_flush < held_until && held_bank_blocked() && killed >= vlsq_pkg::ELEM_CREDITS) begin
          blocked_flushes++;
          $display("bank_hold: flush at cycle %0d kills %0d unsent elements of bank %0d behind committed %s",
                   last_flush, killed, HOLD_BANK, op_name(store_queue[HOLD_BANK][0] / 256));
        end
      end
      if (cycle >= held_until && l1_req_valid[HOLD_BANK]) begin
        requests_after++;
        if (req_store(l1_req_data[HOLD_BANK]))
          stores_after++;
      end
    end

    // check that the run met the held bank as intended
    $display("bank_hold: %0d flushes, %0d of them killed elements of bank %0d while it was blocked", flush_count,
             blocked_flushes, HOLD_BANK);
    $display("bank_hold: bank %0d made %0d requests (%0d stores) after its credits came back", HOLD_BANK,
             requests_after, stores_after);
    if (blocked_flushes < HOLD_FLUSHES)
      fail($sformatf("%0d flushes killed elements of bank %0d while a committed store blocked it, expected %0d",
                     blocked_flushes, HOLD_BANK, HOLD_FLUSHES));
    if (stores_after == 0 || stores_after == requests_after)
      fail($sformatf("bank %0d made %0d requests (%0d stores) after its credits came back, expected loads and stores",
                     HOLD_BANK, requests_after, stores_after));
  endtask
