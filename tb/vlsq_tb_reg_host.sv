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

  // one four-phase access, with done at 0 when a register-port reset dropped it
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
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
    held = core_in_reset || in_reset();
    made_in_core_reset = core_in_reset;
    while (1) begin
      @(negedge reg_clk);
      held = held || core_in_reset;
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
        if (!held && waited >= 8)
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
    reg_req = 1'b0;
    waited = 0;
    held = core_in_reset;
    while (1) begin
      @(negedge reg_clk);
      held = held || core_in_reset;
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b0) begin
        if (!held && waited >= 8)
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
