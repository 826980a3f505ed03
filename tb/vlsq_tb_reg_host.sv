// vlsq testbench register host

module vlsq_tb_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_in_reset,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int errors;
  int accesses;
  int edges_since_fall;
  int edges_since_rise;
  logic busy;
  logic reset_seen;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    accesses = 0;
    edges_since_fall = 0;
    edges_since_rise = 100;
    busy = 1'b0;
    reset_seen = 1'b0;
  end

  // track the register-domain reset
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      edges_since_fall <= edges_since_fall + 1;
      edges_since_rise <= 0;
    end else begin
      edges_since_fall <= 0;
      if (edges_since_rise < 100)
        edges_since_rise <= edges_since_rise + 1;
    end
  end

  function automatic logic in_reset();
    return (!reg_rst_n && edges_since_fall >= 3) || (reg_rst_n && edges_since_rise < 2);
  endfunction

  // check the handshake every cycle
  always @(negedge reg_clk) begin
    if (in_reset() && reg_ack === 1'b1) begin
      $display("BENCH FAIL reg: reg_ack is 1 while the register port is in reset at %0t", $time);
      errors++;
    end
    if (in_reset())
      reset_seen = 1'b1;
    if (reset_seen && reg_ack === 1'bx) begin
      $display("BENCH FAIL reg: reg_ack is unknown at %0t", $time);
      errors++;
    end
  end

  function automatic void fail(input string text);
    $display("BENCH FAIL reg: %s at %0t", text, $time);
    errors++;
  endfunction

  // Follow each handshake at the ports: its times, whether the core domain was in reset at any time during it,
  // and whether a register-port reset cut it, which lets the unit drop the request at once.
  logic handshake_open;
  logic handshake_cut;
  logic core_reset_during;
  int ack_rises;
  real request_rise_time;
  real request_fall_time;
  real ack_rise_time;
  real ack_fall_time;
  int ack_fell_under_request;
  int ack_rose_twice;
  int ack_rose_unrequested;
  initial begin
    handshake_open = 1'b0;
    handshake_cut = 1'b0;
    core_reset_during = 1'b0;
    ack_rises = 0;
    request_rise_time = 0.0;
    request_fall_time = 0.0;
    ack_rise_time = 0.0;
    ack_fall_time = 0.0;
    ack_fell_under_request = 0;
    ack_rose_twice = 0;
    ack_rose_unrequested = 0;
  end

  always @(posedge reg_req) begin
    handshake_open = 1'b1;
    handshake_cut = !reg_rst_n;
    core_reset_during = core_in_reset;
    ack_rises = 0;
    request_rise_time = $realtime;
  end

  always @(negedge reg_req) begin
    request_fall_time = $realtime;
    if (handshake_cut && reg_ack !== 1'b1)
      handshake_open = 1'b0;
  end

  always @(posedge core_in_reset)
    if (handshake_open)
      core_reset_during = 1'b1;

  always @(negedge reg_rst_n)
    if (handshake_open)
      handshake_cut = 1'b1;

  // one rise of reg_ack per handshake, never without a request, and no fall while reg_req is 1
  always @(posedge reg_ack)
    if (reset_seen) begin
      if (!handshake_open) begin
        if (reg_rst_n && !in_reset()) begin
          ack_rose_unrequested++;
          fail("reg_ack rose without a request");
        end
      end else begin
        ack_rises++;
        if (ack_rises == 1)
          ack_rise_time = $realtime;
        else if (!handshake_cut) begin
          ack_rose_twice++;
          fail($sformatf("reg_ack rose %0d times in one handshake", ack_rises));
        end
      end
    end

  always @(negedge reg_ack)
    if (reset_seen && handshake_open) begin
      if (reg_req === 1'b1) begin
        if (!handshake_cut) begin
          ack_fell_under_request++;
          fail("reg_ack fell while reg_req is 1");
        end
      end else begin
        ack_fall_time = $realtime;
        handshake_open = 1'b0;
      end
    end

  // one four-phase access, with done at 0 when a register-port reset dropped it
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic done);
    access_held(write, address, wdata, 0, rdata, done);
  endtask

  // one access whose request stays up for hold more reg_clk cycles after reg_ack is seen
  task automatic access_held(input logic write, input logic [7:0] address, input logic [31:0] wdata, input int hold,
                             output logic [31:0] rdata, output logic done);
    int waited;
    logic held;
    logic made_in_core_reset;
    rdata = '0;
    done = 1'b0;
    while (busy)
      @(negedge reg_clk);
    busy = 1'b1;
    if (reg_ack !== 1'b0) begin
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 200) begin
        @(negedge reg_clk);
        waited++;
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    accesses++;
    waited = 0;
    held = in_reset();
    made_in_core_reset = core_in_reset;
    while (1) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
      // A request made before a core reset can be acknowledged while the reset passes, so only one made in the
      // reset must wait for its end.
      if (reg_ack === 1'b1) begin
        if (made_in_core_reset && core_in_reset)
          fail($sformatf("reg_ack for register 0x%02h while the core domain is in reset", address));
        if (!held && !core_reset_during && waited >= 8)
          fail($sformatf("reg_ack for register 0x%02h %0d reg_clk cycles after reg_req", address, waited + 1));
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for register 0x%02h after 400 cycles", address));
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    repeat (hold) begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        break;
    end
    reg_req = 1'b0;

    // The fall is bounded only for a handshake that the core domain saw no reset in, because a reset before the
    // request drops makes the unit perform the access again before it lets reg_ack fall.
    waited = 0;
    while (1) begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b0) begin
        if (!core_reset_during && waited >= 8)
          fail($sformatf("reg_ack for register 0x%02h fell %0d reg_clk cycles after reg_req", address, waited + 1));
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack for register 0x%02h not dropped after 400 cycles", address));
        break;
      end
    end
    done = 1'b1;
    busy = 1'b0;
  endtask

  // Watch for an acknowledge without a request. A request that a reset cuts is dropped at once, and the unit can
  // still acknowledge it while the reset passes its synchronizer, so the check rests while reg_rst_n is 0.
  logic request_seen;
  initial request_seen = 1'b0;
  always @(negedge reg_clk) begin
    if (reg_req)
      request_seen <= 1'b1;
    else if (reg_ack !== 1'b1)
      request_seen <= 1'b0;
    if (reset_seen && reg_rst_n && reg_ack === 1'b1 && !reg_req && !request_seen)
      fail("reg_ack rose without reg_req");
  end

endmodule
