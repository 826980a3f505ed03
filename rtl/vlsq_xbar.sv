// Crossbar

module vlsq_xbar
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lanes from address generation
  input  logic [LANES-1:0][LINE_BITS-1:0] lane_line,
  input  logic [LANES-1:0] lane_pending_next,
  input  logic [LANES-1:0][SLICES-1:0] lane_target_next,
  input  logic [LANES-1:0][7:0] lane_mask,
  input  logic [LANES-1:0][INDEX_BITS-1:0] lane_index,
  input  logic [SEQ_BITS-1:0] lane_seq,
  input  logic lane_store,
  output logic [LANES-1:0] lane_sent,

  // elements to the slices
  output logic [SLICES-1:0] elem_valid,
  output logic [SLICES-1:0] elem_store,
  output logic [SLICES-1:0][SEQ_BITS-1:0] elem_seq,
  output logic [SLICES-1:0][INDEX_BITS-1:0] elem_index,
  output logic [SLICES-1:0][LINE_BITS-1:0] elem_addr,
  output logic [SLICES-1:0][7:0] elem_mask,

  // returns from the slices, captured here
  input  logic [SLICES-1:0] elem_credit,
  input  logic [SLICES-1:0] verdict_valid,
  input  logic [SLICES-1:0][SEQ_BITS-1:0] verdict_seq,
  input  logic [SLICES-1:0] verdict_store,
  input  logic [SLICES-1:0] verdict_wait,
  input  logic [SLICES-1:0] oldest_valid,
  input  logic [SLICES-1:0][SEQ_BITS-1:0] oldest_seq,
  output logic [SLICES-1:0] verdict_valid_q,
  output logic [SLICES-1:0][SEQ_BITS-1:0] verdict_seq_q,
  output logic [SLICES-1:0] verdict_store_q,
  output logic [SLICES-1:0] verdict_wait_q,
  output logic [SLICES-1:0] oldest_valid_q,
  output logic [SLICES-1:0][SEQ_BITS-1:0] oldest_seq_q
);

  logic [SLICES-1:0] credit_return_q;
  logic [SLICES-1:0][2:0] credits;
  logic [SLICES-1:0][LANES-1:0] select;
  logic [SLICES-1:0][LANES-1:0] select_next;

  // Pick, a cycle ahead, the lowest lane that will be pending for each slice. The elements then
  // leave through a multiplexer driven from flops, which leaves the cycle to the long wire.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [LANES-1:0] wanting;
      for (int l = 0; l < LANES; l++) begin
        wanting[l] = lane_pending_next[l] & lane_target_next[l][s];
      end
      for (int l = 0; l < LANES; l++) begin
        select_next[s][l] = wanting[l] & ~|(wanting & ((LANES'(1) << l) - LANES'(1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  // send where a credit is held
  always_comb begin
    lane_sent = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic credit_ok;
      credit_ok = credits[s] != 3'd0 || credit_return_q[s];
      elem_valid[s] = |select[s] & credit_ok;
      lane_sent = lane_sent | (select[s] & {LANES{credit_ok}});
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      elem_store[s] = lane_store;
      elem_seq[s] = lane_seq;
      elem_index[s] = '0;
      elem_addr[s] = '0;
      elem_mask[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        elem_index[s] = elem_index[s] | ({INDEX_BITS{select[s][l]}} & lane_index[l]);
        elem_addr[s] = elem_addr[s] | ({LINE_BITS{select[s][l]}} & lane_line[l]);
        elem_mask[s] = elem_mask[s] | ({8{select[s][l]}} & lane_mask[l]);
      end
    end
  end

  // element credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= 3'(ELEM_CREDITS);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] + 3'(credit_return_q[s]) - 3'(elem_valid[s]);
      end
    end
  end

  // capture what the slices return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      verdict_valid_q <= '0;
      oldest_valid_q <= '0;
    end else begin
      credit_return_q <= elem_credit;
      verdict_valid_q <= verdict_valid;
      oldest_valid_q <= oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_seq_q <= verdict_seq;
    verdict_store_q <= verdict_store;
    verdict_wait_q <= verdict_wait;
    oldest_seq_q <= oldest_seq;
  end

endmodule
