// vlsq testbench register port across a core reset

  localparam int CORE_CASES = 5;
  localparam int CASE_A = 0;
  localparam int CASE_B1 = 1;
  localparam int CASE_B2 = 2;
  localparam int CASE_C_READ = 3;
  localparam int CASE_C_WRITE = 4;

  localparam int ACCESS_KINDS = 3;
  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_CLEAR = 2;

  localparam int RESET_LENGTHS = 4;
  localparam int PHASES = 4;
  localparam int OFFSETS = 5;
  localparam real OFFSET_FIRST = 6.07;
  localparam real OFFSET_STEP = 2.2;
  localparam real EDGE_MARGIN = 0.1;

  // rows of the resets table that judge access A
  localparam int RULES = 7;
  localparam int RULE_BEFORE_ACK_EARLY = 0;
  localparam int RULE_BEFORE_ACK_LATE = 1;
  localparam int RULE_AFTER_ACK_HELD = 2;
  localparam int RULE_AFTER_ACK = 3;
  localparam int RULE_IN_RESET = 4;
  localparam int RULE_AFTER_END = 5;
  localparam int RULE_ALWAYS = 6;

  // rules that judge accesses B and C
  localparam int NEXT_RULES = 3;
  localparam int NEXT_OUT_OF_RESET = 0;
  localparam int NEXT_FIRST_CYCLE = 1;
  localparam int NEXT_IN_RESET = 2;

  localparam int CORE_CHECKS = 8;
  localparam int CHECK_WRITTEN = 0;
  localparam int CHECK_READ = 1;
  localparam int CHECK_ACK_TIME = 2;
  localparam int CHECK_NEXT = 3;
  localparam int CHECK_FELL_UNDER_REQUEST = 4;
  localparam int CHECK_ROSE_TWICE = 5;
  localparam int CHECK_ROSE_UNREQUESTED = 6;
  localparam int CHECK_HOST = 7;

  typedef struct {
    real request_rise;
    real ack_rise;
    real request_fall;
    real ack_fall;
    logic [31:0] data;
    logic done;
  } port_handshake;

  // last edges of both clocks
  real clk_edge_time;
  real clk_rise_time;
  real reg_clk_edge_time;
  initial begin
    clk_edge_time = 0.0;
    clk_rise_time = 0.0;
    reg_clk_edge_time = 0.0;
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_rise_time = $realtime;
  end

  always @(negedge clk)
    clk_edge_time = $realtime;

  always @(posedge reg_clk or negedge reg_clk)
    reg_clk_edge_time = $realtime;

  function automatic real edge_distance(input real at, input real last_edge, input real half_period);
    real since;
    since = at - last_edge;
    since = since - half_period * $floor(since / half_period);
    return since < half_period - since ? since : half_period - since;
  endfunction

  // time from at to the next rising edge of clk
  function automatic real clk_phase(input real at);
    real since;
    since = at - clk_rise_time;
    since = since - period_ns * $floor(since / period_ns);
    return since == 0.0 ? 0.0 : period_ns - since;
  endfunction

  function automatic int phase_bin(input real phase);
    int bin;
    bin = int'($floor(phase * PHASES / period_ns));
    return bin < 0 ? 0 : bin >= PHASES ? PHASES - 1 : bin;
  endfunction

  function automatic port_handshake last_handshake(input logic [31:0] data, input logic done);
    port_handshake seen;
    seen.request_rise = u_host.request_rise_time;
    seen.ack_rise = u_host.ack_rise_time;
    seen.request_fall = u_host.request_fall_time;
    seen.ack_fall = u_host.ack_fall_time;
    seen.data = data;
    seen.done = done;
    return seen;
  endfunction

  function automatic string core_case_name(input int number);
    case (number)
      CASE_A: return "a";
      CASE_B1: return "b1";
      CASE_B2: return "b2";
      CASE_C_READ: return "c read";
      default: return "c write";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_WRITE: return "write";
      KIND_READ: return "read";
      default: return "clear";
    endcase
  endfunction

  function automatic string rule_name(input int rule);
    case (rule)
      RULE_BEFORE_ACK_EARLY: return "reset 3 or more cycles before reg_ack";
      RULE_BEFORE_ACK_LATE: return "reset under 3 cycles before reg_ack";
      RULE_AFTER_ACK_HELD: return "reset after reg_ack, reg_req held 4 cycles";
      RULE_AFTER_ACK: return "reset after reg_ack";
      RULE_IN_RESET: return "request in reset";
      RULE_AFTER_END: return "reset after the handshake";
      default: return "handshake rules only";
    endcase
  endfunction

  function automatic string next_rule_name(input int rule);
    case (rule)
      NEXT_OUT_OF_RESET: return "both domains out of reset";
      NEXT_FIRST_CYCLE: return "first reg_clk cycle after the reset";
      default: return "request in reset";
    endcase
  endfunction

  function automatic string check_name(input int check);
    case (check)
      CHECK_WRITTEN: return "written value of A";
      CHECK_READ: return "read data of A";
      CHECK_ACK_TIME: return "reg_ack before the perform after the reset";
      CHECK_NEXT: return "B and C performed in order";
      CHECK_FELL_UNDER_REQUEST: return "reg_ack fell while reg_req was 1";
      CHECK_ROSE_TWICE: return "reg_ack rose twice in one handshake";
      CHECK_ROSE_UNREQUESTED: return "reg_ack rose without a request";
      default: return "host handshake checks";
    endcase
  endfunction

  // The core domain enters reset 2 to 3 clk cycles after rst_n falls and leaves it 2 to 3 cycles after it rises.
  // A step whose entry window holds reg_ack's rise or fall is judged by the handshake rules alone.
  function automatic int judge_access(input port_handshake seen, input real fall_time, input real rise_time);
    real entry_early;
    real entry_late;
    real leave_early;
    entry_early = fall_time + 2.0 * period_ns;
    entry_late = fall_time + 3.0 * period_ns;
    leave_early = rise_time + 2.0 * period_ns;
    if (seen.request_rise > entry_late && seen.request_rise < leave_early)
      return RULE_IN_RESET;
    if (seen.request_rise >= entry_early)
      return RULE_ALWAYS;
    if (entry_late < seen.ack_rise)
      return entry_late + 3.0 * reg_period_ns <= seen.ack_rise ? RULE_BEFORE_ACK_EARLY : RULE_BEFORE_ACK_LATE;
    if (entry_early > seen.ack_rise && entry_late < seen.ack_fall)
      return seen.request_fall > entry_late + 4.0 * reg_period_ns ? RULE_AFTER_ACK_HELD : RULE_AFTER_ACK;
    if (fall_time > seen.ack_fall)
      return RULE_AFTER_END;
    return RULE_ALWAYS;
  endfunction

  function automatic int judge_next(input port_handshake seen, input real rise_time);
    if (seen.request_rise < rise_time + 3.0 * period_ns)
      return NEXT_IN_RESET;
    return seen.request_rise <= rise_time + 3.0 * period_ns + reg_period_ns ? NEXT_FIRST_CYCLE : NEXT_OUT_OF_RESET;
  endfunction

  // Restart the watchdog's count first: no op has moved since the last step that made errors.
  task automatic make_protocol_errors(input int count);
    last_progress = cycle;
    for (int k = 0; k < count; k++)
      void'(illegal_op());
    dispatch_paused = 1'b0;
    while (next_prog < prog_count)
      @(negedge clk);
    quiesce();
  endtask

  // Pick the falling edge of reg_clk whose request, 0.5 ns later, sees the next rising edge of clk in the
  // given quarter of the clk period. Each reg_clk cycle moves that phase by 5 mod 1.176 ns, about a quarter.
  task automatic align_phase(input int bin, output real phase);
    int tries;
    tries = 0;
    do begin
      @(negedge reg_clk);
      phase = clk_phase($realtime + 0.5);
      tries++;
    end while (phase_bin(phase) != bin && tries < 16);
    if (phase_bin(phase) != bin)
      fail($sformatf("no reg_clk edge found with the clk phase in quarter %0d", bin));
    #(0.5);
  endtask

  // rst_n falls offset after now, moved on past any clock edge that it would race, for length clk cycles
  task automatic pulse_core_reset(input real offset, input int length, output real fall_time, output real rise_time);
    #(offset);
    while (edge_distance($realtime, clk_edge_time, period_ns / 2.0) < EDGE_MARGIN
           || edge_distance($realtime, reg_clk_edge_time, reg_period_ns / 2.0) < EDGE_MARGIN)
      #(0.05);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(length * period_ns);
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  // One step: access A under a core reset at a swept offset from its reg_req, then accesses B and C in case c.
  // Returns the rule that judged A and those that judged B and C, or -1 without them.
  task automatic core_reset_step(input int number, input int core_case, input int kind, input int length,
                                 input real offset, input int bin, input logic [31:0] a_value,
                                 input logic [31:0] b_value, input logic [31:0] c_value, output int rule,
                                 output int b_rule, output int c_rule, output bit [CORE_CHECKS-1:0] failed);
    real phase;
    real fall_time;
    real rise_time;
    port_handshake a;
    port_handshake b;
    port_handshake c;
    logic [31:0] data;
    logic [31:0] ctrl_after;
    logic done;
    int hold;
    int errors_before;
    int host_errors;
    int fell_under_request;
    int rose_twice;
    int rose_unrequested;
    bit written_checked;
    string outcome;
    failed = '0;
    b_rule = -1;
    c_rule = -1;
    ctrl_after = 'x;
    written_checked = 1'b0;

    // CTRL at 0x1, and three protocol errors before a read or a clear
    if (ctrl_value !== 32'd1) begin
      reg_write_value(8'h00, 32'd1);
      ctrl_value = 32'd1;
    end
    if (kind != KIND_WRITE)
      make_protocol_errors(3);
    errors_before = illegal_count;
    host_errors = u_host.errors;
    fell_under_request = u_host.ack_fell_under_request;
    rose_twice = u_host.ack_rose_twice;
    rose_unrequested = u_host.ack_rose_unrequested;

    // access A, then B and C, against the core reset
    hold = core_case == CASE_B1 ? 1 : core_case == CASE_B2 ? 2 : 0;
    align_phase(bin, phase);
    fork
      begin
        if (kind == KIND_WRITE)
          u_host.access_held(1'b1, 8'h00, a_value, hold, data, done);
        else
          u_host.access_held(kind == KIND_CLEAR, 8'h04, 32'd0, hold, data, done);
        a = last_handshake(data, done);
        if (core_case == CASE_C_READ || core_case == CASE_C_WRITE) begin
          u_host.access(1'b1, 8'h00, b_value, data, done);
          b = last_handshake(data, done);
          u_host.access(core_case == CASE_C_WRITE, 8'h00, c_value, data, done);
          c = last_handshake(data, done);
        end
      end
      pulse_core_reset(offset, length, fall_time, rise_time);
    join
    while (core_in_reset)
      @(negedge clk);
    repeat (2)
      @(negedge clk);
    if ((kind == KIND_WRITE && core_case <= CASE_B2) || core_case == CASE_C_WRITE)
      reg_read(8'h00, ctrl_after);
    ctrl_value = kind == KIND_WRITE || core_case >= CASE_C_READ ? 32'hffff_ffff : 32'd1;

    // A by the row of the resets table that its timing selects
    rule = judge_access(a, fall_time, rise_time);
    if (!a.done)
      failed[CHECK_HOST] = 1'b1;
    if (kind == KIND_READ) begin
      case (rule)
        RULE_BEFORE_ACK_EARLY, RULE_IN_RESET: failed[CHECK_READ] = a.data !== 32'd0;
        RULE_AFTER_ACK_HELD, RULE_AFTER_ACK, RULE_AFTER_END: failed[CHECK_READ] = a.data !== 32'(errors_before);
        default: failed[CHECK_READ] = a.data !== 32'd0 && a.data !== 32'(errors_before);
      endcase
    end
    if (kind == KIND_WRITE && core_case <= CASE_B2) begin
      written_checked = 1'b1;
      case (rule)
        RULE_BEFORE_ACK_EARLY, RULE_BEFORE_ACK_LATE, RULE_AFTER_ACK_HELD, RULE_IN_RESET:
          failed[CHECK_WRITTEN] = ctrl_after !== a_value;
        RULE_AFTER_END: failed[CHECK_WRITTEN] = ctrl_after !== 32'd1;
        default: failed[CHECK_WRITTEN] = ctrl_after !== a_value && ctrl_after !== 32'd1;
      endcase
    end
    if ((rule == RULE_BEFORE_ACK_EARLY || rule == RULE_IN_RESET) && a.ack_rise <= rise_time + 2.0 * period_ns)
      failed[CHECK_ACK_TIME] = 1'b1;
    if (rule == RULE_AFTER_ACK_HELD && a.ack_fall <= rise_time + 2.0 * period_ns)
      failed[CHECK_ACK_TIME] = 1'b1;

    // B performed once and in order, so that C reads its value or C's own write stays
    if (core_case == CASE_C_READ || core_case == CASE_C_WRITE) begin
      b_rule = judge_next(b, rise_time);
      c_rule = judge_next(c, rise_time);
      if (!b.done || !c.done)
        failed[CHECK_HOST] = 1'b1;
      if ((b_rule == NEXT_IN_RESET && b.ack_rise <= rise_time + 2.0 * period_ns)
          || (c_rule == NEXT_IN_RESET && c.ack_rise <= rise_time + 2.0 * period_ns))
        failed[CHECK_ACK_TIME] = 1'b1;
      if (core_case == CASE_C_READ && c.data !== b_value)
        failed[CHECK_NEXT] = 1'b1;
      if (core_case == CASE_C_WRITE && ctrl_after !== c_value)
        failed[CHECK_NEXT] = 1'b1;
    end

    // the handshake monitor and the host's own checks
    fell_under_request = u_host.ack_fell_under_request - fell_under_request;
    rose_twice = u_host.ack_rose_twice - rose_twice;
    rose_unrequested = u_host.ack_rose_unrequested - rose_unrequested;
    failed[CHECK_FELL_UNDER_REQUEST] = fell_under_request != 0;
    failed[CHECK_ROSE_TWICE] = rose_twice != 0;
    failed[CHECK_ROSE_UNREQUESTED] = rose_unrequested != 0;
    if (u_host.errors != host_errors + fell_under_request + rose_twice + rose_unrequested)
      failed[CHECK_HOST] = 1'b1;

    outcome = "";
    if (kind == KIND_READ)
      outcome = $sformatf(", A reads %0d of %0d", a.data, errors_before);
    if (written_checked)
      outcome = {outcome, $sformatf(", CTRL reads 0x%0h", ctrl_after)};
    if (core_case == CASE_C_READ)
      outcome = {outcome, $sformatf(", B's reg_req %0.2f ns after rst_n rose, C reads 0x%0h",
                                    b.request_rise - rise_time, c.data)};
    if (core_case == CASE_C_WRITE)
      outcome = {outcome, $sformatf(", B's reg_req %0.2f ns after rst_n rose, CTRL reads 0x%0h after C",
                                    b.request_rise - rise_time, ctrl_after)};
    for (int check = 0; check < CORE_CHECKS; check++)
      if (failed[check])
        outcome = {outcome, ", failed: ", check_name(check)};
    $display("reg core %0d: case %s, A a %s, clk %0.2f ns after reg_req, rst_n falls %0.2f ns after it for %0d cycles, reg_ack rises %0.2f and falls %0.2f ns after it, %s%s",
             number, core_case_name(core_case), kind_name(kind), phase,
             fall_time - a.request_rise, length, a.ack_rise - a.request_rise, a.ack_fall - a.request_rise, rule_name(rule),
             outcome);
    for (int check = 0; check < CORE_CHECKS; check++)
      if (failed[check])
        fail($sformatf("reg core %0d (case %s, A a %s, rst_n %0.2f ns after reg_req for %0d cycles, %s): %s fails",
                       number, core_case_name(core_case), kind_name(kind), fall_time - a.request_rise, length,
                       rule_name(rule), check_name(check)));
  endtask

  // Reads of CTRL cut by a 6-cycle core reset whose rst_n falls 14 to 30 ns after reg_req, across the last
  // reg_clk cycles before reg_ack rises, where the register side can load reg_rdata from the acknowledge of a
  // read performed before the reset. CTRL holds value, which differs from its reset value 0x1, so a read
  // returns one of the two whole; in simulation the design's assertion a_read_data_stable is what fails
  // when the read data changes while the register side counts the acknowledge that qualifies its load.
  localparam int WINDOW_STEPS = 33;
  localparam real WINDOW_FIRST = 14.0;
  localparam real WINDOW_STEP = 0.5;

  task automatic read_window_sweep(input logic [31:0] value);
    real phase;
    real fall_time;
    real rise_time;
    port_handshake a;
    logic [31:0] data;
    logic done;
    int rule;
    int rule_steps [RULES];
    int failed_steps;
    bit bad;
    string text;
    for (int r = 0; r < RULES; r++)
      rule_steps[r] = 0;
    failed_steps = 0;
    for (int s = 0; s < WINDOW_STEPS; s++) begin
      if (ctrl_value !== value) begin
        reg_write_value(8'h00, value);
        ctrl_value = value;
      end
      align_phase(s % PHASES, phase);
      fork
        begin
          u_host.access(1'b0, 8'h00, 32'd0, data, done);
          a = last_handshake(data, done);
        end
        pulse_core_reset(WINDOW_FIRST + WINDOW_STEP * s, 6, fall_time, rise_time);
      join
      while (core_in_reset)
        @(negedge clk);
      repeat (2)
        @(negedge clk);
      ctrl_value = 32'd1;
      rule = judge_access(a, fall_time, rise_time);
      rule_steps[rule]++;
      case (rule)
        RULE_BEFORE_ACK_EARLY, RULE_IN_RESET: bad = a.data !== 32'd1;
        RULE_AFTER_ACK_HELD, RULE_AFTER_ACK, RULE_AFTER_END: bad = a.data !== value;
        default: bad = a.data !== value && a.data !== 32'd1;
      endcase
      bad = bad || !a.done;
      $display("read window %0d: clk %0.2f ns after reg_req, rst_n falls %0.2f ns after it, reg_ack rises %0.2f ns after it, %s, reads 0x%0h%s",
               s, phase, fall_time - a.request_rise, a.ack_rise - a.request_rise, rule_name(rule), a.data,
               bad ? ", failed" : "");
      if (bad) begin
        failed_steps++;
        fail($sformatf("read window %0d (%s): CTRL reads 0x%0h, not 0x%0h or its reset value", s, rule_name(rule),
                       a.data, value));
      end
    end
    text = "";
    for (int r = 0; r < RULES; r++)
      if (rule_steps[r] > 0) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%s %0d", rule_name(r), rule_steps[r])};
      end
    $display("reg_core: read window, %0d steps, %0d failed; %s", WINDOW_STEPS, failed_steps, text);
    if (rule_steps[RULE_BEFORE_ACK_LATE] == 0)
      fail("the read window sweep never entered the last three reg_clk cycles before reg_ack");
  endtask

  // Register accesses across a core reset: A a CTRL write, a read of PROTOCOL_ERRORS or a clear of it, with rst_n
  // falling 6 to 16 ns after reg_req, between A's perform and the rise of reg_ack. The host drops reg_req at the
  // first edge that shows reg_ack (case a), holds it 1 or 2 cycles more (b), or goes on with B, a CTRL write, and
  // C, a CTRL read or write (c). Each case and kind steps the offset at 2.2 ns for each of 4 reset lengths, half
  // a step later for every other length, so that together they cover the range at 1.1 ns. The clk phase at the
  // request turns over a quarter period from one step to the next.
  task automatic test_reg_core();
    int lengths [RESET_LENGTHS];
    logic [31:0] value;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    int steps;
    int rule_steps [RULES];
    int next_steps [NEXT_RULES];
    int check_steps [CORE_CHECKS];
    int failed_steps;
    int ends [CORE_CASES][ACCESS_KINDS][2];
    int phase_steps [PHASES];
    int reached;
    string text;
    lengths = '{4, 6, 10, 30};
    max_cycles = 90000;
    steps = 0;
    failed_steps = 0;
    for (int r = 0; r < RULES; r++)
      rule_steps[r] = 0;
    for (int r = 0; r < NEXT_RULES; r++)
      next_steps[r] = 0;
    for (int check = 0; check < CORE_CHECKS; check++)
      check_steps[check] = 0;
    for (int p = 0; p < PHASES; p++)
      phase_steps[p] = 0;
    for (int v = 0; v < CORE_CASES; v++)
      for (int k = 0; k < ACCESS_KINDS; k++)
        ends[v][k] = '{0, 0};
    start();

    // Release 1.1 keeps CTRL bit 1, release 1.0 reads it as 0.
    reg_write_value(8'h00, 32'd3);
    reg_read(8'h00, value);
    if (value !== 32'd3 && value !== 32'd1)
      fail($sformatf("CTRL reads 0x%0h after a write of 0x3", value));
    a_value = value === 32'd3 ? 32'd2 : 32'd0;
    b_value = value === 32'd3 ? 32'd3 : 32'd1;
    c_value = a_value;
    $display("reg_core: release %s, A writes CTRL 0x%0h, B 0x%0h and C 0x%0h", value === 32'd3 ? "1.1" : "1.0",
             a_value, b_value, c_value);
    reg_write_value(8'h00, 32'd1);
    ctrl_value = 32'd1;

    // sweep every case and kind of A over reset lengths and offsets
    for (int core_case = 0; core_case < CORE_CASES; core_case++)
      for (int kind = 0; kind < ACCESS_KINDS; kind++)
        for (int l = 0; l < RESET_LENGTHS; l++)
          for (int o = 0; o < OFFSETS; o++) begin
            int rule;
            int b_rule;
            int c_rule;
            int bin;
            bit [CORE_CHECKS-1:0] failed;
            bin = (o + l + kind) % PHASES;
            core_reset_step(steps, core_case, kind, lengths[l],
                            OFFSET_FIRST + OFFSET_STEP * o + OFFSET_STEP / 2.0 * ((l + kind) % 2), bin, a_value,
                            b_value, c_value, rule, b_rule, c_rule, failed);
            steps++;
            rule_steps[rule]++;
            phase_steps[bin]++;
            if (b_rule >= 0)
              next_steps[b_rule]++;
            if (c_rule >= 0)
              next_steps[c_rule]++;
            if (rule == RULE_BEFORE_ACK_EARLY)
              ends[core_case][kind][0]++;
            if (rule == RULE_BEFORE_ACK_LATE)
              ends[core_case][kind][1]++;
            if (failed != '0)
              failed_steps++;
            for (int check = 0; check < CORE_CHECKS; check++)
              check_steps[check] += int'(failed[check]);
          end
    read_window_sweep(a_value);
    quiesce();

    text = "";
    for (int r = 0; r < RULES; r++)
      if (rule_steps[r] > 0) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%s %0d", rule_name(r), rule_steps[r])};
      end
    $display("reg_core: %0d steps, %0d failed; A judged by %s; B and C judged by %s %0d, %s %0d, %s %0d", steps,
             failed_steps, text, next_rule_name(NEXT_OUT_OF_RESET), next_steps[NEXT_OUT_OF_RESET],
             next_rule_name(NEXT_FIRST_CYCLE), next_steps[NEXT_FIRST_CYCLE], next_rule_name(NEXT_IN_RESET),
             next_steps[NEXT_IN_RESET]);
    $display("reg_core: clk phase quarters %0d, %0d, %0d and %0d steps", phase_steps[0], phase_steps[1],
             phase_steps[2], phase_steps[3]);
    for (int check = 0; check < CORE_CHECKS; check++)
      if (check_steps[check] > 0)
        $display("reg_core: %s failed in %0d steps", check_name(check), check_steps[check]);

    // Each case and kind must reach both ends, or its checks would prove nothing.
    reached = 0;
    for (int core_case = 0; core_case < CORE_CASES; core_case++)
      for (int kind = 0; kind < ACCESS_KINDS; kind++)
        if (ends[core_case][kind][0] == 0 || ends[core_case][kind][1] == 0)
          fail($sformatf("the core reset sweep of case %s with A a %s missed an end: %0d steps %s, %0d %s",
                         core_case_name(core_case), kind_name(kind), ends[core_case][kind][0],
                         rule_name(RULE_BEFORE_ACK_EARLY), ends[core_case][kind][1], rule_name(RULE_BEFORE_ACK_LATE)));
        else
          reached++;
    $display("reg_core: %0d of %0d sweeps of a case and kind reached both ends (%s, %s)", reached,
             CORE_CASES * ACCESS_KINDS, rule_name(RULE_BEFORE_ACK_EARLY), rule_name(RULE_BEFORE_ACK_LATE));
  endtask
