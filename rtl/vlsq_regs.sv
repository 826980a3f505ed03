// Register port

module vlsq_regs
  import vlsq_pkg::*;
(
  // register-port side
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  // CTRL holds the only writable bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic clk,
  input  logic rst_n,
  input  logic squash_event,
  input  logic [3:0] check_events,
  input  logic [3:0] wait_events,
  input  logic protocol_error_event,
  input  logic flush_event,
  output logic predict_enable
);

  // register-port side
  logic ack_clear;
  logic request_level;
  logic ack_seen;
  logic [2:0] ack_run;
  logic [2:0] ack_run_next;
  logic ack_rise;
  logic command_write;
  logic [7:0] command_addr;
  logic command_enable;

  // core side
  logic request_seen;
  logic core_ack;
  logic ack_echo;
  logic perform;
  logic [31:0] read_data;
  logic [31:0] squashes;
  logic [31:0] checks;
  logic [31:0] waits;
  logic [31:0] protocol_errors;
  logic [31:0] flushes;
  logic [31:0] read_value;
  logic clear_squashes;
  logic clear_checks;
  logic clear_waits;
  logic clear_protocol_errors;
  logic clear_flushes;

  // synchronize the request level into clk and the acknowledge level back
  vlsq_sync u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_seen)
  );

  vlsq_sync u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // and the register side's view of the acknowledge back into clk
  vlsq_sync u_ack_echo_sync (
    .clk(clk),
    .d(ack_seen),
    .q(ack_echo)
  );

  // The request stays up until the core's acknowledge has been seen for ACK_SETTLED edges in a
  // row and the host has dropped reg_req. A core reset clears the acknowledge and the core performs
  // the access again once the reset ends, so a break in the run means that the core was reset
  // while the access was in flight. reg_ack rises after ACK_RAISE edges of the run and stays up,
  // across any break, until the request has dropped and the acknowledge with it. ACK_SETTLED is
  // long enough for a reset that cleared the acknowledge before reg_ack rose to break the run
  // before the request drops, with one edge to spare for the synchronizer.
  localparam logic [2:0] ACK_RAISE = 3'd3;
  localparam logic [2:0] ACK_SETTLED = 3'd6;

  assign ack_run_next = !(request_level && ack_seen) ? 3'd0 : ack_run == ACK_SETTLED ? ACK_SETTLED : ack_run + 3'd1;
  assign ack_rise = request_level && !reg_ack && ack_run_next == ACK_RAISE;

  // After a register-port reset, wait for a stale acknowledge to drop before taking a request.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_clear <= 1'b0;
      request_level <= 1'b0;
      ack_run <= '0;
      reg_ack <= 1'b0;
    end else begin
      if (!ack_seen) begin
        ack_clear <= 1'b1;
      end
      ack_run <= ack_run_next;
      if (!request_level) begin
        if (reg_req && ack_clear && !ack_seen && !reg_ack) begin
          request_level <= 1'b1;
        end
      end else if (reg_ack && !reg_req && ack_run_next == ACK_SETTLED) begin
        request_level <= 1'b0;
      end
      if (ack_rise) begin
        reg_ack <= 1'b1;
      end else if (!request_level && !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // hold the command while the request is raised
  always_ff @(posedge reg_clk) begin
    if (!request_level) begin
      command_write <= reg_write;
      command_addr <= reg_addr;
      command_enable <= reg_wdata[0];
    end
    if (ack_rise) begin
      reg_rdata <= read_data;
    end
  end

  // Perform the access once per request, and again after a core reset while it is requested.
  // Nothing is performed in reset, and after a reset the access is performed again only once the
  // register side's view of the acknowledge, echoed back, is 0. read_data changes only at a
  // perform, so it stays as it was while the register side can still load reg_rdata from an
  // acknowledge raised before the reset: such a load needs the acknowledge at three reg_clk edges
  // in a row, which the echo shows before a reset of the minimum length ends.
  assign perform = rst_n & request_seen & ~core_ack & ~ack_echo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (perform) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_comb begin
    case (command_addr)
      REG_CTRL: read_value = {31'd0, predict_enable};
      REG_SQUASHES: read_value = squashes;
      REG_CHECKS: read_value = checks;
      REG_WAITS: read_value = waits;
      REG_PROTOCOL_ERRORS: read_value = protocol_errors;
      REG_FLUSHES: read_value = flushes;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= command_write ? '0 : read_value;
    end
  end

  assign clear_squashes = perform && command_write && command_addr == REG_SQUASHES;
  assign clear_checks = perform && command_write && command_addr == REG_CHECKS;
  assign clear_waits = perform && command_write && command_addr == REG_WAITS;
  assign clear_protocol_errors = perform && command_write && command_addr == REG_PROTOCOL_ERRORS;
  assign clear_flushes = perform && command_write && command_addr == REG_FLUSHES;

  // mode and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_enable <= 1'b1;
      squashes <= '0;
      checks <= '0;
      waits <= '0;
      protocol_errors <= '0;
      flushes <= '0;
    end else begin
      if (perform && command_write && command_addr == REG_CTRL) begin
        predict_enable <= command_enable;
      end
      squashes <= clear_squashes ? '0 : squashes + 32'(squash_event);
      checks <= clear_checks ? '0 : checks + 32'(check_events);
      waits <= clear_waits ? '0 : waits + 32'(wait_events);
      protocol_errors <= clear_protocol_errors ? '0 : protocol_errors + 32'(protocol_error_event);
      flushes <= clear_flushes ? '0 : flushes + 32'(flush_event);
    end
  end

  // Check that reg_rdata is loaded only from read data that has stayed as it was since the first
  // reg_clk edge that counted the acknowledge qualifying the load. A change inside that run could
  // reach the capture flops in their setup window.
  bit [7:0] read_data_changes;
  bit [7:0] changes_at_count;

  always_ff @(posedge clk) begin
    if (perform && (command_write ? '0 : read_value) != read_data) begin
      read_data_changes <= read_data_changes + 8'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && ack_run_next == 3'd1) begin
      changes_at_count <= read_data_changes;
    end
    if (reg_rst_n && ack_rise) begin
      a_read_data_stable: assert (read_data_changes == changes_at_count)
        else $error("reg_rdata loaded from read data that changed %0d times since the acknowledge was first counted",
                    read_data_changes - changes_at_count);
    end
  end

endmodule
