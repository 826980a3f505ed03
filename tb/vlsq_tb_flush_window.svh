// Dispatch after a flush of a full window

  localparam int WINDOW_IDS = 128;
  localparam int COMMIT_LAG_IDS = 126;
  localparam int FLUSH_EFFECT_CYCLES = 2;
  localparam int STALL_ACT_CYCLES = 5;
  localparam int LAST_KILLED_REQUEST = 3;
  localparam int SETTLE_CYCLES = 16;
  localparam int COMMIT_STEPS_MAX = 8;
  localparam int FLUSH_ROUNDS = 6;
  localparam int ROUND_DISTANCE [FLUSH_ROUNDS] = '{128, 127, 126, 128, 127, 126};

  // commit boundary and the last flush, as the core sees them at the ports
  int port_boundary;
  int flushed_first;
  int flushed_ids;
  int flushed_cycle;
  int flushed_requests;
  int flushed_latest;
  int flushed_unsent;
  int round_resume [FLUSH_ROUNDS];

  function automatic int boundary_distance();
    return int'(8'(next_id - 8'(port_boundary)));
  endfunction

  // Look at each core cycle just after the core model has driven it, before the next rising edge moves the outputs.
  task automatic watch_cycle();
    @(negedge clk);
    #(0.05);

    // a flush of the oldest op kills all that is uncommitted
    if (last_flush == cycle && flushed_cycle != cycle) begin
      flushed_first = port_boundary;
      flushed_ids = boundary_distance();
      flushed_cycle = cycle;
      port_boundary = int'(next_id);
    end

    if (boundary_distance() > WINDOW_IDS)
      fail($sformatf("op %0d accepted %0d ids ahead of the commit boundary %0d", int'(8'(next_id - 8'd1)),
                     boundary_distance() - 1, port_boundary));
    if (rob.size() != boundary_distance())
      fail($sformatf("core model: %0d ops uncommitted, but %0d ids lie between the boundary %0d and the next id %0d",
                     rob.size(), boundary_distance(), port_boundary, next_id));

    // L1 requests of flushed loads
    for (int b = 0; b < BANKS; b++)
      if (flushed_cycle >= 0 && l1_req_valid[b] && !$isunknown(l1_req_id[b])) begin
        int op;
        op = int'(identity_op(l1_req_id[b]));
        if (int'(8'(op - flushed_first)) < flushed_ids && id_accept[op] <= flushed_cycle) begin
          flushed_requests++;
          if (cycle - flushed_cycle > flushed_latest)
            flushed_latest = cycle - flushed_cycle;
          if (cycle > flushed_cycle + LAST_KILLED_REQUEST)
            fail($sformatf("bank %0d: request of %s %0d cycles after its flush at cycle %0d", b, op_name(op),
                           cycle - flushed_cycle, flushed_cycle));
        end
      end
  endtask

  // offer until no op has been taken for SETTLE_CYCLES cycles
  task automatic wait_dispatch_stall(output int distance);
    int quiet;
    quiet = 0;
    while (quiet < SETTLE_CYCLES) begin
      int taken;
      taken = dispatch_count;
      watch_cycle();
      quiet = dispatch_count == taken ? quiet + 1 : 0;
    end
    if (next_prog >= prog_count)
      fail("flush_window: the program ran out before dispatch stalled");
    distance = boundary_distance();
  endtask

  // commit the oldest op once its data is back
  task automatic commit_oldest_op();
    int id;
    watch_cycle();
    id = rob[0];
    while (id_returned[id] < id_count[id] || id_last_return[id] >= cycle || squash_safe_valid)
      watch_cycle();
    commit_valid = 1'b1;
    commit_id = 8'(id);
    void'(rob.pop_front());
    id_commit[id] = cycle;
    prog_committed[id_prog[id]] = 1'b1;
    commit_count++;
    last_load_commit = cycle;
    last_load_commit_id = 8'(id);
    last_progress = cycle;
    port_boundary = (id + 1) % IDS;
  endtask

  task automatic flush_round(input int round, input int target);
    int distance;
    int steps;
    int limit;
    int idle;

    // step the boundary by single commits, at least one, until the window is target ids wide
    distance = boundary_distance();
    steps = 0;
    while ((steps == 0 || distance != target) && steps < COMMIT_STEPS_MAX) begin
      commit_oldest_op();
      wait_dispatch_stall(distance);
      steps++;
      $display("flush_window: round %0d: commit of op %0d at cycle %0d, dispatch stalled %0d ids ahead of the boundary",
               round, (port_boundary + IDS - 1) % IDS, id_commit[(port_boundary + IDS - 1) % IDS], distance);
    end
    if (distance != target) begin
      fail($sformatf("flush_window: round %0d: %0d commit steps left the next id %0d ahead of the boundary, not %0d",
                     round, steps, distance, target));
      return;
    end
    if (disp_ready)
      fail($sformatf("flush_window: round %0d: disp_ready is 1 with the next id %0d ahead of the boundary", round, distance));

    // flush every uncommitted op
    for (int i = 0; i < rob.size(); i++)
      flushed_unsent += id_count[rob[i]] - id_sent[rob[i]];
    forced_flush_cycle = cycle + 1;
    forced_flush_id = rob[0];
    watch_cycle();
    if (flushed_cycle != cycle) begin
      fail($sformatf("flush_window: round %0d: the flush of op %0d was not sent", round, forced_flush_id));
      return;
    end
    $display("flush_window: round %0d: flush of ops %0d to %0d at cycle %0d, the next id %0d ahead of the boundary",
             round, flushed_first, (flushed_first + flushed_ids - 1) % IDS, flushed_cycle, flushed_ids);

    // The flush takes effect two cycles after it is sent. The boundary then steps over one killed id a cycle until the
    // next id is less than COMMIT_LAG_IDS ahead, and the commit lag stall ends up to STALL_ACT_CYCLES later.
    limit = FLUSH_EFFECT_CYCLES + (flushed_ids - COMMIT_LAG_IDS + 1) + STALL_ACT_CYCLES;
    idle = 0;
    round_resume[round] = -1;
    while (round_resume[round] < 0) begin
      watch_cycle();
      if (!disp_valid)
        idle++;
      if (disp_ready)
        round_resume[round] = cycle - flushed_cycle;
      else if (cycle - flushed_cycle == limit + 1)
        fail($sformatf("flush_window: round %0d: dispatch did not resume within %0d cycles of the flush of %0d ops",
                       round, limit, flushed_ids));
      else if ((cycle - flushed_cycle) % 1000 == 0)
        $display("flush_window: round %0d: disp_ready still 0, %0d cycles after the flush", round, cycle - flushed_cycle);
    end
    if (idle != 0)
      fail($sformatf("flush_window: round %0d: the core model offered no op in %0d cycles before the resume", round, idle));
    $display("flush_window: round %0d: dispatch resumed %0d cycles after the flush (bound %0d)", round,
             round_resume[round], limit);
    // FLUSHES is read while the refill runs, which must reach the commit lag from a boundary past every killed id
    begin
      automatic int expected = flush_count;
      fork
        reg_expect(8'h05, 32'(expected), "FLUSHES");
        wait_dispatch_stall(distance);
      join
    end
    $display("flush_window: round %0d: dispatch refilled to %0d ids ahead of the boundary at cycle %0d", round,
             distance, cycle);
    if (distance < COMMIT_LAG_IDS)
      fail($sformatf("flush_window: round %0d: dispatch stalled %0d ids ahead of the boundary %0d, below the commit lag of %0d",
                     round, distance, port_boundary, COMMIT_LAG_IDS));
  endtask

  task automatic test_flush_window();
    int distance;
    logic [31:0] checks;
    string widths;
    string resumes;
    for (int k = 0; k < 320; k++)
      void'(add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0080_0000 + 32'((k % 16) * 4)), region_address(2, k * 8), '0, '0,
                   $urandom_range(2, 0), 0, 0));
    commit_stall_permille = 1000;
    offer_through_kill = 1'b1;
    port_boundary = 0;
    flushed_cycle = -1;
    flushed_requests = 0;
    flushed_latest = 0;
    flushed_unsent = 0;
    for (int round = 0; round < FLUSH_ROUNDS; round++)
      round_resume[round] = -1;
    start();

    // no commit from reset
    wait_dispatch_stall(distance);
    $display("flush_window: without commits dispatch stalled %0d ids ahead of the boundary at cycle %0d", distance, cycle);
    if (distance < COMMIT_LAG_IDS)
      fail($sformatf("flush_window: dispatch stalled %0d ids ahead of the boundary, below the commit lag of %0d",
                     distance, COMMIT_LAG_IDS));

    for (int round = 0; round < FLUSH_ROUNDS; round++)
      flush_round(round, ROUND_DISTANCE[round]);
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      widths = {widths, round == 0 ? "" : ", ", $sformatf("%0d", ROUND_DISTANCE[round])};
      resumes = {resumes, round == 0 ? "" : ", ", $sformatf("%0d", round_resume[round])};
    end
    $display("flush_window: windows of %s ids flushed, dispatch resumed after %s cycles", widths, resumes);
    $display("flush_window: %0d L1 requests of flushed ops, the latest %0d cycles after its flush, %0d elements unsent at the flushes",
             flushed_requests, flushed_latest, flushed_unsent);

    // the core model commits the rest
    commit_stall_permille = 0;
    wait_drained();

    // Every request follows a verdict, and a flushed element that was still unsent may have had one.
    reg_read(8'h02, checks);
    $display("flush_window: CHECKS reads %0d after %0d L1 requests", checks, request_count);
    if (int'(checks) < request_count || int'(checks) > request_count + flushed_unsent)
      fail($sformatf("CHECKS reads %0d, expected %0d to %0d", checks, request_count, request_count + flushed_unsent));
  endtask
