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
  localparam int NONE = 16'hffff;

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
      if (case_field(r, FIELD_GROUP) == 0)
        break;
      desc = case_ops[r][1087:1024];
      count = op_elements(desc, case_ops[r][1135:1088], case_ops[r][1215:1152], case_ops[r][1023:0], address, mask);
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
            || element[55:48] != mask[e])
          fail($sformatf("case %0d op %0d element %0d: address %h mask %b, the reference model has %h %b",
                         case_field(r, FIELD_CASE), case_field(r, FIELD_OP), e, address[e], mask[e], element[47:0],
                         element[55:48]));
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

  task automatic test_cases(input int group);
    int record;
    int cases;
    for (int r = 0; r < CASE_OPS_MAX; r++)
      case_ops[r] = '0;
    for (int e = 0; e < CASE_ELEMENTS_MAX; e++)
      case_elements[e] = '0;
    $readmemh("tests/cases/vlsq_cases_ops.hex", case_ops);
    $readmemh("tests/cases/vlsq_cases_elements.hex", case_elements);
    $display("cases: %0d elements agree with the reference model", check_case_elements());
    latency_min = 3;
    latency_max = 6;
    start();
    record = 0;
    cases = 0;
    while (record < CASE_OPS_MAX && case_field(record, FIELD_GROUP) != 0) begin
      int number;
      int flags;
      if (case_field(record, FIELD_GROUP) != group) begin
        record++;
        continue;
      end

      // one case at a time, from an empty unit
      number = case_field(record, FIELD_CASE);
      flags = case_field(record, FIELD_FLAGS);
      if (group == 4 && cases % 64 == 0)
        $display("case %0d: cycle %0d", number, cycle);
      quiesce();
      set_ctrl(32'((flags >> 1) & 1));
      if (group != 4)
        $display("case %0d: starts at cycle %0d", number, cycle);
      while (record < CASE_OPS_MAX && case_field(record, FIELD_GROUP) == group && case_field(record, FIELD_CASE) == number) begin
        int p;
        flags = case_field(record, FIELD_FLAGS);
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
        prog_expect_wait[p] = ((flags >> 4) & 1) == 1;
        prog_expect_ahead[p] = ((flags >> 5) & 1) == 1;
        record++;
      end
      dispatch_paused = 1'b0;
      while (next_prog < prog_count)
        @(negedge clk);
      cases++;
    end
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
    if (cases == 0)
      fail($sformatf("no directed case in group %0d", group));
    $display("cases: %0d cases of group %0d dispatched", cases, group);
  endtask
