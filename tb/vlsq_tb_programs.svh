// vlsq testbench programs

  localparam logic [47:0] MEMORY_BASE = 48'h0000_4000_0000;

  function automatic logic [47:0] region_address(input int region, input int offset);
    return MEMORY_BASE + 48'(region) * 48'h10_0000 + 48'(offset);
  endfunction

  function automatic int random_vl(input int eew);
    int most;
    most = 128 >> eew;
    case ($urandom_range(3, 0))
      0: return most;
      1: return $urandom_range(8, 1);
      default: return $urandom_range(most, 1);
    endcase
  endfunction

  // share of misaligned strides, indices and bases in random programs, in percent
  function automatic void misaligned_share(input int percent);
    if (!$value$plusargs("misaligned_percent=%d", misaligned_percent))
      misaligned_percent = percent;
  endfunction

  function automatic bit misaligned_draw();
    return misaligned_percent > 0 && $urandom_range(99, 0) < misaligned_percent;
  endfunction

  // index elements, multiples of the element width except for a share of misaligned ones
  function automatic logic [1023:0] random_vector(input int ieew, input int vl, input int eew, input int span);
    logic [1023:0] vector;
    int limit;
    vector = '0;
    limit = span >> eew;
    if (ieew == 0 && limit > (256 >> eew))
      limit = 256 >> eew;
    for (int j = 0; j < vl; j++) begin
      logic [63:0] value;
      value = 64'($urandom_range(limit - 1, 0)) << eew;
      if (eew > 0 && misaligned_draw())
        value = value + 64'($urandom_range((1 << eew) - 1, 1));
      case (ieew)
        0: vector[j * 8 +: 8] = value[7:0];
        1: vector[j * 16 +: 16] = value[15:0];
        2: vector[j * 32 +: 32] = value[31:0];
        default: vector[j * 64 +: 64] = value;
      endcase
    end
    return vector;
  endfunction

  function automatic logic [63:0] random_stride(input int eew);
    int width;
    width = 1 << eew;
    if (eew > 0 && misaligned_draw())
      return $urandom_range(1, 0) == 1 ? 64'($urandom_range(100, 1)) : -64'($urandom_range(100, 1));
    case ($urandom_range(9, 0))
      0: return 64'd0;
      1: return 64'(width);
      2: return -64'(width);
      3: return 64'(width * $urandom_range(16, 2));
      4: return -64'(width * $urandom_range(16, 2));
      5: return 64'd4096;
      6: return -64'd4096;
      7: return 64'd1 << 18;
      8: return 64'(8 * $urandom_range(12, 1));
      default: return -64'(8 * $urandom_range(12, 1));
    endcase
  endfunction

  function automatic logic [31:0] random_pc();
    return 32'h0010_0000 + 32'($urandom_range(23, 0) * 4);
  endfunction

  // one random op of the kinds set in kinds (bit 0 unit-stride, bit 1 strided, bit 2 indexed)
  function automatic int random_op(input int kinds, input int store_percent, input int regions, input int late_base,
                                   input int late_index);
    int mode;
    int eew;
    int ieew;
    int vl;
    int region;
    logic store;
    logic [47:0] base;
    logic [63:0] stride;
    logic [1023:0] vector;
    do
      mode = $urandom_range(2, 0);
    while (!kinds[mode]);
    store = $urandom_range(99, 0) < store_percent;
    eew = $urandom_range(3, 0);
    ieew = $urandom_range(3, 0);
    vl = random_vl(eew);
    if (mode == 2)
      while ((vl << ieew) > 128)
        vl = vl / 2;
    region = $urandom_range(regions - 1, 0);
    base = region_address(region, 512 + ($urandom_range(1535, 0) & ~((1 << eew) - 1)));
    if (mode != 0 && eew > 0 && misaligned_draw())
      base = base + 48'($urandom_range((1 << eew) - 1, 1));
    stride = '0;
    vector = '0;
    if (mode == 0)
      base = region_address(region, 512 + $urandom_range(1535, 0));
    if (mode == 1) begin
      stride = random_stride(eew);
      if (stride[63])
        base = base + 48'h8_0000;
    end
    if (mode == 2)
      vector = random_vector(ieew, vl, eew, 1024);
    return add_op(make_op(2'(mode), store, eew, ieew, vl, random_pc()), base, stride, vector,
                  $urandom_range(3, 0) == 0 ? $urandom_range(late_base, 0) : $urandom_range(2, 0),
                  $urandom_range(late_base, 0),
                  $urandom_range(3, 0) == 0 ? $urandom_range(late_index, 0) : $urandom_range(2, 0));
  endfunction

  // an op with a protocol error
  function automatic int illegal_op();
    logic [63:0] desc;
    case ($urandom_range(2, 0))
      0: desc = make_op(2'd3, 1'($urandom_range(1, 0)), 0, 0, 4, random_pc());
      1: desc = make_op(2'd0, 1'($urandom_range(1, 0)), 3, 0, 32, random_pc());
      default: desc = make_op(2'd2, 1'($urandom_range(1, 0)), 0, 2, 64, random_pc());
    endcase
    return add_op(desc, region_address(0, 0), '0, '0, 0, 0, 0);
  endfunction

  // start traffic after the power-on reset
  task automatic start();
    void'($value$plusargs("bank_stall_permille=%d", bank_stall_permille));
    void'($value$plusargs("flush_permille=%d", flush_permille));
    void'($value$plusargs("commit_stall_permille=%d", commit_stall_permille));
    void'($value$plusargs("dispatch_stall_permille=%d", dispatch_stall_permille));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    running = 1'b1;
    power_on_reset();
    last_progress = cycle;
  endtask

  // CTRL holds predict (bit 0) and, from release 1.1, freeze (bit 1)
  task automatic set_ctrl(input logic [31:0] value);
    if (value == ctrl_value)
      return;
    $display("CTRL: writing 0x%0h at cycle %0d", value, cycle);
    reg_write_value(8'h00, value);
    reg_expect(8'h00, value & 32'h3, "CTRL");
    ctrl_value = value;
  endtask

  // drain the unit, then pause dispatch
  task automatic quiesce();
    // Ops that a flush or squash sent back must dispatch again before the pause, or they would run in the next case.
    while (next_prog < prog_count || !unit_empty() || wbq_due.size() != 0)
      @(negedge clk);
    dispatch_paused = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // sustained unit-stride stream, loads from one region and stores to another
  task automatic test_workload();
    latency_min = 4;
    latency_max = 4;
    store_commit_min = 1;
    store_commit_max = 3;
    for (int k = 0; k < 720; k++) begin
      int eew;
      logic store;
      eew = $urandom_range(3, 0);
      store = k % 2 == 1;
      void'(add_op(make_op(2'd0, store, eew, 0, 128 >> eew, 32'h0020_0000 + 32'((k % 8) * 4)),
                 (store ? MEMORY_BASE + 48'h2_0000 : MEMORY_BASE) + 48'((k / 2) * 128 + 8 * (k % 3)), '0, '0,
                 $urandom_range(2, 0), 0, 0));
    end
    start();
    count_window = 1'b1;
    window_start = cycle + 300;
    while (cycle < window_start + 1000)
      @(negedge clk);
    $display("workload: %0d L1 requests in cycles %0d to %0d", window_requests, window_start, window_start + 999);
    $display("FIGURE checks_per_cycle %0.3f", real'(window_requests) / 1000.0);
    if (window_requests < 8000)
      fail($sformatf("a unit-stride stream must sustain 8 checks a cycle; it reached %0.3f", real'(window_requests) / 1000.0));
    wait_drained();
    reg_expect(8'h03, 32'd0, "WAITS");
  endtask

  task automatic test_strided();
    misaligned_share(20);
    latency_min = 2;
    latency_max = 14;
    bank_stall_permille = 4;
    for (int k = 0; k < 360; k++)
      void'(random_op(3'b011, 45, 2, 40, 0));
    start();
  endtask

  task automatic test_indexed();
    misaligned_share(20);
    latency_min = 2;
    latency_max = 12;
    bank_stall_permille = 3;
    for (int k = 0; k < 280; k++)
      void'(random_op(3'b101, 45, 2, 30, 60));
    for (int k = 0; k < 40; k++)
      void'(random_op(3'b111, 50, 1, 10, 40));
    start();
  endtask

  // late stores with overlapping loads behind them, first without prediction
  function automatic void late_store_group(input int late);
    int eew;
    logic [47:0] base;
    eew = $urandom_range(3, 0);
    base = region_address(0, 512 + $urandom_range(255, 0) * 8);
    void'(add_op(make_op(2'd0, 1'b1, eew, 0, 64 >> eew, 32'h0030_0000), base, '0, '0, late, 0, 0));
    for (int k = 0; k < 3; k++)
      void'(add_op(make_op(2'd0, 1'b0, 3, 0, $urandom_range(8, 1), 32'h0030_0010 + 32'(k * 4)),
                   base + 48'($urandom_range(15, 0) * 8) - 48'd32, '0, '0, 0, 0, 0));
    void'(random_op(3'b111, 50, 1, 10, 20));
  endfunction

  task automatic test_squash();
    latency_min = 2;
    latency_max = 8;
    offer_through_kill = 1'b1;
    start();
    set_ctrl(32'd0);
    for (int g = 0; g < 20; g++)
      late_store_group($urandom_range(40, 15));
    while (next_prog < prog_count)
      @(negedge clk);
    quiesce();
    if (squash_count != 0)
      fail($sformatf("%0d squashes with prediction disabled", squash_count));
    $display("squash: %0d ops without prediction, no squash", prog_count);
    set_ctrl(32'd1);
    flush_permille = 6;
    for (int g = 0; g < 45; g++)
      late_store_group($urandom_range(40, 10));
    for (int k = 0; k < 60; k++)
      void'(random_op(3'b111, 50, 1, 30, 30));
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
    quiesce();
    flush_permille = 0;
    if (squash_count == 0)
      fail("no squash with prediction enabled");
    $display("squash: %0d squashes and %0d flushes with prediction enabled", squash_count, flush_count);
    dispatch_paused = 1'b0;
  endtask

  // abandon what the reset lost
  function automatic void lost_to_reset(input int resume);
    for (int p = 0; p < resume; p++)
      if (!prog_committed[p])
        prog_abandoned[p] = 1'b1;
    next_prog = resume;
  endfunction

  // Make the first op after a reset indexed, so that the index port is used at once.
  function automatic int first_after_reset();
    return add_op(make_op(2'd2, 1'b0, 2, 1, 16, 32'h0040_0000), region_address(1, 1024), '0,
                  random_vector(1, 16, 2, 512), 0, 0, 0);
  endfunction

  task automatic core_reset_pulse(input int resume);
    logic [31:0] value;
    // assert between edges, as the system does
    @(negedge clk);
    #(0.13);
    rst_n = 1'b0;
    offer_in_reset = 1'b1;
    $display("core_reset: rst_n asserted at cycle %0d with %0d ops uncommitted", cycle, rob.size());
    repeat (3) @(negedge clk);
    lost_to_reset(resume);
    fork
      begin
        // a register request made while the core domain is in reset
        reg_read(8'h00, value);
        if (value !== 32'd1)
          fail($sformatf("CTRL reads %0d after the core reset, expected 1", value));
      end
      begin
        repeat (10) @(negedge clk);
        #(0.41);
        first_access_latency = -1;
        rst_n = 1'b1;
        while (first_access_latency < 0)
          @(negedge clk);
        $display("core_reset: first op accepted in the cycle after rising edge %0d of clk since rst_n rose",
                 first_access_latency);
        if (first_access_latency > 3)
          fail($sformatf("first dispatch after the core reset only after rising edge %0d since rst_n rose",
                         first_access_latency));
      end
    join
    offer_in_reset = 1'b0;
  endtask

  task automatic test_core_reset();
    int resume [2];
    latency_min = 2;
    latency_max = 10;
    flush_permille = 2;
    for (int k = 0; k < 90; k++)
      void'(random_op(3'b111, 50, 2, 20, 30));
    resume[0] = first_after_reset();
    for (int k = 0; k < 70; k++)
      void'(random_op(3'b111, 50, 2, 20, 30));
    resume[1] = first_after_reset();
    for (int k = 0; k < 60; k++)
      void'(random_op(3'b111, 50, 2, 20, 30));
    start();
    set_ctrl(32'd0);
    while (dispatch_count < 50)
      @(negedge clk);
    core_reset_pulse(resume[0]);
    while (next_prog < resume[1] - 30)
      @(negedge clk);
    core_reset_pulse(resume[1]);
  endtask

  // register-port reset in the middle of an access, then an access in its first cycle
  task automatic reg_reset_pulse(input int phase);
    logic [31:0] value;
    logic done;
    fork
      u_host.access(1'b0, 8'h02, 32'd0, value, done);
      begin
        wait (reg_req === 1'b1);
        if (phase == 1)
          wait (reg_req === 1'b0);
        @(negedge reg_clk);
        #(0.9);
        reg_rst_n = 1'b0;
      end
    join
    $display("reg_reset: reg_rst_n asserted at cycle %0d, during phase %0d of an access", cycle, phase);
    repeat (4) @(negedge reg_clk);
    #(1.7);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_expect(8'h00, ctrl_value & 32'h3, "CTRL after a register-port reset");
  endtask

  // a squash, a flush, a protocol error and a load that waits behind a store
  function automatic void counting_program();
    int p;
    logic [47:0] start;
    start = region_address(5, 0);
    void'(add_op(make_op(2'd0, 1'b1, 3, 0, 1, 32'h0050_0000), start, '0, '0, 30, 0, 0));
    void'(add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0050_0004), start, '0, '0, 0, 0, 0));
    void'(illegal_op());
    p = add_op(make_op(2'd0, 1'b1, 3, 0, 1, 32'h0050_0008), start + 48'h100, '0, '0, 0, 0, 0);
    prog_commit_delay[p] = 40;
    void'(add_op(make_op(2'd0, 1'b0, 3, 0, 1, 32'h0050_000c), start + 48'h100, '0, '0, 12, 0, 0));
    p = add_op(make_op(2'd0, 1'b0, 3, 0, 4, 32'h0050_0010), start + 48'h200, '0, '0, 20, 0, 0);
    prog_flush_after[p] = 4;
  endfunction

  task automatic test_reg_reset();
    logic [31:0] checks_before;
    logic [31:0] checks_after;
    latency_min = 2;
    latency_max = 10;
    for (int k = 0; k < 220; k++)
      void'(random_op(3'b111, 50, 2, 20, 30));
    start();
    set_ctrl(32'd0);
    while (dispatch_count < 40)
      @(negedge clk);
    reg_read(8'h02, checks_before);
    reg_reset_pulse(0);
    reg_read(8'h02, checks_after);
    if (checks_after < checks_before)
      fail($sformatf("CHECKS went from %0d to %0d across a register-port reset", checks_before, checks_after));
    while (dispatch_count < 120)
      @(negedge clk);
    reg_reset_pulse(1);
    while (next_prog < prog_count)
      @(negedge clk);
    quiesce();

    // make every counter count, then check write clears and unused bits
    set_ctrl(32'd1);
    counting_program();
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
    quiesce();
    reg_expect(8'h01, 32'(squash_count), "SQUASHES");
    reg_expect(8'h04, 32'(illegal_count), "PROTOCOL_ERRORS");
    reg_expect(8'h05, 32'(flush_count), "FLUSHES");
    for (int r = 1; r <= 5; r++) begin
      logic [31:0] value;
      reg_read(8'(r), value);
      if (value == 32'd0)
        fail($sformatf("counter 0x%02h reads 0 before its clear", r));
      reg_write_value(8'(r), 32'hffff_ffff);
      reg_expect(8'(r), 32'd0, "a counter after a write");
    end
    squash_count = 0;
    flush_count = 0;
    illegal_count = 0;
    expected_checks_high = 0;
    // Bit 1 is freeze in release 1.1 and is left at 0 here, so that this run means the same on release 1.0.
    reg_write_value(8'h00, 32'hffff_fffc);
    reg_expect(8'h00, 32'd0, "CTRL");
    reg_write_value(8'h00, 32'hffff_fffd);
    reg_expect(8'h00, 32'd1, "CTRL");
    reg_write_value(8'h06, 32'h1234_5678);
    reg_expect(8'h06, 32'd0, "an unused register");
    reg_write_value(8'hff, 32'h1234_5678);
    reg_expect(8'hff, 32'd0, "an unused register");
    dispatch_paused = 1'b0;
  endtask

  task automatic test_random();
    int ops;
    misaligned_share(10);
    latency_min = 1;
    latency_max = 16;
    bank_stall_permille = 5;
    bank_stall_length = 40;
    flush_permille = 4;
    commit_stall_permille = 100;
    dispatch_stall_permille = 100;
    store_commit_max = 20;
    offer_through_kill = 1'b1;
    if (!$value$plusargs("random_ops=%d", ops))
      ops = 360;
    for (int k = 0; k < ops; k++)
      if ($urandom_range(99, 0) == 0)
        void'(illegal_op());
      else
        void'(random_op(3'b111, 50, 2, 40, 40));
    start();
  endtask

  // directed cases of the reference model
  `include "vlsq_tb_cases.svh"
  `include "vlsq_tb_flush_window.svh"
  `include "vlsq_tb_bank_hold.svh"
  `include "vlsq_tb_reg_core.svh"

  task automatic run_test(input string name);
    string groups;
    for (int p = 0; p < PROGRAM_MAX; p++)
      prog_abandoned[p] = 1'b0;
    if (!$value$plusargs("group=%s", groups))
      groups = "1";
    case (name)
      "workload": test_workload();
      "strided": test_strided();
      "indexed": test_indexed();
      "squash": test_squash();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "random": test_random();
      "cases": test_case_groups(groups);
      "freeze": test_freeze();
      "flush_window": test_flush_window();
      "bank_hold": test_bank_hold();
      "reg_core": test_reg_core();
      default: begin
        fail($sformatf("unknown test %s", name));
        start();
      end
    endcase
  endtask
