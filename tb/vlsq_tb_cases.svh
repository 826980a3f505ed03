// vlsq testbench directed cases

  // record fields after the index vector and the five 64-bit words
  function automatic int case_field(input int record, input int field);
    return int'(case_ops[record][1344 + field * 16 +: 16]);
  endfunction

  localparam int FIELD_GROUP = 0;
  localparam int FIELD_CASE = 1;
  localparam int FIELD_OP = 2;
  localparam int FIELD_BASE_DELAY = 3;
  localparam int FIELD_STRIDE_DELAY = 4;
  localparam int FIELD_INDEX_DELAY = 5;
  localparam int FIELD_COMMIT_DELAY = 6;
  localparam int FIELD_FLUSH_AFTER = 7;
  localparam int FIELD_GAP = 8;
  localparam int FIELD_FLAGS = 9;
  localparam int FIELD_SQUASHES = 10;
  localparam int FIELD_HOLD_BANK = 11;
  localparam int FIELD_HOLD_CYCLES = 12;
  localparam int FIELD_LATENCY = 13;
  localparam int FIELD_ELEMENTS = 14;
  localparam int FIELD_REPLAY_DELAY = 15;
  localparam int FIELD_STORE_ENTRIES = 16;
  localparam int NONE = 16'hffff;

  // flag bits
  localparam int FLAG_PREDICT = 1;
  localparam int FLAG_FREEZE = 2;
  localparam int FLAG_ILLEGAL = 3;
  localparam int FLAG_WAIT = 4;
  localparam int FLAG_AHEAD = 5;
  localparam int FLAG_SAME_TAG = 6;
  localparam int FLAG_WRONG_PATH = 7;
  localparam int FLAG_DECOY = 8;
  localparam int FLAG_OFFER_THROUGH_KILL = 9;
  localparam int FLAG_REGISTER_RESET = 10;
  localparam int FLAG_CUT_WRITE = 11;
  localparam int FLAG_WRITE_DURING = 12;
  localparam int FLAG_IF_TRAINING = 13;
  localparam int FLAG_IF_FROZEN = 14;
  localparam int FLAG_RESET_WRITE = 15;

  function automatic bit case_flag(input int record, input int bit_number);
    return ((case_field(record, FIELD_FLAGS) >> bit_number) & 1) == 1;
  endfunction

  // add the ops of the case that starts at record to the program; returns the record after the case
  function automatic int queue_case(input int record);
    int group;
    int number;
    group = case_field(record, FIELD_GROUP);
    number = case_field(record, FIELD_CASE);
    while (record < CASE_OPS_MAX && case_field(record, FIELD_GROUP) == group && case_field(record, FIELD_CASE) == number) begin
      int p;
      p = add_op(case_ops[record][1087:1024], case_ops[record][1135:1088], case_ops[record][1215:1152],
                 case_ops[record][1023:0], case_field(record, FIELD_BASE_DELAY), case_field(record, FIELD_STRIDE_DELAY),
                 case_field(record, FIELD_INDEX_DELAY));
      prog_case[p] = number;
      prog_commit_delay[p] = case_field(record, FIELD_COMMIT_DELAY);
      prog_flush_after[p] = case_field(record, FIELD_FLUSH_AFTER) == NONE ? -1 : case_field(record, FIELD_FLUSH_AFTER);
      prog_gap[p] = case_field(record, FIELD_GAP);
      prog_expect_squash[p] = case_field(record, FIELD_SQUASHES) == NONE ? -1 : case_field(record, FIELD_SQUASHES);
      prog_hold_bank[p] = case_field(record, FIELD_HOLD_BANK) == NONE ? -1 : case_field(record, FIELD_HOLD_BANK);
      prog_hold_cycles[p] = case_field(record, FIELD_HOLD_CYCLES);
      prog_latency_limit[p] = case_field(record, FIELD_LATENCY);
      prog_replay_delay[p] = case_field(record, FIELD_REPLAY_DELAY) == NONE ? -1 : case_field(record, FIELD_REPLAY_DELAY);
      prog_expect_wait[p] = case_flag(record, FLAG_WAIT);
      prog_expect_ahead[p] = case_flag(record, FLAG_AHEAD);
      prog_same_tag[p] = case_flag(record, FLAG_SAME_TAG);
      prog_wrong_path[p] = case_flag(record, FLAG_WRONG_PATH);
      prog_decoy[p] = case_flag(record, FLAG_DECOY);
      record++;
    end
    return record;
  endfunction

  // compare the bench's element list of every case op with the reference model's
  function automatic int check_case_elements();
    int next_element;
    int checked;
    next_element = 0;
    checked = 0;
    for (int r = 0; r < CASE_OPS_MAX; r++) begin
      int count;
      logic [63:0] desc;
      logic [47:0] address [MAX_ELEMENTS];
      logic [7:0] mask [MAX_ELEMENTS];
      int index [MAX_ELEMENTS];
      logic [47:0] low;
      logic [47:0] high;
      bit ranged;
      if (case_field(r, FIELD_GROUP) == 0)
        break;
      desc = case_ops[r][1087:1024];
      count = op_elements(desc, case_ops[r][1135:1088], case_ops[r][1215:1152], case_ops[r][1023:0], address, mask, index);

      // the byte range, whole space included
      ranged = op_range(desc, case_ops[r][1135:1088], case_ops[r][1215:1152], case_ops[r][1023:0], low, high);
      if (ranged != (case_ops[r][1279:1216] != '1) || (ranged && (64'(low) != case_ops[r][1279:1216]
                                                                  || 64'(high) != case_ops[r][1343:1280])))
        fail($sformatf("case %0d op %0d: range %h to %h, the reference model has %h to %h", case_field(r, FIELD_CASE),
                       case_field(r, FIELD_OP), low, high, case_ops[r][1279:1216], case_ops[r][1343:1280]));
      if (case_field(r, FIELD_STORE_ENTRIES) != vlsq_pkg::STORE_ENTRIES)
        fail($sformatf("case %0d op %0d was generated for %0d store entries, the design has %0d; run model/make_cases.py",
                       case_field(r, FIELD_CASE), case_field(r, FIELD_OP), case_field(r, FIELD_STORE_ENTRIES),
                       vlsq_pkg::STORE_ENTRIES));
      if (count != case_field(r, FIELD_ELEMENTS))
        fail($sformatf("case %0d op %0d: %0d elements, the reference model has %0d", case_field(r, FIELD_CASE),
                       case_field(r, FIELD_OP), count, case_field(r, FIELD_ELEMENTS)));
      if (int'(op_illegal(desc)) != ((case_field(r, FIELD_FLAGS) >> 3) & 1))
        fail($sformatf("case %0d op %0d: protocol error flag differs from the reference model", case_field(r, FIELD_CASE),
                       case_field(r, FIELD_OP)));
      for (int e = 0; e < count; e++) begin
        logic [127:0] element;
        element = case_elements[next_element];
        if (int'(element[71:56]) != r || int'(element[87:72]) != e || element[47:0] != {address[e][47:3], 3'b0}
            || element[55:48] != mask[e] || int'(element[103:88]) != index[e])
          fail($sformatf("case %0d op %0d check %0d: address %h mask %b element %0d, the reference model has %h %b %0d",
                         case_field(r, FIELD_CASE), case_field(r, FIELD_OP), e, address[e], mask[e], index[e],
                         element[47:0], element[55:48], element[103:88]));
        next_element++;
        checked++;
      end
    end
    return checked;
  endfunction

  // a load hits the head of a full store buffer in bank 3, whose credits come back at a swept time, and a
  // younger store to the same bytes then takes the freed entry
  task automatic full_buffer_sweep_case(input int hold, input int number);
    int fill;
    int remaining;
    int p;
    logic [47:0] start;
    fill = vlsq_pkg::STORE_ENTRIES + CREDITS;
    start = region_address(3, 0) + 48'(number) * 48'h1_0000 + 48'h18;
    quiesce();
    set_ctrl(32'd1);
    $display("full buffer: %0d store elements to bank 3, credits held %0d cycles, at cycle %0d", fill, hold, cycle);
    remaining = fill;
    while (remaining > 0) begin
      int vl;
      vl = remaining > 16 ? 16 : remaining;
      p = add_op(make_op(2'd1, 1'b1, 3, 0, vl, 32'h0070_0000), start + 48'((fill - remaining) * 64), 64'd64, '0, 0, 0, 0);
      prog_commit_delay[p] = 1;
      prog_case[p] = 1000 + number;
      if (remaining == fill) begin
        prog_hold_bank[p] = 3;
        prog_hold_cycles[p] = hold;
      end
      remaining -= vl;
    end
    p = add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0070_0080 + 32'(number)), start + 48'(CREDITS * 64), '0, '0, 0, 0, 0);
    prog_case[p] = 1000 + number;
    p = add_op(make_op(2'd0, 1'b1, 3, 0, 1, 32'h0070_0000), start + 48'(CREDITS * 64), '0, '0, 0, 0, 0);
    prog_case[p] = 1000 + number;
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
  endtask

  task automatic full_buffer_sweep_all(output int count);
    int fill;
    fill = vlsq_pkg::STORE_ENTRIES + CREDITS;
    count = 0;
    for (int hold = fill - 4; hold < fill + 26; hold += 2) begin
      full_buffer_sweep_case(hold, count);
      count++;
    end
  endtask

  // A committed store element waits in bank 3 without a credit while 90 short loads to bank 0 dispatch behind
  // it, so dispatch must stop 64 ids ahead of the store.
  task automatic id_window_case();
    int p;
    int first_id;
    int most_ahead;
    logic [47:0] start;
    start = region_address(4, 0);
    quiesce();
    $display("id window: a held store in bank 3 and 90 loads behind it, at cycle %0d", cycle);
    first_id = int'(next_id);
    p = add_op(make_op(2'd1, 1'b1, 3, 0, CREDITS + 1, 32'h0071_0000), start + 48'h18, 64'd64, '0, 0, 0, 0);
    prog_commit_delay[p] = 1;
    prog_hold_bank[p] = 3;
    prog_hold_cycles[p] = 400;
    for (int k = 0; k < 90; k++) begin
      p = add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0071_0004), start + 48'h1000 + 48'(k * 64), '0, '0, 0, 0, 0);
      prog_case[p] = 2000;
    end
    dispatch_paused = 1'b0;
    most_ahead = 0;
    while (next_prog < prog_count) begin
      @(negedge clk);
      if (store_queue[3].size() != 0 && int'(8'(next_id - 8'(first_id))) > most_ahead)
        most_ahead = int'(8'(next_id - 8'(first_id)));
    end
    $display("id window: at most %0d ops accepted from the held store on", most_ahead);
    if (most_ahead > 64)
      fail($sformatf("%0d ops accepted from a store that still has state", most_ahead));
  endtask

  // The true hit in every bank is the third youngest, behind two partial-tag aliases 48 and 49 entries younger.
  // The store just after it is held 70 cycles longer, so a load element that waits on the wrong entry is late.
  // Each step takes 51 entries of every buffer, so 64 steps put the true hit at every position.
  task automatic third_hit_case(input int step);
    int first;
    int p;
    logic [47:0] target;
    target = region_address(6, 0) + 48'(step) * 48'h1_0000;
    quiesce();
    if (step % 16 == 0)
      $display("third hit: step %0d at cycle %0d", step, cycle);
    first = add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0072_0000), target, '0, '0, 0, 0, 0);
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0072_0000), target + 48'h4000, '0, '0, 0, 0, 0));
    for (int k = 1; k <= 23; k++)
      void'(add_op(make_op(2'd0, 1'b1, 3, 0, 16, 32'h0072_0000), target + 48'h4000 + 48'(k * 128), '0, '0, 0, 0, 0));
    for (int k = 1; k <= 2; k++)
      void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0072_0000), target ^ (48'(k * 'h1001) << 6), '0, '0, 0, 0, 0));
    p = add_op(make_op(2'd0, 1'b0, 3, 0, 8, 32'h0072_0100 + 32'(step)), target, '0, '0, 12, 0, 0);
    prog_latency_limit[p] = 70;
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0072_0000), target + 48'h8000, '0, '0, 0, 0, 0));
    for (int q = first; q < prog_count; q++) begin
      prog_case[q] = 3000 + step;
      prog_commit_delay[q] = 1;
    end
    prog_commit_delay[first] = 100;
    prog_commit_delay[first + 1] = 170;
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
  endtask

  // A load hits two stores to its bytes, 42 entries apart, and a younger partial-tag alias. Across the wrap the
  // pickers must still take the younger store as the second youngest hit. Each step takes 45 entries.
  task automatic second_hit_case(input int step);
    int first;
    logic [47:0] target;
    target = region_address(10, 0) + 48'(step) * 48'h1_0000;
    quiesce();
    if (step % 16 == 0)
      $display("second hit: step %0d at cycle %0d", step, cycle);
    first = add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0073_0000), target, '0, '0, 0, 0, 0);
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0073_0000), target + 48'h4000, '0, '0, 0, 0, 0));
    for (int k = 1; k <= 20; k++)
      void'(add_op(make_op(2'd0, 1'b1, 3, 0, 16, 32'h0073_0000), target + 48'h4000 + 48'(k * 128), '0, '0, 0, 0, 0));
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0073_0000), target, '0, '0, 0, 0, 0));
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0073_0000), target ^ (48'h1001 << 6), '0, '0, 0, 0, 0));
    void'(add_op(make_op(2'd0, 1'b0, 3, 0, 8, 32'h0073_0100 + 32'(step)), target, '0, '0, 12, 0, 0));
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0073_0000), target + 48'h8000, '0, '0, 0, 0, 0));
    for (int q = first; q < prog_count; q++) begin
      prog_case[q] = 4000 + step;
      prog_commit_delay[q] = 1;
    end
    prog_commit_delay[first] = 100;
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
  endtask

  // Every bank holds one store that is a partial-tag alias of the 16 load elements it gets, so each check has
  // exactly one false hit. A single hit holds no load in the queue, so each bank must send its 16 requests within
  // 24 cycles, where a hold behind every load would take 32. One entry a step puts the alias at every position.
  task automatic single_hit_case(input int step);
    int p;
    logic [47:0] target;
    logic [1023:0] spread;
    target = region_address(14, 0) + 48'(step) * 48'h1000;
    spread = '0;
    for (int j = 0; j < 128; j++)
      spread[j * 8 +: 8] = 8'(8 * (j % 8) + (j / 8) % 8);
    quiesce();
    if (step % 16 == 0)
      $display("single hit: step %0d at cycle %0d", step, cycle);
    p = add_op(make_op(2'd0, 1'b1, 3, 0, 8, 32'h0074_0000), target ^ (48'h1001 << 6), '0, '0, 0, 0, 0);
    prog_commit_delay[p] = 40;
    prog_case[p] = 5000 + step;
    p = add_op(make_op(2'd2, 1'b0, 0, 0, 128, 32'h0074_0100 + 32'(step)), target, '0, spread, 0, 0, 0);
    prog_span_limit[p] = 24;
    prog_case[p] = 5000 + step;
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
  endtask

  // the id of program op p while it is in the unit, or -1
  function automatic int live_id(input int p);
    for (int id = 0; id < IDS; id++)
      if (id_valid[id] && id_prog[id] == p && id_kill[id] < 0 && id_commit[id] < 0)
        return id;
    return -1;
  endfunction

  // A killed load's id must not come back within the bound after its last L1 request. Bank 0's credits are
  // used up by a committed store and held, so load K's bank-0 element waits in the tracker while its bank-1
  // element returns. Loads to the other banks follow until the commit lag stops dispatch, K is flushed, and
  // the credits come back near the flush so that K's last request falls in the flush's window.
  task automatic id_reuse_case(input int release_offset, input int number);
    int p;
    int load_k;
    int first_id;
    int flush_at;
    logic [47:0] start;
    start = region_address(8, 0) + 48'(number) * 48'h1_0000;
    quiesce();
    $display("id reuse: credits of bank 0 back %0d cycles from the flush, at cycle %0d", release_offset, cycle);
    l1_hold_until[0] = 1 << 30;
    p = add_op(make_op(2'd1, 1'b1, 3, 0, CREDITS, 32'h0075_0000), start, 64'd64, '0, 0, 0, 0);
    prog_commit_delay[p] = 1;
    prog_case[p] = 6000 + number;
    load_k = add_op(make_op(2'd0, 1'b0, 3, 0, 2, 32'h0075_0004), start + 48'h1000, '0, '0, 0, 0, 0);
    prog_case[load_k] = 6000 + number;
    for (int k = 0; k < 150; k++) begin
      p = add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0075_0008), start + 48'h2000 + 48'(k * 64 + 8 * (1 + k % 7)), '0, '0,
                 0, 0, 0);
      prog_case[p] = 6000 + number;
    end
    dispatch_paused = 1'b0;

    // wait until dispatch stops at the commit lag
    while (next_prog <= load_k)
      @(negedge clk);
    first_id = live_id(load_k);
    while (!(cycle - last_dispatch > 20 && next_prog < prog_count))
      @(negedge clk);
    $display("id reuse: dispatch stopped %0d ids after load %0d", int'(8'(next_id - 8'(first_id))), first_id);

    flush_at = cycle + 2;
    forced_flush_cycle = flush_at;
    forced_flush_id = first_id;
    l1_hold_until[0] = flush_at + release_offset;
    while (cycle <= flush_at + 4)
      @(negedge clk);
    if (id_last_request[first_id] >= 0)
      $display("id reuse: killed load %0d made its last request %0d cycles after its flush", first_id,
               id_last_request[first_id] - flush_at);
    while (next_prog < prog_count)
      @(negedge clk);
  endtask

  // Check the finished group, then reset the core domain, so that the next group starts with the load-wait
  // table, the counters and the op ids that the reference model assumes.
  task automatic next_group();
    logic [31:0] value;
    quiesce();
    check_program();
    reg_expect(8'h01, 32'(squash_count), "SQUASHES");
    reg_expect(8'h05, 32'(flush_count), "FLUSHES");
    prog_count = 0;
    next_prog = 0;
    @(negedge clk);
    #(0.13);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #(0.41);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    reg_read(8'h00, value);
    if (value !== 32'd1)
      fail($sformatf("CTRL reads %0d after the core reset between groups, expected 1", value));
    dispatch_paused = 1'b0;
  endtask

  // read the cases and compare their elements with the bench's
  task automatic load_cases();
    for (int e = 0; e < CASE_ELEMENTS_MAX; e++)
      case_elements[e] = '0;
    for (int r = 0; r < CASE_OPS_MAX; r++)
      case_ops[r] = '0;
    $readmemh("tests/cases/vlsq_cases_ops.hex", case_ops);
    $readmemh("tests/cases/vlsq_cases_elements.hex", case_elements);
    $display("cases: %0d elements agree with the reference model", check_case_elements());
  endtask

  // every group named in the plusarg, comma separated, in one run
  task automatic test_case_groups(input string groups);
    int number;
    int list [$];
    number = 0;
    for (int i = 0; i <= groups.len(); i++)
      if (i == groups.len() || groups[i] == 8'h2c) begin
        list.push_back(number);
        number = 0;
      end else if (groups[i] >= 8'h30 && groups[i] <= 8'h39)
        number = number * 10 + int'(groups[i]) - 48;
      else
        fail($sformatf("bad group list %s", groups));
    load_cases();

    // Allow 30,000 cycles a group and as many again, because one group takes up to 25,300.
    max_cycles = 30000 * (list.size() + 1);
    latency_min = 3;
    latency_max = 6;
    start();
    for (int k = 0; k < list.size(); k++) begin
      if (k > 0)
        next_group();
      test_cases(list[k]);
    end
  endtask

  task automatic test_cases(input int group);
    int record;
    int cases;
    int first_case;
    record = 0;
    cases = 0;
    if (!$value$plusargs("from_case=%d", first_case))
      first_case = 0;
    while (record < CASE_OPS_MAX && case_field(record, FIELD_GROUP) != 0) begin
      int number;
      if (case_field(record, FIELD_GROUP) != group || case_field(record, FIELD_CASE) < first_case) begin
        record++;
        continue;
      end

      // one case at a time, from an empty unit
      number = case_field(record, FIELD_CASE);
      if (group == 4 && cases % 64 == 0)
        $display("case %0d: cycle %0d", number, cycle);
      quiesce();
      set_ctrl({30'd0, case_flag(record, FLAG_FREEZE), case_flag(record, FLAG_PREDICT)});
      if (case_flag(record, FLAG_REGISTER_RESET))
        reg_reset_pulse(0);
      offer_through_kill = case_flag(record, FLAG_OFFER_THROUGH_KILL);
      if (group != 4)
        $display("case %0d: starts at cycle %0d", number, cycle);
      record = queue_case(record);
      dispatch_paused = 1'b0;
      while (next_prog < prog_count)
        @(negedge clk);
      cases++;
    end
    quiesce();
    offer_through_kill = 1'b0;
    if (group == 1) begin
      id_window_case();
      cases++;
      for (int step = 0; step < 64; step++)
        third_hit_case(step);
      for (int step = 0; step < 64; step++)
        single_hit_case(step);
      cases += 128;
    end
    if (group == 2) begin
      int swept;
      logic [31:0] waits;
      full_buffer_sweep_all(swept);
      cases += swept;
      quiesce();
      reg_read(8'h03, waits);
      $display("cases: WAITS reads %0d", waits);
      if (waits == 0)
        fail("WAITS reads 0 after loads that waited behind older stores");
      dispatch_paused = 1'b0;
    end
    if (group == 3) begin
      for (int step = 0; step < 64; step++)
        second_hit_case(step);
      cases += 64;
    end
    if (group == 5) begin
      for (int offset = -8; offset <= 1; offset++) begin
        id_reuse_case(offset, cases);
        cases++;
      end
      quiesce();
    end

    // a whole group 5 must have made each of these events happen
    if (group == 5 && first_case == 0) begin
      if (replay_same_cycle == 0)
        fail("no op dispatched again under its earlier base tag got the writeback in its acceptance cycle");
      if (decoys_sent == 0)
        fail("no writeback was sent while an op was held at the port");
      if (flush_cycle_kills == 0)
        fail("no op was accepted in a flush cycle");
      if (reuse_samples == 0)
        fail("no killed load's id was given out again");
      dispatch_paused = 1'b0;
    end
    if (cases == 0)
      fail($sformatf("no directed case in group %0d", group));
    $display("cases: %0d cases of group %0d dispatched", cases, group);
  endtask

  // CTRL.freeze of release 1.1, with the load-wait counters seen through the cases of groups 6 to 11
  task automatic test_freeze();
    load_cases();
    max_cycles = 80000;
    latency_min = 3;
    latency_max = 6;
    start();
    reg_expect(8'h00, 32'd1, "CTRL after the power-on reset");

    // A release 1.0 host turns prediction off and on again; training must stay on.
    $display("freeze: the release 1.0 sequence, CTRL 0x0 then 0x1");
    set_ctrl(32'd0);
    set_ctrl(32'd1);
    test_cases(6);

    // freeze at 1 when the core domain is reset
    set_ctrl(32'd3);
    $display("freeze: core reset with CTRL at 0x3");
    next_group();
    test_cases(7);

    // bits 31:2 are ignored, bit 1 is taken
    quiesce();
    reg_write_value(8'h00, 32'hffff_fffe);
    reg_expect(8'h00, 32'd2, "CTRL");
    reg_write_value(8'h00, 32'hffff_fffd);
    reg_expect(8'h00, 32'd1, "CTRL");
    ctrl_value = 32'd1;

    // CTRL writes of 0x3 cut by a register-port reset, then made across squashes and retirements
    $display("freeze: register-port resets across a CTRL write of 0x3");
    next_group();
    handshake_cases(8);
    $display("freeze: squashes and retirements across a CTRL write of 0x3");
    next_group();
    handshake_cases(9);

    // CTRL writes of 0x1 over 0x3 across squashes and retirements, then writes of 0x3 met by a core reset
    $display("freeze: squashes and retirements across a CTRL write of 0x1");
    next_group();
    handshake_cases(10);
    $display("freeze: core resets across a CTRL write of 0x3");
    next_group();
    handshake_cases(11);
    set_ctrl(32'd1);
    dispatch_paused = 1'b0;
  endtask

  // Release 1.1: CTRL writes cut by a register-port reset (group 8), made while the table trains (groups 9 and 10)
  // and met by a core reset (group 11)
  localparam int BRANCH_TRAINING = 0;
  localparam int BRANCH_FROZEN = 1;
  localparam int BRANCH_EITHER = 2;

  // squashes that the reference model expects of the case that starts at record
  function automatic int case_squashes(input int record);
    int total;
    int number;
    total = 0;
    number = case_field(record, FIELD_CASE);
    while (record < CASE_OPS_MAX && case_field(record, FIELD_CASE) == number) begin
      if (case_field(record, FIELD_SQUASHES) != NONE)
        total += case_field(record, FIELD_SQUASHES);
      record++;
    end
    return total;
  endfunction

  // the last op id that program op p was dispatched under, or -1
  function automatic int last_id(input int p);
    int found;
    found = -1;
    for (int id = 0; id < IDS; id++)
      if (id_valid[id] && id_prog[id] == p && (found < 0 || id_accept[id] > id_accept[found]))
        found = id;
    return found;
  endfunction

  // A register-port reset falls at a swept offset from the rise of reg_req of a CTRL write of 0x3, from 19.8 ns
  // before it to 66.0 ns after it, past the fall of reg_ack near 57 ns. The request rises 0.5 ns after a falling
  // edge of reg_clk and the offsets miss every edge of reg_clk, so that no step races the host or the reset
  // synchronizer.
  task automatic cut_write(input int step, output int branch, output bit ignored_write, output bit ended_write);
    real offset;
    real reset_time;
    real done_time;
    logic [31:0] value;
    logic [31:0] unused;
    logic done;
    bit request_in_reset;
    string status;
    offset = -19.83 + 2.2 * step;
    done_time = -1.0;
    @(negedge reg_clk);
    fork
      begin
        #(4 * reg_period_ns + 0.5);
        request_in_reset = u_host.in_reset();
        u_host.access(1'b1, 8'h00, 32'd3, unused, done);
        done_time = $realtime;
      end
      begin
        #(4 * reg_period_ns + 0.5 + offset);
        reset_time = $realtime;
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        #(1.7);
        reg_rst_n = 1'b1;
      end
    join
    repeat (3) @(negedge reg_clk);
    reg_read(8'h00, value);
    ignored_write = request_in_reset && !done;
    ended_write = done && done_time < reset_time;
    if (ignored_write)
      status = "request made and dropped in reset";
    else if (request_in_reset)
      status = "request made in reset and held past it";
    else if (!done)
      status = "handshake cut before reg_ack";
    else if (ended_write)
      status = "handshake ended before the reset";
    else
      status = "handshake cut after reg_ack";
    $display("cut write %0d: reg_rst_n falls %0.2f ns from reg_req, %s, CTRL reads 0x%0h", step, offset, status, value);

    // both bits or neither, and the ends of the sweep as the resets table gives them
    if (value !== 32'd1 && value !== 32'd3)
      fail($sformatf("CTRL reads 0x%0h after a register-port reset cut a write of 0x3 over 0x1, expected 0x1 or 0x3",
                     value));
    else if (ignored_write && value !== 32'd1)
      fail("CTRL reads 0x3 although its write was requested and dropped while the register port was in reset");
    else if (ended_write && value !== 32'd3)
      fail("CTRL reads 0x1 although the handshake of its write of 0x3 had ended before the register-port reset");
    ctrl_value = value;
    branch = value[1] === 1'b1 ? BRANCH_FROZEN : BRANCH_TRAINING;
  endtask

  // A core reset falls at a swept offset from the rise of reg_req of a CTRL write of 0x3, from 6.6 ns before it to
  // 66 ns after it, past the fall of reg_ack near 57 ns. The steps are 1.1 ns up to 29.7 ns, where the reset meets the
  // write's perform, its acknowledge near 27 ns and the unit's drop of the request 15 ns later, and 3.3 ns after that.
  // rst_n falls 0.13 ns after the first falling edge of clk at or after the offset, as the system asserts it, and is
  // held for 10 cycles. The core domain is in reset at the latest 3 cycles after rst_n falls. The write must then be
  // performed after the reset when the reset came before reg_ack rose, or when reg_req was still 1 four reg_clk cycles
  // into it, and a reset after the end of the handshake must leave CTRL at 0x1. A reset in between may leave either
  // value, because the host has dropped the request by then.
  task automatic reset_write(input int step, output int branch, output bit requested_in_reset,
                             output bit ended_write);
    real offset;
    real request_time;
    real request_fall_time;
    real fall_time;
    real rise_time;
    real ack_time;
    real done_time;
    logic [31:0] value;
    logic [31:0] unused;
    logic done;
    bit before_ack;
    bit held_request;
    string status;
    offset = step < 34 ? -6.63 + 1.1 * step : 32.97 + 3.3 * (step - 34);
    ack_time = -1.0;
    @(negedge reg_clk);
    fork
      begin
        #(4 * reg_period_ns + 0.5);
        request_time = $realtime;
        u_host.access(1'b1, 8'h00, 32'd3, unused, done);
        request_fall_time = u_host.request_fall_time;
        done_time = $realtime;
      end
      begin
        #(4 * reg_period_ns + 0.5);
        wait (reg_ack === 1'b1);
        ack_time = $realtime;
      end
      begin
        #(4 * reg_period_ns + 0.5 + offset);
        @(negedge clk);
        #(0.13);
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (10) @(negedge clk);
        #(0.41);
        rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
    repeat (6) @(negedge clk);
    reg_read(8'h00, value);
    requested_in_reset = fall_time + 3 * period_ns < request_time && request_time < rise_time;
    before_ack = fall_time + 3 * period_ns < ack_time;
    held_request = request_fall_time > fall_time + 3 * period_ns + 4 * reg_period_ns;
    ended_write = done && done_time < fall_time;
    if (requested_in_reset)
      status = "request made in core reset";
    else if (before_ack)
      status = "core reset before reg_ack";
    else if (held_request)
      status = "core reset after reg_ack, reg_req held 4 cycles into it";
    else if (ended_write)
      status = "handshake ended before the reset";
    else
      status = "core reset at or after reg_ack";
    $display("reset write %0d: rst_n falls %0.2f ns from reg_req, reg_ack rises %0.2f ns from it, %s, CTRL reads 0x%0h",
             step, fall_time - request_time, ack_time - request_time, status, value);

    // both bits or neither, and the outcomes that the resets table fixes
    if (value !== 32'd1 && value !== 32'd3)
      fail($sformatf("CTRL reads 0x%0h after a core reset met a write of 0x3 over 0x1, expected 0x1 or 0x3", value));
    else if (before_ack && value !== 32'd3)
      fail("CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose");
    else if (held_request && value !== 32'd3)
      fail("CTRL reads 0x1 although reg_req of its write of 0x3 was still 1 four reg_clk cycles into the core reset");
    else if (ended_write && value !== 32'd1)
      fail("CTRL reads 0x3 although the handshake of its write had ended before the core reset");
    ctrl_value = value;
    branch = value[1] === 1'b1 ? BRANCH_FROZEN : BRANCH_TRAINING;
  endtask

  // CTRL is written with value start cycles into the case that starts at record, and the case's training event is
  // then placed against the handshake: a squash by its squash_valid cycle, a retirement of a load that waited
  // between its store's base writeback plus 5 cycles and the load's first L1 request.
  task automatic write_during_case(input int record, input int start, input string kind, input logic [31:0] value,
                                   output int branch);
    int first;
    int request;
    int ack;
    int early;
    int late;
    first = prog_count;
    void'(queue_case(record));
    last_squash_cycle = -1;
    dispatch_paused = 1'b0;
    fork
      begin
        repeat (start) @(negedge clk);
        reg_write_value(8'h00, value);
        request = request_rise_cycle;
        ack = ack_rise_cycle;
      end
      while (next_prog < prog_count)
        @(negedge clk);
    join
    quiesce();
    reg_expect(8'h00, value, "CTRL");
    ctrl_value = value;

    // the first and last cycle in which the event can have happened
    if (kind == "squash") begin
      early = last_squash_cycle;
      late = last_squash_cycle;
    end else begin
      int store_id;
      int load_id;
      store_id = last_id(first);
      load_id = last_id(prog_count - 1);
      early = store_id < 0 || id_base_wb[store_id] < 0 ? -1 : id_base_wb[store_id] + 5;
      late = load_id < 0 ? -1 : id_first_request[load_id] - 1;
    end
    if (early < 0 || late < 0) begin
      fail($sformatf("case %0d: no %s to place against the CTRL write", case_field(record, FIELD_CASE), kind));
      branch = BRANCH_EITHER;
      return;
    end

    // the old freeze if registered before reg_req rose, the new one if after reg_ack rose
    if (late <= request - 2)
      branch = value[1] ? BRANCH_TRAINING : BRANCH_FROZEN;
    else if (early >= ack)
      branch = value[1] ? BRANCH_FROZEN : BRANCH_TRAINING;
    else
      branch = BRANCH_EITHER;
    $display("%s at cycles %0d to %0d, reg_req at %0d, reg_ack at %0d (%0d from reg_ack): %s", kind, early, late,
             request, ack, late - ack, branch == BRANCH_TRAINING ? "must train" : branch == BRANCH_FROZEN ?
             "must not train" : "either way");
  endtask

  task automatic handshake_cases(input int group);
    int record;
    int branch;
    int cut_steps;
    int ignored_steps;
    int ended_steps;
    int reset_steps;
    int reset_requested_steps;
    int reset_ended_steps;
    int squash_steps;
    int retirement_steps;
    int squash_branches [3];
    int retirement_branches [3];
    int either_trained;
    record = 0;
    branch = BRANCH_EITHER;
    cut_steps = 0;
    ignored_steps = 0;
    ended_steps = 0;
    reset_steps = 0;
    reset_requested_steps = 0;
    reset_ended_steps = 0;
    squash_steps = 0;
    retirement_steps = 0;
    squash_branches = '{0, 0, 0};
    retirement_branches = '{0, 0, 0};
    either_trained = 0;
    while (record < CASE_OPS_MAX && case_field(record, FIELD_GROUP) != 0) begin
      int number;
      int next;
      int first;
      bit neutral;
      number = case_field(record, FIELD_CASE);
      next = record;
      while (next < CASE_OPS_MAX && case_field(next, FIELD_CASE) == number)
        next++;
      if (case_field(record, FIELD_GROUP) != group
          || (case_flag(record, FLAG_IF_TRAINING) && branch == BRANCH_FROZEN)
          || (case_flag(record, FLAG_IF_FROZEN) && branch != BRANCH_FROZEN)) begin
        record = next;
        continue;
      end
      quiesce();
      if (!case_flag(record, FLAG_IF_TRAINING) && !case_flag(record, FLAG_IF_FROZEN))
        set_ctrl({30'd0, case_flag(record, FLAG_FREEZE), case_flag(record, FLAG_PREDICT)});

      // the write cut by a reset, and the branch that its read-back picks
      if (case_flag(record, FLAG_CUT_WRITE)) begin
        bit ignored_write;
        bit ended_write;
        cut_write(cut_steps, branch, ignored_write, ended_write);
        cut_steps++;
        ignored_steps += int'(ignored_write);
        ended_steps += int'(ended_write);
      end

      // the write met by a core reset, and the branch that its read-back picks
      if (case_flag(record, FLAG_RESET_WRITE)) begin
        bit requested_in_reset;
        bit ended_write;
        reset_write(reset_steps, branch, requested_in_reset, ended_write);
        reset_steps++;
        reset_requested_steps += int'(requested_in_reset);
        reset_ended_steps += int'(ended_write);
      end
      $display("case %0d: starts at cycle %0d", number, cycle);

      // A write during the case, timed from the case's start, turns freeze over. Group 10 leaves out the starts
      // that put the event long after reg_ack and steps more coarsely, to keep the run short. Its first starts put
      // the event past reg_ack, which rises about 23 cycles after reg_req.
      if (case_flag(record, FLAG_WRITE_DURING)) begin
        logic [31:0] written;
        written = case_flag(record, FLAG_FREEZE) ? 32'd1 : 32'd3;
        if (case_squashes(record) > 0) begin
          write_during_case(record, group == 9 ? 2 * squash_steps : 15 + 3 * squash_steps, "squash", written,
                            branch);
          squash_steps++;
          squash_branches[branch]++;
        end else begin
          write_during_case(record, group == 9 ? 3 * retirement_steps : 19 + 4 * retirement_steps, "retirement",
                            written, branch);
          retirement_steps++;
          retirement_branches[branch]++;
        end
        record = next;
        continue;
      end

      // Either outcome is allowed, so the probe runs without expectations and must match one branch.
      neutral = case_flag(record, FLAG_IF_TRAINING) && branch == BRANCH_EITHER;
      first = prog_count;
      void'(queue_case(record));
      if (neutral)
        for (int p = first; p < prog_count; p++) begin
          prog_expect_wait[p] = 1'b0;
          prog_expect_ahead[p] = 1'b0;
          prog_expect_squash[p] = -1;
        end
      dispatch_paused = 1'b0;
      while (next_prog < prog_count)
        @(negedge clk);
      if (neutral) begin
        int squashes;
        quiesce();
        squashes = 0;
        for (int p = first; p < prog_count; p++)
          squashes += prog_squashes[p];
        if (squashes == case_squashes(record)) begin
          either_trained++;
          $display("case %0d: the counter was trained", number);
        end else if (squashes == case_squashes(next))
          $display("case %0d: the counter was held", number);
        else
          fail($sformatf("case %0d: %0d squashes, neither the %0d of a trained counter nor the %0d of a held one",
                         number, squashes, case_squashes(record), case_squashes(next)));
      end
      record = next;
    end
    quiesce();

    // Each sweep must reach both ends, or its checks would prove nothing.
    if (cut_steps > 0) begin
      $display("cases: %0d writes cut by a register-port reset, %0d dropped in reset, %0d ended before it",
               cut_steps, ignored_steps, ended_steps);
      if (ignored_steps == 0 || ended_steps == 0)
        fail("the register-port reset sweep missed an end of the CTRL handshake");
    end
    if (reset_steps > 0) begin
      $display("cases: %0d writes met by a core reset, %0d requested in reset, %0d ended before it", reset_steps,
               reset_requested_steps, reset_ended_steps);
      if (reset_requested_steps == 0 || reset_ended_steps == 0)
        fail("the core reset sweep missed an end of the CTRL handshake");
    end
    if (squash_steps + retirement_steps > 0) begin
      $display("cases: %0d squashes around the CTRL write, %0d must train, %0d must not, %0d either way",
               squash_steps, squash_branches[BRANCH_TRAINING], squash_branches[BRANCH_FROZEN],
               squash_branches[BRANCH_EITHER]);
      $display("cases: %0d retirements around the CTRL write, %0d must train, %0d must not, %0d either way",
               retirement_steps, retirement_branches[BRANCH_TRAINING], retirement_branches[BRANCH_FROZEN],
               retirement_branches[BRANCH_EITHER]);
      $display("cases: %0d of the events that could go either way trained the table", either_trained);
      if (squash_branches[BRANCH_TRAINING] == 0 || squash_branches[BRANCH_FROZEN] == 0
          || retirement_branches[BRANCH_TRAINING] == 0 || retirement_branches[BRANCH_FROZEN] == 0)
        fail("a sweep of training events missed an end of the CTRL handshake");
    end
    $display("cases: group %0d done", group);
  endtask
