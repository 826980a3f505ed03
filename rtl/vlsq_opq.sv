// Op queue

module vlsq_opq
  import vlsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // dispatch; the reserved descriptor bits are ignored
  input  logic disp_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t disp_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic room_next,
  output logic [SEQ_BITS-1:0] next_seq,
  output logic oldest_valid,
  output logic [SEQ_BITS-1:0] oldest_seq,
  output logic [OPQ_ENTRIES-1:0] disp_write,
  output logic disp_indexed,
  output logic protocol_error,

  // scalar writeback ports
  input  logic wb0_valid,
  input  logic [7:0] wb0_tag,
  input  logic [63:0] wb0_data,
  input  logic wb1_valid,
  input  logic [7:0] wb1_tag,
  input  logic [63:0] wb1_data,

  // kill, by entry
  input  logic kill_valid,
  input  logic [OPQ_ENTRIES-1:0] kill_mask,

  // range unit
  input  logic [OPQ_ENTRIES-1:0] range_start,
  input  logic range_write,
  input  logic [2:0] range_entry,
  input  logic [ADDR_BITS-1:0] range_low,
  input  logic [ADDR_BITS-1:0] range_high,

  // issue
  input  logic [OPQ_ENTRIES-1:0] issue_grant,
  input  logic issue_ahead,
  input  logic [OPQ_ENTRIES-1:0] held_set,
  input  logic [OPQ_ENTRIES-1:0] overlap_set,
  input  logic agen_done_valid,
  input  logic [2:0] agen_done_entry,

  // load-wait table
  output logic [7:0] lookup_index,
  input  logic lookup_wait,
  output logic train_down_valid,
  output logic [7:0] train_down_index,

  // entry state
  output logic [OPQ_ENTRIES-1:0] entry_valid,
  output logic [OPQ_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq,
  output logic [OPQ_ENTRIES-1:0] entry_store,
  output logic [OPQ_ENTRIES-1:0][1:0] entry_mode,
  output logic [OPQ_ENTRIES-1:0][1:0] entry_eew,
  output logic [OPQ_ENTRIES-1:0][1:0] entry_ieew,
  output logic [OPQ_ENTRIES-1:0][6:0] entry_vlm1,
  output logic [OPQ_ENTRIES-1:0] entry_base_valid,
  output logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_base,
  output logic [OPQ_ENTRIES-1:0] entry_stride_valid,
  output logic [OPQ_ENTRIES-1:0][ADDR_BITS:0] entry_stride,
  output logic [OPQ_ENTRIES-1:0] entry_range_valid,
  output logic [OPQ_ENTRIES-1:0] entry_range_empty,
  output logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_low,
  output logic [OPQ_ENTRIES-1:0][ADDR_BITS-1:0] entry_high,
  output logic [OPQ_ENTRIES-1:0] entry_in_range,
  output logic [OPQ_ENTRIES-1:0] entry_issued,
  output logic [OPQ_ENTRIES-1:0] entry_agen_done,
  output logic [OPQ_ENTRIES-1:0] entry_predict_wait,
  output logic [OPQ_ENTRIES-1:0][7:0] entry_lwt_index
);

  logic [2:0] head;
  logic [3:0] count;
  logic [2:0] tail;
  logic [SEQ_BITS-1:0] disp_seq;

  // Only the low 49 bits of a writeback are used, because addresses wrap at 2^48 and a stride
  // is taken as a 49-bit signed value.
  logic wb0_valid_q;
  logic [7:0] wb0_tag_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] wb0_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic wb1_valid_q;
  logic [7:0] wb1_tag_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] wb1_data_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [OPQ_ENTRIES-1:0][7:0] base_tag;
  logic [OPQ_ENTRIES-1:0][7:0] stride_tag;
  logic [OPQ_ENTRIES-1:0] entry_error;
  logic [OPQ_ENTRIES-1:0] went_ahead;
  logic [OPQ_ENTRIES-1:0] held;
  logic [OPQ_ENTRIES-1:0] overlap_seen;

  logic [OPQ_ENTRIES-1:0] killed;
  logic [OPQ_ENTRIES-1:0] base_capture;
  logic [OPQ_ENTRIES-1:0] stride_capture;
  logic [OPQ_ENTRIES-1:0] base_from_wb0;
  logic [OPQ_ENTRIES-1:0] stride_from_wb0;
  logic [OPQ_ENTRIES-1:0] range_hit;
  logic [OPQ_ENTRIES-1:0] agen_hit;
  logic [OPQ_ENTRIES-1:0] op_clk;
  logic [OPQ_ENTRIES-1:0] base_clk;
  logic [OPQ_ENTRIES-1:0] stride_clk;
  logic [OPQ_ENTRIES-1:0] range_clk;

  logic retire;
  logic [3:0] killed_count;
  logic [7:0] disp_lwt_index;
  logic data_error;
  logic index_error;
  logic disp_error;

  logic lookup_valid;
  logic [2:0] lookup_entry;

  // more than 128 bytes: vl x 2^width above one vector register
  function automatic logic too_long(input logic [6:4] vlm1, input logic [1:0] width);
    case (width)
      2'd0: return 1'b0;
      2'd1: return vlm1[6];
      2'd2: return |vlm1[6:5];
      default: return |vlm1[6:4];
    endcase
  endfunction

  assign tail = head + count[2:0];

  // Room next cycle, from flops but for the dispatch. A head that is ready counts as retired
  // even when a kill holds it back, which is safe because the kill then frees it and more.
  always_comb begin
    logic head_ready;
    logic [3:0] remaining;
    logic room_after_accept;
    logic room_after_idle;
    head_ready = entry_valid[head] & (entry_agen_done[head] | entry_error[head]);
    remaining = count - 4'(head_ready);
    room_after_accept = remaining < 4'(OPQ_ENTRIES - 1);
    room_after_idle = remaining < 4'(OPQ_ENTRIES);
    room_next = disp_accept ? room_after_accept : room_after_idle;
  end

  assign next_seq = disp_seq;

  // The entries in use run from the head, so the head holds the oldest op.
  assign oldest_valid = count != '0;
  assign oldest_seq = entry_seq[head];

  // check the descriptor
  assign data_error = too_long(disp_op.vlm1[6:4], disp_op.eew);
  assign index_error = disp_op.mode == MODE_INDEXED && too_long(disp_op.vlm1[6:4], disp_op.ieew);
  assign disp_error = disp_op.mode == MODE_ILLEGAL || data_error || index_error;
  assign disp_lwt_index = disp_op.pc[7:0] ^ disp_op.pc[15:8] ^ disp_op.pc[23:16] ^ disp_op.pc[31:24];
  assign protocol_error = disp_accept & disp_error;
  assign disp_indexed = disp_accept & ~disp_error & disp_op.mode == MODE_INDEXED;

  // register the writeback ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb0_valid_q <= 1'b0;
      wb1_valid_q <= 1'b0;
    end else begin
      wb0_valid_q <= wb0_valid;
      wb1_valid_q <= wb1_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb0_tag_q <= wb0_tag;
    wb0_data_q <= wb0_data;
    wb1_tag_q <= wb1_tag;
    wb1_data_q <= wb1_data;
  end

  // match tags per entry
  always_comb begin
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      logic base0;
      logic base1;
      logic stride0;
      logic stride1;
      base0 = wb0_valid_q && wb0_tag_q == base_tag[i];
      base1 = wb1_valid_q && wb1_tag_q == base_tag[i];
      stride0 = wb0_valid_q && wb0_tag_q == stride_tag[i];
      stride1 = wb1_valid_q && wb1_tag_q == stride_tag[i];
      base_from_wb0[i] = base0;
      stride_from_wb0[i] = stride0;
      base_capture[i] = entry_valid[i] & ~entry_base_valid[i] & (base0 | base1);
      stride_capture[i] = entry_valid[i] & ~entry_stride_valid[i] & entry_mode[i] == MODE_STRIDED & (stride0 | stride1);
      disp_write[i] = disp_accept && tail == 3'(i);
      range_hit[i] = range_write && range_entry == 3'(i);
      agen_hit[i] = agen_done_valid && agen_done_entry == 3'(i);
      killed[i] = kill_valid & entry_valid[i] & kill_mask[i];
    end
  end

  // gate the payload per field group
  for (genvar i = 0; i < OPQ_ENTRIES; i++) begin : g_entry
    vlsq_clock_gate u_op_gate (
      .clk(clk),
      .enable(disp_write[i]),
      .test_enable(scan_en),
      .gated_clk(op_clk[i])
    );

    vlsq_clock_gate u_base_gate (
      .clk(clk),
      .enable(base_capture[i]),
      .test_enable(scan_en),
      .gated_clk(base_clk[i])
    );

    vlsq_clock_gate u_stride_gate (
      .clk(clk),
      .enable(stride_capture[i]),
      .test_enable(scan_en),
      .gated_clk(stride_clk[i])
    );

    vlsq_clock_gate u_range_gate (
      .clk(clk),
      .enable(range_hit[i]),
      .test_enable(scan_en),
      .gated_clk(range_clk[i])
    );

    logic [SEQ_BITS-1:0] seq_q;
    logic store_q;
    logic [1:0] mode_q;
    logic [1:0] eew_q;
    logic [1:0] ieew_q;
    logic [6:0] vlm1_q;
    logic [7:0] base_tag_q;
    logic [7:0] stride_tag_q;
    logic [7:0] lwt_index_q;
    logic [ADDR_BITS-1:0] base_q;
    logic [ADDR_BITS:0] stride_q;
    logic [ADDR_BITS-1:0] low_q;
    logic [ADDR_BITS-1:0] high_q;

    always_ff @(posedge op_clk[i]) begin
      seq_q <= disp_seq;
      store_q <= disp_op.store;
      mode_q <= disp_op.mode;
      eew_q <= disp_op.eew;
      ieew_q <= disp_op.ieew;
      vlm1_q <= disp_op.vlm1;
      base_tag_q <= disp_op.base_tag;
      stride_tag_q <= disp_op.stride_tag;
      lwt_index_q <= disp_lwt_index;
    end

    always_ff @(posedge base_clk[i]) begin
      base_q <= base_from_wb0[i] ? wb0_data_q[ADDR_BITS-1:0] : wb1_data_q[ADDR_BITS-1:0];
    end

    // keep the low 49 bits of the stride
    always_ff @(posedge stride_clk[i]) begin
      stride_q <= stride_from_wb0[i] ? wb0_data_q[ADDR_BITS:0] : wb1_data_q[ADDR_BITS:0];
    end

    always_ff @(posedge range_clk[i]) begin
      low_q <= range_low;
      high_q <= range_high;
    end

    assign entry_seq[i] = seq_q;
    assign entry_store[i] = store_q;
    assign entry_mode[i] = mode_q;
    assign entry_eew[i] = eew_q;
    assign entry_ieew[i] = ieew_q;
    assign entry_vlm1[i] = vlm1_q;
    assign base_tag[i] = base_tag_q;
    assign stride_tag[i] = stride_tag_q;
    assign entry_lwt_index[i] = lwt_index_q;
    assign entry_base[i] = base_q;
    assign entry_stride[i] = stride_q;
    assign entry_low[i] = low_q;
    assign entry_high[i] = high_q;
  end

  // retire the head once its addresses are generated
  assign retire = entry_valid[head] & (entry_agen_done[head] | entry_error[head]) & ~killed[head];
  assign train_down_valid = retire & ~entry_store[head] & ~entry_error[head] & (went_ahead[head] | (held[head] & ~overlap_seen[head]));
  assign train_down_index = entry_lwt_index[head];

  always_comb begin
    killed_count = '0;
    for (int i = 0; i < OPQ_ENTRIES; i++) begin
      killed_count = killed_count + 4'(killed[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      disp_seq <= '0;
    end else begin
      head <= head + 3'(retire);
      count <= count + 4'(disp_accept) - 4'(retire) - killed_count;
      disp_seq <= disp_seq + SEQ_BITS'(disp_accept);
    end
  end

  // control state per entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_error <= '0;
      entry_base_valid <= '0;
      entry_stride_valid <= '0;
      entry_range_valid <= '0;
      entry_range_empty <= '0;
      entry_in_range <= '0;
      entry_issued <= '0;
      entry_agen_done <= '0;
      entry_predict_wait <= '0;
      went_ahead <= '0;
      held <= '0;
      overlap_seen <= '0;
    end else begin
      for (int i = 0; i < OPQ_ENTRIES; i++) begin
        if (disp_write[i]) begin
          entry_valid[i] <= 1'b1;
          entry_error[i] <= disp_error;
          entry_base_valid[i] <= disp_error;
          entry_stride_valid[i] <= disp_error;
          entry_range_valid[i] <= disp_error;
          entry_range_empty[i] <= disp_error;
          entry_in_range[i] <= 1'b0;
          entry_issued[i] <= disp_error;
          entry_agen_done[i] <= disp_error;
          entry_predict_wait[i] <= 1'b0;
          went_ahead[i] <= 1'b0;
          held[i] <= 1'b0;
          overlap_seen[i] <= 1'b0;
        end else begin
          if (killed[i] || (retire && head == 3'(i))) begin
            entry_valid[i] <= 1'b0;
          end
          if (base_capture[i]) begin
            entry_base_valid[i] <= 1'b1;
          end
          if (stride_capture[i]) begin
            entry_stride_valid[i] <= 1'b1;
          end
          if (range_start[i]) begin
            entry_in_range[i] <= 1'b1;
          end
          if (range_hit[i]) begin
            entry_range_valid[i] <= 1'b1;
          end
          if (issue_grant[i]) begin
            entry_issued[i] <= 1'b1;
            went_ahead[i] <= issue_ahead;
          end
          if (agen_hit[i]) begin
            entry_agen_done[i] <= 1'b1;
          end
          if (held_set[i]) begin
            held[i] <= 1'b1;
          end
          if (overlap_set[i]) begin
            overlap_seen[i] <= 1'b1;
          end
          if (lookup_valid && lookup_entry == 3'(i)) begin
            entry_predict_wait[i] <= lookup_wait;
          end
        end
      end
    end
  end

  // read the load-wait table a cycle after dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= disp_accept;
    end
  end

  always_ff @(posedge clk) begin
    lookup_entry <= tail;
    lookup_index <= disp_lwt_index;
  end

endmodule
