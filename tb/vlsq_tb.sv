// vlsq top-level testbench

`timescale 1ns/1ps

module vlsq_tb;

  import vlsq_tb_pkg::*;

  localparam int PROGRAM_MAX = 4096;
  localparam int KILL_GRACE = 4;
  localparam int FLUSH_SQUASH_OVERLAP = 2;
  localparam int STALL_LIMIT = 3000;
  localparam int CASE_OPS_MAX = 8192;
  localparam int CASE_ELEMENTS_MAX = 32768;
  localparam int CASE_RECORD_BITS = 1024 + 5 * 64 + 17 * 16;
  localparam int ID_REUSE_BOUND = 128;
  localparam int WINDOW_STALL_IDS = 62;
  localparam int WINDOW_STALL_LAG = 5;

  // clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real period_ns;
  real reg_period_ns;
  int cycle;
  string test_name;
  int seed;

  // design ports
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_op;
  logic wb0_valid;
  logic [7:0] wb0_tag;
  logic [63:0] wb0_data;
  logic wb1_valid;
  logic [7:0] wb1_tag;
  logic [63:0] wb1_data;
  logic commit_valid;
  logic [7:0] commit_id;
  logic commit_flush;
  logic [7:0] commit_flush_id;
  logic squash_valid;
  logic [7:0] squash_id;
  logic squash_safe_valid;
  logic [7:0] squash_safe_id;
  logic idx_valid;
  logic idx_ready;
  logic [511:0] idx_data;
  logic [BANKS-1:0] l1_req_valid;
  logic [56:0] l1_req_data [BANKS];
  logic [14:0] l1_req_id [BANKS];
  logic [BANKS-1:0] l1_credit;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  vlsq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_op(disp_op),
    .wb0_valid(wb0_valid),
    .wb0_tag(wb0_tag),
    .wb0_data(wb0_data),
    .wb1_valid(wb1_valid),
    .wb1_tag(wb1_tag),
    .wb1_data(wb1_data),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .commit_flush(commit_flush),
    .commit_flush_id(commit_flush_id),
    .squash_valid(squash_valid),
    .squash_id(squash_id),
    .squash_safe_valid(squash_safe_valid),
    .squash_safe_id(squash_safe_id),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .l1_req0_valid(l1_req_valid[0]),
    .l1_req0_data(l1_req_data[0]),
    .l1_req0_id(l1_req_id[0]),
    .l1_req1_valid(l1_req_valid[1]),
    .l1_req1_data(l1_req_data[1]),
    .l1_req1_id(l1_req_id[1]),
    .l1_req2_valid(l1_req_valid[2]),
    .l1_req2_data(l1_req_data[2]),
    .l1_req2_id(l1_req_id[2]),
    .l1_req3_valid(l1_req_valid[3]),
    .l1_req3_data(l1_req_data[3]),
    .l1_req3_id(l1_req_id[3]),
    .l1_req4_valid(l1_req_valid[4]),
    .l1_req4_data(l1_req_data[4]),
    .l1_req4_id(l1_req_id[4]),
    .l1_req5_valid(l1_req_valid[5]),
    .l1_req5_data(l1_req_data[5]),
    .l1_req5_id(l1_req_id[5]),
    .l1_req6_valid(l1_req_valid[6]),
    .l1_req6_data(l1_req_data[6]),
    .l1_req6_id(l1_req_id[6]),
    .l1_req7_valid(l1_req_valid[7]),
    .l1_req7_data(l1_req_data[7]),
    .l1_req7_id(l1_req_id[7]),
    .l1_credit0(l1_credit[0]),
    .l1_credit1(l1_credit[1]),
    .l1_credit2(l1_credit[2]),
    .l1_credit3(l1_credit[3]),
    .l1_credit4(l1_credit[4]),
    .l1_credit5(l1_credit[5]),
    .l1_credit6(l1_credit[6]),
    .l1_credit7(l1_credit[7]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic core_in_reset;

  vlsq_tb_reg_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_in_reset(core_in_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings
  int latency_min;
  int latency_max;
  int bank_stall_permille;
  int bank_stall_length;
  int flush_permille;
  int commit_stall_permille;
  int dispatch_stall_permille;
  int store_commit_min;
  int store_commit_max;
  bit writeback_noise;
  bit count_window;
  int window_start;
  int window_requests;
  bit running;
  bit offer_in_reset;
  bit dispatch_paused;
  bit offer_through_kill;
  int misaligned_percent;
  int max_cycles;
  int l1_hold_from_reset [BANKS];

  // program of the core model
  logic [63:0] prog_desc [PROGRAM_MAX];
  logic [47:0] prog_base [PROGRAM_MAX];
  logic [63:0] prog_stride [PROGRAM_MAX];
  logic [1023:0] prog_index [PROGRAM_MAX];
  int prog_base_delay [PROGRAM_MAX];
  int prog_replay_delay [PROGRAM_MAX];
  int prog_stride_delay [PROGRAM_MAX];
  int prog_index_delay [PROGRAM_MAX];
  int prog_commit_delay [PROGRAM_MAX];
  int prog_flush_after [PROGRAM_MAX];
  int prog_gap [PROGRAM_MAX];
  bit prog_barrier [PROGRAM_MAX];
  int prog_case [PROGRAM_MAX];
  int prog_expect_squash [PROGRAM_MAX];
  int prog_hold_bank [PROGRAM_MAX];
  int prog_hold_cycles [PROGRAM_MAX];
  int prog_latency_limit [PROGRAM_MAX];
  int prog_span_limit [PROGRAM_MAX];
  bit prog_expect_wait [PROGRAM_MAX];
  bit prog_expect_ahead [PROGRAM_MAX];
  int prog_squashes [PROGRAM_MAX];
  int prog_dispatches [PROGRAM_MAX];
  bit prog_committed [PROGRAM_MAX];
  bit prog_abandoned [PROGRAM_MAX];
  bit prog_same_tag [PROGRAM_MAX];
  bit prog_wrong_path [PROGRAM_MAX];
  bit prog_decoy [PROGRAM_MAX];
  int prog_first_tag [PROGRAM_MAX];
  int prog_first_stride_tag [PROGRAM_MAX];
  int prog_count;
  int next_prog;

  // ops in the unit, by op id
  bit id_valid [IDS];
  int id_prog [IDS];
  logic [63:0] id_desc [IDS];
  bit id_store [IDS];
  int id_count [IDS];
  int id_sent [IDS];
  int id_returned [IDS];
  int id_last_return [IDS];
  int id_accept [IDS];
  int id_kill [IDS];
  int id_commit [IDS];
  int id_pending_inputs [IDS];
  int id_inputs [IDS];
  int id_base_wb [IDS];
  int id_stride_wb [IDS];
  int id_last_request [IDS];
  int id_first_request [IDS];
  int id_bank_first [IDS][BANKS];
  bit id_exposed [IDS];
  logic [47:0] id_low [IDS];
  logic [47:0] id_high [IDS];
  logic [41:0] el_line [IDS][MAX_ELEMENTS];
  logic [2:0] el_bank [IDS][MAX_ELEMENTS];
  logic [7:0] el_mask [IDS][MAX_ELEMENTS];
  bit el_sent [IDS][MAX_ELEMENTS];
  int el_index [IDS][MAX_ELEMENTS];

  // core model state
  int rob [$];
  int awaiting_tags [$];
  int unknown_stores [$];
  int store_queue [BANKS][$];
  logic [7:0] next_id;
  int last_dispatch;
  int offer_prog;
  logic [63:0] offer_desc;
  int tag_waiting [256];
  int next_tag;
  int last_load_commit;
  logic [7:0] last_load_commit_id;
  logic previous_safe_valid;
  logic [7:0] previous_safe_id;
  logic [7:0] previous_next_id;
  int window_far_cycles;

  // scalar writebacks waiting to go out
  int wbq_due [$];
  logic [7:0] wbq_tag [$];
  logic [63:0] wbq_data [$];
  int wbq_id [$];

  // register file model
  int rfq_id [$];
  int rfq_prog [$];
  int rfq_ready [$];
  int rf_beat;

  // L1 bank models
  int l1q_due [BANKS][$];
  int l1q_ref [BANKS][$];
  int l1q_cycle [BANKS][$];
  int l1_last_due [BANKS];
  int l1_credits [BANKS];
  int l1_hold_until [BANKS];
  int l1_stall_until [BANKS];

  // reset tracking
  int core_fall_edges;
  int core_rise_edges;
  bit core_cleared;

  // totals
  int errors;
  int squash_count;
  int flush_count;
  int illegal_count;
  int request_count;
  int load_requests;
  int store_requests;
  int dispatch_count;
  int commit_count;
  int last_progress;
  int expected_checks_high;
  int identity_faults;
  int split_checks;
  int owed_most;
  int discarded_returns;
  int reuse_samples;
  int reuse_smallest;
  int flush_cycle_kills;
  int replay_same_cycle;
  int decoys_sent;
  int last_flush;
  bit offered_last;
  int forced_flush_cycle;
  int forced_flush_id;
  int first_access_latency;
  logic [31:0] ctrl_value;
  int trace_from;
  int trace_to;
  int last_squash_cycle;

  // directed cases from the reference model
  logic [CASE_RECORD_BITS-1:0] case_ops [CASE_OPS_MAX];
  logic [127:0] case_elements [CASE_ELEMENTS_MAX];

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    #(0.37);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // count edges and reset edges
  initial begin
    cycle = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_fall_edges <= core_fall_edges + 1;
      core_rise_edges <= 0;
    end else begin
      core_fall_edges <= 0;
      if (core_rise_edges < 100000)
        core_rise_edges <= core_rise_edges + 1;
    end
  end

  function automatic bit top_in_reset();
    return (!rst_n && core_fall_edges >= 3) || (rst_n && core_rise_edges < 2);
  endfunction

  function automatic bit slice_in_reset();
    return (!rst_n && core_fall_edges >= 4) || (rst_n && core_rise_edges < 3);
  endfunction

  assign core_in_reset = !rst_n || core_rise_edges < 2;

  // error reporting
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic string op_name(input int id);
    return $sformatf("op %0d (program op %0d%s)", id, id_prog[id],
                     prog_case[id_prog[id]] >= 0 ? $sformatf(", case %0d", prog_case[id_prog[id]]) : "");
  endfunction

  // clear the core model with the unit
  function automatic void clear_core();
    for (int id = 0; id < IDS; id++) begin
      id_valid[id] = 1'b0;
      id_kill[id] = -1;
      id_commit[id] = -1;
    end
    rob.delete();
    awaiting_tags.delete();
    unknown_stores.delete();
    for (int b = 0; b < BANKS; b++) begin
      store_queue[b].delete();
      l1q_due[b].delete();
      l1q_ref[b].delete();
      l1q_cycle[b].delete();
      l1_last_due[b] = 0;
      l1_credits[b] = CREDITS;
      l1_hold_until[b] = cycle + l1_hold_from_reset[b];
      l1_stall_until[b] = 0;
    end
    wbq_due.delete();
    wbq_tag.delete();
    wbq_data.delete();
    wbq_id.delete();
    rfq_id.delete();
    rfq_prog.delete();
    rfq_ready.delete();
    rf_beat = 0;
    for (int t = 0; t < 256; t++)
      tag_waiting[t] = 0;
    next_id = 8'd0;
    offer_prog = -1;
    last_load_commit = -1;
    previous_safe_valid = 1'b0;
    previous_next_id = 8'd0;
    window_far_cycles = 0;
    squash_count = 0;
    flush_count = 0;
    illegal_count = 0;
    ctrl_value = 32'd1;
    expected_checks_high = 0;
    last_flush = -10;
    offered_last = 1'b0;
  endfunction

  // idle inputs
  function automatic void drive_idle();
    disp_valid = 1'b0;
    disp_op = '0;
    wb0_valid = 1'b0;
    wb0_tag = '0;
    wb0_data = '0;
    wb1_valid = 1'b0;
    wb1_tag = '0;
    wb1_data = '0;
    commit_valid = 1'b0;
    commit_id = '0;
    commit_flush = 1'b0;
    commit_flush_id = '0;
    idx_valid = 1'b0;
    idx_data = '0;
    l1_credit = '0;
  endfunction

  // program building
  function automatic int add_op(input logic [63:0] desc, input logic [47:0] base, input logic [63:0] stride,
                                input logic [1023:0] vector, input int base_delay, input int stride_delay,
                                input int index_delay);
    int p;
    p = prog_count;
    if (p >= PROGRAM_MAX) begin
      fail("program too long");
      return p;
    end
    prog_desc[p] = desc;
    prog_base[p] = base;
    prog_stride[p] = stride;
    prog_index[p] = vector;
    prog_base_delay[p] = base_delay;
    prog_replay_delay[p] = -1;
    prog_stride_delay[p] = stride_delay;
    prog_index_delay[p] = index_delay;
    prog_commit_delay[p] = $urandom_range(store_commit_max, store_commit_min);
    prog_flush_after[p] = -1;
    prog_gap[p] = 0;
    prog_barrier[p] = 1'b0;
    prog_case[p] = -1;
    prog_expect_squash[p] = -1;
    prog_hold_bank[p] = -1;
    prog_hold_cycles[p] = 0;
    prog_latency_limit[p] = 0;
    prog_span_limit[p] = 0;
    prog_expect_wait[p] = 1'b0;
    prog_expect_ahead[p] = 1'b0;
    prog_squashes[p] = 0;
    prog_dispatches[p] = 0;
    prog_committed[p] = 1'b0;
    prog_abandoned[p] = 1'b0;
    prog_same_tag[p] = 1'b0;
    prog_wrong_path[p] = 1'b0;
    prog_decoy[p] = 1'b0;
    prog_first_tag[p] = -1;
    prog_first_stride_tag[p] = -1;
    prog_count = p + 1;
    return p;
  endfunction

  // allocate a scalar tag that no op waits on
  function automatic logic [7:0] allocate_tag();
    for (int tries = 0; tries < 192; tries++) begin
      logic [7:0] tag;
      tag = 8'(next_tag);
      next_tag = (next_tag + 1) % 192;
      if (tag_waiting[tag] == 0)
        return tag;
    end
    fail("no free scalar tag");
    return 8'd0;
  endfunction

  function automatic void queue_writeback(input int due, input logic [7:0] tag, input logic [63:0] data, input int id);
    wbq_due.push_back(due);
    wbq_tag.push_back(tag);
    wbq_data.push_back(data);
    wbq_id.push_back(id);
  endfunction

  // one accepted op enters the scoreboard
  function automatic void accept_op(input int p, input logic [63:0] desc);
    int id;
    int count;
    logic [47:0] address [MAX_ELEMENTS];
    logic [7:0] mask [MAX_ELEMENTS];
    int index [MAX_ELEMENTS];
    logic [47:0] low;
    logic [47:0] high;
    id = int'(next_id);
    next_id = next_id + 8'd1;

    // measure how soon the id of a killed load comes back after its last request
    if (id_valid[id] && !id_store[id] && id_kill[id] >= 0 && id_last_request[id] >= 0) begin
      int distance;
      distance = cycle - id_last_request[id];
      reuse_samples++;
      if (reuse_smallest < 0 || distance < reuse_smallest)
        reuse_smallest = distance;
      if (distance < 2 * ID_REUSE_BOUND)
        $display("note: cycle %0d: op id %0d given out again %0d cycles after the last L1 request of killed %s", cycle, id,
                 distance, op_name(id));
      if (distance < ID_REUSE_BOUND)
        fail($sformatf("op id %0d given to a new op %0d cycles after the last L1 request of the killed load that held it, under %0d",
                       id, distance, ID_REUSE_BOUND));
    end

    // No store 64 ids back may still be sending, and no load 128 ids back, which the commit lag bounds.
    for (int other = 0; other < IDS; other++)
      if (other != id && (id_store[other] ? other[5:0] == id[5:0] : other[6:0] == id[6:0]) && id_valid[other]
          && id_sent[other] < id_count[other] && (id_kill[other] < 0 || cycle - id_kill[other] <= KILL_GRACE))
        fail($sformatf("op id %0d accepted while %s, %0d ids back, has unsent elements", id, op_name(other),
                       int'(8'(id - other))));

    // the op that held this id must have had its tags
    for (int i = 0; i < awaiting_tags.size(); i++)
      if (awaiting_tags[i] == id) begin
        if (id_kill[id] < 0)
          fail($sformatf("core model: the tags of %s were not all written back before its id came back", op_name(id)));
        awaiting_tags.delete(i);
        break;
      end

    id_valid[id] = 1'b1;
    id_prog[id] = p;
    id_desc[id] = desc;
    id_store[id] = op_store(desc);
    id_sent[id] = 0;
    id_returned[id] = 0;
    id_last_return[id] = cycle;
    id_accept[id] = cycle;
    id_kill[id] = -1;
    id_commit[id] = -1;
    id_base_wb[id] = -1;
    id_stride_wb[id] = -1;
    id_last_request[id] = -1;
    id_first_request[id] = -1;
    for (int b = 0; b < BANKS; b++)
      id_bank_first[id][b] = -1;
    id_exposed[id] = 1'b0;
    count = op_elements(desc, prog_base[p], prog_stride[p], prog_index[p], address, mask, index);
    id_count[id] = count;
    for (int e = 0; e < count; e++) begin
      el_line[id][e] = address[e][47:6];
      el_bank[id][e] = address[e][5:3];
      el_mask[id][e] = mask[e];
      el_index[id][e] = index[e];
      el_sent[id][e] = 1'b0;
      if (id_store[id])
        store_queue[address[e][5:3]].push_back(id * 256 + e);
    end
    if (op_mode(desc) != 2'd0 && count > 0)
      split_checks += count - op_vl(desc);
    void'(op_range(desc, prog_base[p], prog_stride[p], prog_index[p], low, high));
    id_low[id] = low;
    id_high[id] = high;
    rob.push_back(id);
    prog_dispatches[p]++;
    dispatch_count++;
    if (first_access_latency < 0)
      first_access_latency = core_rise_edges;
    expected_checks_high += count;

    // scalar operands and the index vector
    id_pending_inputs[id] = 0;
    id_inputs[id] = cycle;
    if (op_illegal(desc)) begin
      illegal_count++;
      $display("note: cycle %0d: %s has a protocol error (dispatched on purpose)", cycle, op_name(id));
    end else begin
      awaiting_tags.push_back(id);
      id_inputs[id] = -1;
      id_pending_inputs[id] = 1;
      if (op_mode(desc) == 2'd1)
        id_pending_inputs[id]++;
      if (op_mode(desc) == 2'd2)
        id_pending_inputs[id]++;
      if (id_store[id])
        unknown_stores.push_back(id);
    end
    queue_writeback(cycle + (prog_dispatches[p] > 1 && prog_replay_delay[p] >= 0 ? prog_replay_delay[p] : prog_base_delay[p]),
                    op_base_tag(desc), {16'($urandom), prog_base[p]}, op_illegal(desc) ? -1 : id);
    if (op_mode(desc) == 2'd1)
      queue_writeback(cycle + prog_stride_delay[p], op_stride_tag(desc), prog_stride[p], op_illegal(desc) ? -1 : id);
    if (op_waits_index(desc)) begin
      rfq_id.push_back(id);
      rfq_prog.push_back(p);
      rfq_ready.push_back(cycle + 1 + prog_index_delay[p]);
    end

    // hold credits for directed cases
    if (prog_hold_bank[p] >= 0 && prog_dispatches[p] == 1)
      l1_hold_until[prog_hold_bank[p]] = cycle + prog_hold_cycles[p];
  endfunction

  function automatic void input_done(input int id);
    if (id < 0 || !id_valid[id])
      return;
    id_pending_inputs[id]--;
    if (id_pending_inputs[id] == 0)
      id_inputs[id] = cycle;
  endfunction

  // kill op id and every younger op in the core model
  function automatic void kill_from(input int id, input bit by_flush);
    int position;
    position = -1;
    for (int i = 0; i < rob.size(); i++)
      if (rob[i] == id) begin
        position = i;
        break;
      end
    if (position < 0)
      return;
    next_prog = id_prog[id];
    withdraw_offer();
    for (int i = position; i < rob.size(); i++) begin
      int p;
      p = id_prog[rob[i]];
      id_kill[rob[i]] = cycle;

      // An op taken in the flush cycle dies with it, and its program op is dispatched again as if for the first time.
      if (id_accept[rob[i]] == cycle) begin
        flush_cycle_kills++;
        prog_dispatches[p]--;
        $display("note: cycle %0d: %s accepted in the flush cycle and killed by it", cycle, op_name(rob[i]));
      end

      // a flushed wrong-path op is not dispatched again
      if (by_flush && prog_wrong_path[p])
        prog_abandoned[p] = 1'b1;
    end
    while (rob.size() > position)
      void'(rob.pop_back());
    for (int b = 0; b < BANKS; b++)
      for (int i = store_queue[b].size() - 1; i >= 0; i--)
        if (id_kill[store_queue[b][i] / 256] >= 0)
          store_queue[b].delete(i);
    for (int i = unknown_stores.size() - 1; i >= 0; i--)
      if (id_kill[unknown_stores[i]] >= 0)
        unknown_stores.delete(i);
  endfunction

  // the unsent check of op id that a request's identity names, or -1
  function automatic int named_element(input int id, input int index, input int bank, input logic [56:0] data);
    for (int e = 0; e < id_count[id]; e++)
      if (el_index[id][e] == index && !el_sent[id][e] && el_bank[id][e] == 3'(bank)
          && el_line[id][e] == req_line(data) && el_mask[id][e] == req_mask(data))
        return e;
    return -1;
  endfunction

  function automatic void identity_fault(input int bank, input logic [56:0] data, input logic [14:0] identity,
                                         input string expected);
    identity_faults++;
    fail($sformatf("bank %0d: %s request (line %h mask %b) carries identity %h (op %0d element %0d), expected %s", bank,
                   req_store(data) ? "store" : "load", req_line(data), req_mask(data), identity, identity_op(identity),
                   identity_index(identity), expected));
  endfunction

  // every L1 request against the reference rules
  function automatic void load_request(input int bank, input logic [56:0] data, input logic [14:0] identity);
    int found_id;
    int found_element;
    found_id = -1;
    found_element = -1;

    // the identity must name an unsent check of a load in this bank
    if (!$isunknown(identity) && id_valid[identity_op(identity)] && !id_store[identity_op(identity)]
        && 6'(identity_op(identity)) == req_tag(data)) begin
      found_element = named_element(identity_op(identity), identity_index(identity), bank, data);
      if (found_element >= 0)
        found_id = identity_op(identity);
    end
    if (found_id < 0)
      identity_fault(bank, data, identity, "an unsent element of a load in this bank");

    // else match a live op first, then the op killed last
    for (int pass = 0; pass < 2 && found_id < 0; pass++)
      for (int upper = 0; upper < 4; upper++) begin
        int id;
        id = upper * 64 + int'(req_tag(data));
        if (!id_valid[id] || id_store[id])
          continue;
        if ((pass == 0) != (id_kill[id] < 0))
          continue;
        if (found_id >= 0 && (pass == 0 || id_kill[id] <= id_kill[found_id]))
          continue;
        for (int e = 0; e < id_count[id]; e++)
          if (!el_sent[id][e] && el_bank[id][e] == 3'(bank) && el_line[id][e] == req_line(data)
              && el_mask[id][e] == req_mask(data)) begin
            found_id = id;
            found_element = e;
            break;
          end
      end
    if (found_id < 0) begin
      fail($sformatf("bank %0d: load request (line %h mask %b tag %0d) matches no unsent element of a load",
                     bank, req_line(data), req_mask(data), req_tag(data)));
      l1q_ref[bank].push_back(-1);
      return;
    end
    if (id_kill[found_id] >= 0 && cycle - id_kill[found_id] > KILL_GRACE)
      fail($sformatf("bank %0d: request of %s, killed at cycle %0d", bank, op_name(found_id), id_kill[found_id]));
    el_sent[found_id][found_element] = 1'b1;
    id_sent[found_id]++;
    id_last_request[found_id] = cycle;
    if (id_first_request[found_id] < 0) begin
      id_first_request[found_id] = cycle;
      if (prog_latency_limit[id_prog[found_id]] > 0 && id_base_wb[found_id] >= 0)
        $display("note: cycle %0d: %s sent its first element %0d cycles after its base", cycle, op_name(found_id),
                 cycle - id_base_wb[found_id]);
    end
    if (id_bank_first[found_id][bank] < 0)
      id_bank_first[found_id][bank] = cycle;
    if (prog_span_limit[id_prog[found_id]] > 0 && id_kill[found_id] < 0
        && cycle - id_bank_first[found_id][bank] >= prog_span_limit[id_prog[found_id]])
      fail($sformatf("%s: element %0d sent to bank %0d %0d cycles after the op's first request there, over %0d",
                     op_name(found_id), found_element, bank, cycle - id_bank_first[found_id][bank],
                     prog_span_limit[id_prog[found_id]] - 1));
    if (prog_latency_limit[id_prog[found_id]] > 0 && id_base_wb[found_id] >= 0 && id_kill[found_id] < 0
        && cycle - id_base_wb[found_id] > prog_latency_limit[id_prog[found_id]])
      fail($sformatf("%s: element %0d sent to bank %0d %0d cycles after its base, over %0d", op_name(found_id),
                     found_element, bank, cycle - id_base_wb[found_id], prog_latency_limit[id_prog[found_id]]));

    // check a predicted wait behind a store with missing operands
    if (prog_expect_wait[id_prog[found_id]] && prog_dispatches[id_prog[found_id]] == 1 && id_kill[found_id] < 0)
      for (int i = 0; i < unknown_stores.size(); i++)
        if (id_inputs[unknown_stores[i]] < 0 && id_older(8'(unknown_stores[i]), 8'(found_id))) begin
          fail($sformatf("%s went ahead of %s, whose operands are missing, although its load-wait counter predicts a wait",
                         op_name(found_id), op_name(unknown_stores[i])));
          break;
        end

    // check a predicted go-ahead, sent while an older store still misses operands
    if (prog_expect_ahead[id_prog[found_id]] && prog_dispatches[id_prog[found_id]] == 1 && id_kill[found_id] < 0
        && id_first_request[found_id] == cycle) begin
      bit ahead;
      ahead = 1'b0;
      for (int i = 0; i < unknown_stores.size(); i++)
        if (id_inputs[unknown_stores[i]] < 0 && id_older(8'(unknown_stores[i]), 8'(found_id)))
          ahead = 1'b1;
      if (!ahead)
        fail($sformatf("%s waited for an older store's range although its load-wait counter lets it go ahead",
                       op_name(found_id)));
    end

    // An older overlapping store element is still unsent, so only a squash can save this load.
    for (int i = 0; i < store_queue[bank].size(); i++) begin
      int store_id;
      int e;
      store_id = store_queue[bank][i] / 256;
      e = store_queue[bank][i] % 256;
      if (!id_older(8'(store_id), 8'(found_id)))
        break;
      if (el_line[store_id][e] == req_line(data) && (el_mask[store_id][e] & req_mask(data)) != 0) begin
        if (!id_exposed[found_id] && id_kill[found_id] < 0)
          $display("note: cycle %0d: %s read ahead of unsent %s in bank %0d", cycle, op_name(found_id),
                   op_name(store_id), bank);
        id_exposed[found_id] = 1'b1;
        break;
      end
    end
    l1q_ref[bank].push_back(found_id * 256 + found_element);
  endfunction

  function automatic void store_request(input int bank, input logic [56:0] data, input logic [14:0] identity);
    int entry;
    int store_id;
    int e;
    if (!$isunknown(identity) && id_valid[identity_op(identity)] && id_store[identity_op(identity)]
        && id_kill[identity_op(identity)] >= 0)
      fail($sformatf("bank %0d: store request of killed %s", bank, op_name(identity_op(identity))));
    if (store_queue[bank].size() == 0) begin
      fail($sformatf("bank %0d: store request (line %h mask %b) with no store element pending", bank, req_line(data),
                     req_mask(data)));
      l1q_ref[bank].push_back(-1);
      return;
    end
    entry = 0;
    store_id = store_queue[bank][0] / 256;
    e = store_queue[bank][0] % 256;
    if (el_line[store_id][e] != req_line(data) || el_mask[store_id][e] != req_mask(data)) begin
      fail($sformatf("bank %0d: store request (line %h mask %b) is not the oldest pending store element, %s element %0d (line %h mask %b)",
                     bank, req_line(data), req_mask(data), op_name(store_id), e, el_line[store_id][e], el_mask[store_id][e]));
      entry = -1;
      for (int i = 1; i < store_queue[bank].size(); i++) begin
        int other;
        other = store_queue[bank][i];
        if (el_line[other / 256][other % 256] == req_line(data) && el_mask[other / 256][other % 256] == req_mask(data)) begin
          entry = i;
          break;
        end
      end
      if (entry < 0) begin
        l1q_ref[bank].push_back(-1);
        return;
      end
      store_id = store_queue[bank][entry] / 256;
      e = store_queue[bank][entry] % 256;
    end
    if (id_commit[store_id] < 0 || id_commit[store_id] >= cycle)
      fail($sformatf("bank %0d: store request of %s before it was committed", bank, op_name(store_id)));
    if ($isunknown(identity) || identity_op(identity) != store_id || identity_index(identity) != el_index[store_id][e])
      identity_fault(bank, data, identity, $sformatf("op %0d element %0d", store_id, el_index[store_id][e]));

    // no live older load may still wait to read these bytes
    for (int back = 1; back < 128; back++) begin
      int load_id;
      load_id = (store_id - back) & 255;
      if (!id_valid[load_id] || id_store[load_id] || id_kill[load_id] >= 0 || id_sent[load_id] == id_count[load_id]
          || id_accept[load_id] > id_accept[store_id])
        continue;
      for (int k = 0; k < id_count[load_id]; k++)
        if (!el_sent[load_id][k] && el_bank[load_id][k] == 3'(bank) && el_line[load_id][k] == req_line(data)
            && (el_mask[load_id][k] & req_mask(data)) != 0) begin
          fail($sformatf("bank %0d: store request of %s ahead of element %0d of older %s", bank, op_name(store_id), k,
                         op_name(load_id)));
          break;
        end
    end
    store_queue[bank].delete(entry);
    el_sent[store_id][e] = 1'b1;
    id_sent[store_id]++;
    if (id_first_request[store_id] < 0)
      id_first_request[store_id] = cycle;
    l1q_ref[bank].push_back(-1);
  endfunction

  function automatic void l1_request(input int bank, input logic [56:0] data, input logic [14:0] identity);
    int latency;
    request_count++;
    last_progress = cycle;
    if (count_window && cycle >= window_start && cycle < window_start + 1000)
      window_requests++;
    if (l1_credits[bank] == 0)
      fail($sformatf("bank %0d: request without a credit", bank));
    else
      l1_credits[bank]--;
    if (req_mask(data) == 8'd0)
      fail($sformatf("bank %0d: request with an empty byte mask", bank));
    if (req_store(data)) begin
      store_requests++;
      store_request(bank, data, identity);
    end else begin
      load_requests++;
      load_request(bank, data, identity);
    end
    l1q_cycle[bank].push_back(cycle);

    // answer in order, one credit a cycle
    latency = $urandom_range(latency_max, latency_min);
    l1_last_due[bank] = (cycle + latency > l1_last_due[bank] + 1) ? cycle + latency : l1_last_due[bank] + 1;
    l1q_due[bank].push_back(l1_last_due[bank]);
  endfunction

  // the squash output against the reference rules
  function automatic void squash(input logic [7:0] victim);
    int id;
    bit cause;
    id = int'(victim);
    squash_count++;
    last_squash_cycle = cycle;
    if (!id_valid[id]) begin
      fail($sformatf("squash_id %0d names no dispatched op", id));
      return;
    end
    if (id_commit[id] >= 0)
      fail($sformatf("squash_id names committed %s", op_name(id)));
    if (id_store[id])
      fail($sformatf("squash_id names a store, %s", op_name(id)));
    if (!previous_safe_valid || !id_at_or_older(previous_safe_id, victim))
      fail($sformatf("squash of %s, older than the safe boundary of the cycle before (valid %0b id %0d)", op_name(id),
                     previous_safe_valid, previous_safe_id));
    cause = 1'b0;
    for (int back = 1; back < 128 && !cause; back++) begin
      int store_id;
      store_id = (id - back) & 255;
      if (!id_valid[store_id] || !id_store[store_id] || id_count[store_id] == 0)
        continue;
      if (id_accept[store_id] > id_accept[id])
        continue;
      if (id_low[store_id] <= id_high[id] && id_low[id] <= id_high[store_id])
        cause = 1'b1;
    end
    if (!cause)
      fail($sformatf("squash of %s, whose range overlaps no older store", op_name(id)));
    // A load predicted to go ahead has had 25 cycles or more to send, so a silent one waited on some store.
    if (prog_expect_ahead[id_prog[id]] && prog_dispatches[id_prog[id]] == 1 && id_kill[id] < 0 && id_first_request[id] < 0)
      fail($sformatf("squash of %s, which was predicted to go ahead but sent no request before it", op_name(id)));
    if (id_kill[id] >= 0) begin
      if (cycle - id_kill[id] > FLUSH_SQUASH_OVERLAP)
        fail($sformatf("squash of %s, killed at cycle %0d", op_name(id), id_kill[id]));
      $display("note: cycle %0d: squash of %s, already killed by a flush", cycle, op_name(id));
      return;
    end
    prog_squashes[id_prog[id]]++;
    $display("note: cycle %0d: squash of %s", cycle, op_name(id));
    kill_from(id, 1'b0);
  endfunction

  // the core model's commit decision, read from this cycle's boundary
  function automatic void commit_step(input logic safe_valid, input logic [7:0] safe_id);
    int youngest;
    int taken;
    youngest = -1;
    taken = 0;
    if (commit_stall_permille > 0 && $urandom_range(999, 0) < commit_stall_permille)
      return;
    for (int i = 0; i < rob.size(); i++) begin
      int id;
      id = rob[i];
      if (id_accept[id] >= cycle)
        break;
      if (id_store[id]) begin
        if (cycle - id_accept[id] < prog_commit_delay[id_prog[id]])
          break;
      end else begin
        if (id_returned[id] < id_count[id] || id_last_return[id] >= cycle)
          break;
        if (safe_valid && !id_older(8'(id), safe_id))
          break;
      end
      youngest = id;
      taken++;
    end
    if (youngest < 0)
      return;
    commit_valid = 1'b1;
    commit_id = 8'(youngest);
    for (int i = 0; i < taken; i++) begin
      int id;
      id = rob.pop_front();
      id_commit[id] = cycle;
      prog_committed[id_prog[id]] = 1'b1;
      commit_count++;
      if (!id_store[id] && !op_illegal(id_desc[id])
          && (id_base_wb[id] < 0 || (op_mode(id_desc[id]) == 2'd1 && id_stride_wb[id] < 0)))
        fail($sformatf("core model: commit of %s, whose tags were not all written back in or after its acceptance cycle",
                       op_name(id)));
      if (!id_store[id]) begin
        if (id_exposed[id])
          fail($sformatf("commit of %s, which read ahead of an older overlapping store element and was never squashed",
                         op_name(id)));
        last_load_commit = cycle;
        last_load_commit_id = 8'(id);
      end
    end
    last_progress = cycle;
  endfunction

  function automatic bit flush_step();
    int position;
    position = -1;
    for (int i = 0; i < rob.size(); i++) begin
      int id;
      id = rob[i];
      if (id_accept[id] >= cycle)
        break;
      if (prog_flush_after[id_prog[id]] >= 0 && prog_dispatches[id_prog[id]] == 1
          && cycle - id_accept[id] >= prog_flush_after[id_prog[id]]) begin
        position = i;
        break;
      end
    end
    if (cycle == forced_flush_cycle)
      for (int i = 0; i < rob.size(); i++)
        if (rob[i] == forced_flush_id)
          position = i;
    if (position < 0 && flush_permille > 0 && rob.size() > 0 && $urandom_range(999, 0) < flush_permille)
      position = $urandom_range(rob.size() - 1, 0);
    if (position < 0 || id_accept[rob[position]] >= cycle)
      return 1'b0;
    commit_flush = 1'b1;
    commit_flush_id = 8'(rob[position]);
    flush_count++;
    $display("note: cycle %0d: flush of %s", cycle, op_name(rob[position]));
    kill_from(rob[position], 1'b1);
    return 1'b1;
  endfunction

  function automatic bit unit_empty();
    if (rob.size() != 0 || rfq_id.size() != 0)
      return 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (store_queue[b].size() != 0 || l1q_due[b].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // the core model's dispatch offer
  function automatic void dispatch_step(input logic ready);
    int p;
    logic [7:0] base_tag;
    logic [7:0] stride_tag;
    while (next_prog < prog_count && prog_abandoned[next_prog])
      next_prog++;
    if (dispatch_paused || next_prog >= prog_count) begin
      offer_prog = -1;
      return;
    end
    p = next_prog;
    if (offer_prog != p) begin
      if (cycle < last_dispatch + prog_gap[p])
        return;
      if (prog_barrier[p] && !unit_empty())
        return;
      if (dispatch_stall_permille > 0 && $urandom_range(999, 0) < dispatch_stall_permille)
        return;
      if (offer_prog >= 0)
        return;

      // A replayed op may name the tags of its first dispatch, which must be free again.
      if (prog_same_tag[p] && prog_first_tag[p] >= 0) begin
        if (tag_waiting[prog_first_tag[p]] != 0
            || (prog_first_stride_tag[p] >= 0 && tag_waiting[prog_first_stride_tag[p]] != 0))
          return;
        base_tag = 8'(prog_first_tag[p]);
      end else
        base_tag = allocate_tag();
      tag_waiting[base_tag]++;
      stride_tag = 8'($urandom_range(255, 192));
      if (op_mode(prog_desc[p]) == 2'd1) begin
        stride_tag = prog_same_tag[p] && prog_first_stride_tag[p] >= 0 ? 8'(prog_first_stride_tag[p]) : allocate_tag();
        tag_waiting[stride_tag]++;
        prog_first_stride_tag[p] = int'(stride_tag);
      end
      prog_first_tag[p] = int'(base_tag);
      offer_desc = with_tags(prog_desc[p], base_tag, stride_tag);
      offer_prog = p;
    end
    disp_valid = 1'b1;
    disp_op = offer_desc;

    // a writeback of the held op's tags with other data, which the op must not see
    if (!ready && prog_decoy[p] && !wb0_valid && cycle % 4 == 0) begin
      wb0_valid = 1'b1;
      wb0_tag = op_base_tag(offer_desc);
      wb0_data = {16'd0, prog_base[p] ^ 48'h10_0000};
      if (op_mode(offer_desc) == 2'd1) begin
        wb1_valid = 1'b1;
        wb1_tag = op_stride_tag(offer_desc);
        wb1_data = prog_stride[p] + 64'd8;
      end
      decoys_sent++;
    end
    if (ready) begin
      accept_op(p, offer_desc);
      offer_prog = -1;
      next_prog++;
      last_dispatch = cycle;
      last_progress = cycle;
    end
  endfunction

  // release the tags of an offer that was withdrawn
  function automatic void withdraw_offer();
    if (offer_prog < 0)
      return;
    tag_waiting[op_base_tag(offer_desc)]--;
    if (op_mode(offer_desc) == 2'd1)
      tag_waiting[op_stride_tag(offer_desc)]--;
    offer_prog = -1;
  endfunction

  function automatic void writeback_step();
    int taken [2];
    int found;
    int free;
    found = 0;
    taken[0] = -1;
    taken[1] = -1;
    free = int'(!wb0_valid) + int'(!wb1_valid);
    for (int i = 0; i < wbq_due.size() && found < free; i++)
      if (wbq_due[i] <= cycle) begin
        taken[found] = i;
        found++;
      end
    if (found > 0) begin
      bit swap;
      swap = found == 2 && $urandom_range(1, 0) == 1;
      for (int k = 0; k < found; k++) begin
        int i;
        i = taken[k];
        if (((k == 0) != swap) && !wb0_valid) begin
          wb0_valid = 1'b1;
          wb0_tag = wbq_tag[i];
          wb0_data = wbq_data[i];
        end else begin
          wb1_valid = 1'b1;
          wb1_tag = wbq_tag[i];
          wb1_data = wbq_data[i];
        end
        tag_waiting[wbq_tag[i]]--;
        input_done(wbq_id[i]);
      end
      for (int k = found - 1; k >= 0; k--) begin
        wbq_due.delete(taken[k]);
        wbq_tag.delete(taken[k]);
        wbq_data.delete(taken[k]);
        wbq_id.delete(taken[k]);
      end
    end

    // put the same tag on wb1 with other data, which must lose
    if (writeback_noise && wb0_valid && !wb1_valid && $urandom_range(9, 0) == 0) begin
      wb1_valid = 1'b1;
      wb1_tag = wb0_tag;
      wb1_data = {$urandom, $urandom};
    end

    // add writebacks of tags that no op waits on
    if (writeback_noise && !wb1_valid && $urandom_range(3, 0) == 0) begin
      logic [7:0] tag;
      tag = 8'($urandom_range(255, 0));
      if (tag_waiting[tag] == 0 && !(wb0_valid && wb0_tag == tag)) begin
        wb1_valid = 1'b1;
        wb1_tag = tag;
        wb1_data = {$urandom, $urandom};
      end
    end
  endfunction

  // The unit takes each op's base and stride from the first writeback of the tag in or after its acceptance
  // cycle. Hold the core model to that rule, and to the data it names.
  function automatic void writeback_rule_step();
    for (int i = awaiting_tags.size() - 1; i >= 0; i--) begin
      int id;
      int p;
      logic [63:0] value;
      id = awaiting_tags[i];
      p = id_prog[id];
      if (id_kill[id] >= 0) begin
        awaiting_tags.delete(i);
        continue;
      end
      if (id_base_wb[id] < 0 && written_back(op_base_tag(id_desc[id]), value)) begin
        id_base_wb[id] = cycle;
        if (value[47:0] != prog_base[p])
          fail($sformatf("core model: the first writeback of base tag %0d after %s was accepted carries %h, not its base %h",
                         op_base_tag(id_desc[id]), op_name(id), value[47:0], prog_base[p]));
        if (cycle == id_accept[id] && prog_dispatches[p] > 1 && prog_same_tag[p]) begin
          replay_same_cycle++;
          $display("note: cycle %0d: %s, dispatched again, gets its base tag %0d in its acceptance cycle", cycle,
                   op_name(id), op_base_tag(id_desc[id]));
        end
      end
      if (op_mode(id_desc[id]) == 2'd1 && id_stride_wb[id] < 0 && written_back(op_stride_tag(id_desc[id]), value)) begin
        id_stride_wb[id] = cycle;
        if (value != prog_stride[p])
          fail($sformatf("core model: the first writeback of stride tag %0d after %s was accepted carries %h, not its stride %h",
                         op_stride_tag(id_desc[id]), op_name(id), value, prog_stride[p]));
      end
      if (id_base_wb[id] >= 0 && (op_mode(id_desc[id]) != 2'd1 || id_stride_wb[id] >= 0))
        awaiting_tags.delete(i);
    end
  endfunction

  // the value that the unit takes for a tag this cycle; wb0 wins
  function automatic bit written_back(input logic [7:0] tag, output logic [63:0] value);
    value = '0;
    if (wb0_valid && wb0_tag == tag) begin
      value = wb0_data;
      return 1'b1;
    end
    if (wb1_valid && wb1_tag == tag) begin
      value = wb1_data;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void index_step(input logic ready);
    if (ready && rfq_id.size() == 0)
      fail("idx_ready is 1 while no index vector is awaited");
    if (rfq_id.size() > 16)
      fail($sformatf("%0d index vectors owed, more than the 16 that dispatch allows", rfq_id.size()));
    if (rfq_id.size() > owed_most)
      owed_most = rfq_id.size();
    if (rfq_id.size() != 0 && rfq_ready[0] <= cycle) begin
      int p;
      p = rfq_prog[0];
      idx_valid = 1'b1;
      idx_data = rf_beat == 0 ? prog_index[p][511:0] : prog_index[p][1023:512];
      if (ready) begin
        rf_beat++;
        last_progress = cycle;
        if (rf_beat == index_beats(prog_desc[p])) begin
          rf_beat = 0;
          input_done(rfq_id[0]);
          void'(rfq_id.pop_front());
          void'(rfq_prog.pop_front());
          void'(rfq_ready.pop_front());
        end
      end
    end else begin
      idx_valid = 1'b0;
      idx_data = {16{$urandom}};
    end
  endfunction

  function automatic void l1_return_step();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_stall_permille > 0 && cycle >= l1_stall_until[b] && $urandom_range(999, 0) < bank_stall_permille)
        l1_stall_until[b] = cycle + $urandom_range(bank_stall_length, 1);
      if (l1q_due[b].size() != 0 && l1q_due[b][0] <= cycle && cycle >= l1_hold_until[b] && cycle >= l1_stall_until[b]) begin
        int reference;
        int sent;
        l1_credit[b] = 1'b1;
        l1_credits[b]++;
        void'(l1q_due[b].pop_front());
        reference = l1q_ref[b].pop_front();
        sent = l1q_cycle[b].pop_front();

        // count load data by the request's identity, and drop data of killed ops
        if (reference >= 0) begin
          int id;
          id = reference / 256;
          if (id_accept[id] > sent)
            fail($sformatf("bank %0d: data of a request made at cycle %0d returns after its op id %0d went to %s",
                           b, sent, id, op_name(id)));
          else if (id_kill[id] >= 0)
            discarded_returns++;
          else begin
            id_returned[id]++;
            id_last_return[id] = cycle;
          end
        end
        last_progress = cycle;
      end
    end
  endfunction

  // the boundary must cover every store whose operands are still missing
  function automatic void boundary_check(input logic safe_valid, input logic [7:0] safe_id);
    for (int i = 0; i < unknown_stores.size(); i++) begin
      int id;
      id = unknown_stores[i];
      if (id_inputs[id] >= 0) begin
        unknown_stores.delete(i);
        i--;
        continue;
      end
      if (cycle - id_accept[id] < 2)
        break;
      if (!safe_valid)
        fail($sformatf("squash_safe_valid is 0 while %s has an unknown range", op_name(id)));
      else if (!id_at_or_older(safe_id, 8'(id + 1)))
        fail($sformatf("squash_safe_id %0d is younger than the op after %s, whose range is unknown", safe_id, op_name(id)));
      break;
    end
    if (safe_valid && last_load_commit >= 0 && id_at_or_older(safe_id, last_load_commit_id)
        && id_older(last_load_commit_id, next_id))
      fail($sformatf("squash_safe_id %0d is at or older than load %0d, committed at cycle %0d", safe_id,
                     last_load_commit_id, last_load_commit));
  endfunction

  // A live store with unsent elements is in the op queue, in address generation or in a slice, and the id window
  // stalls dispatch once it is 62 ids behind the next op of the cycle before. The flags lag up to five cycles, so
  // disp_ready must be 0 after six such cycles in a row.
  function automatic void window_check(input logic ready);
    int oldest;
    oldest = -1;
    for (int b = 0; b < BANKS; b++)
      if (store_queue[b].size() != 0) begin
        int store_id;
        store_id = store_queue[b][0] / 256;
        if (oldest < 0 || int'(8'(previous_next_id - 8'(store_id))) > int'(8'(previous_next_id - 8'(oldest))))
          oldest = store_id;
      end
    if (oldest >= 0 && int'(8'(previous_next_id - 8'(oldest))) >= WINDOW_STALL_IDS
        && int'(8'(previous_next_id - 8'(oldest))) < 128)
      window_far_cycles++;
    else
      window_far_cycles = 0;
    if (ready && window_far_cycles > WINDOW_STALL_LAG)
      fail($sformatf("disp_ready is 1 although %s has unsent store elements and has been %0d or more ids behind the next op for %0d cycles",
                     op_name(oldest), WINDOW_STALL_IDS, window_far_cycles));
    previous_next_id = next_id;
  endfunction

  // outputs of logic in reset must be idle
  function automatic void reset_output_check(input logic ready, input logic iready, input logic squash_now,
                                             input logic safe_valid, input logic [BANKS-1:0] requests);
    if (top_in_reset() && (ready || iready || squash_now || safe_valid))
      fail($sformatf("top output active in reset: disp_ready %0b idx_ready %0b squash_valid %0b squash_safe_valid %0b",
                     ready, iready, squash_now, safe_valid));
    if (slice_in_reset() && requests != '0)
      fail($sformatf("L1 request in reset: %b", requests));
  endfunction

  // one core cycle, at the falling edge
  task automatic core_cycle();
    logic ready;
    logic iready;
    logic squash_now;
    logic [7:0] victim;
    logic safe_valid;
    logic [7:0] safe_id;
    logic [BANKS-1:0] requests;
    bit flushed;
    ready = disp_ready;
    iready = idx_ready;
    squash_now = squash_valid;
    victim = squash_id;
    safe_valid = squash_safe_valid;
    safe_id = squash_safe_id;
    requests = l1_req_valid;
    drive_idle();
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_to)
      $display("trace %0d: disp_ready %0b squash %0b/%0d safe %0b/%0d idx_ready %0b requests %b credits %0d%0d%0d%0d%0d%0d%0d%0d ops %0d next %0d",
               cycle, ready, squash_now, victim, safe_valid, safe_id, iready, requests, l1_credits[0], l1_credits[1],
               l1_credits[2], l1_credits[3], l1_credits[4], l1_credits[5], l1_credits[6], l1_credits[7], rob.size(), next_id);
    if ($isunknown({ready, iready, squash_now, safe_valid, requests}) && (rst_n || core_fall_edges >= 4))
      fail("a control output is unknown");
    reset_output_check(ready, iready, squash_now, safe_valid, requests);

    // restart the core model and the L1 banks with the unit
    if (core_in_reset) begin
      if (!rst_n && !core_cleared) begin
        clear_core();
        core_cleared = 1'b1;
      end
      previous_next_id = next_id;
      window_far_cycles = 0;
      if (offer_in_reset && next_prog < prog_count) begin
        disp_valid = 1'b1;
        disp_op = with_tags(prog_desc[next_prog], 8'd200, 8'd201);
      end

      // drive inputs that logic in reset must ignore
      if (offer_in_reset && !rst_n && core_fall_edges >= 4) begin
        l1_credit = 8'($urandom);
        wb0_valid = 1'($urandom);
        wb0_tag = 8'($urandom);
        wb0_data = {$urandom, $urandom};
        commit_valid = 1'($urandom);
        commit_id = 8'($urandom);
        commit_flush = 1'($urandom);
        commit_flush_id = 8'($urandom);
        idx_valid = 1'($urandom);
        idx_data = {16{$urandom}};
      end
      return;
    end
    core_cleared = 1'b0;

    // no op is taken in a squash cycle or in the two cycles after a flush
    if (ready && squash_now)
      fail("disp_ready is 1 in a cycle of squash_valid");
    if (ready && cycle - last_flush >= 1 && cycle - last_flush <= 2)
      fail($sformatf("disp_ready is 1 %0d cycles after a flush", cycle - last_flush));

    for (int b = 0; b < BANKS; b++)
      if (requests[b])
        l1_request(b, l1_req_data[b], l1_req_id[b]);
    if (squash_now)
      squash(victim);
    window_check(ready);
    l1_return_step();
    boundary_check(safe_valid, safe_id);
    index_step(iready);
    commit_step(safe_valid, safe_id);

    // A core that keeps its offer up through a kill learns of a squash only in the next cycle, and an op that
    // it offers in a flush cycle can be taken and is then killed by that flush.
    if (offer_through_kill) begin
      if (squash_now) begin
        if (offered_last) begin
          disp_valid = 1'b1;
          disp_op = offer_desc;
        end
      end else
        dispatch_step(ready);
      flushed = flush_step();
      if (squash_now || flushed)
        withdraw_offer();
    end else begin
      flushed = flush_step();
      if (squash_now || flushed)
        withdraw_offer();
      else
        dispatch_step(ready);
    end
    if (flushed)
      last_flush = cycle;
    offered_last = disp_valid;
    writeback_step();
    writeback_rule_step();
    previous_safe_valid = safe_valid;
    previous_safe_id = safe_id;
  endtask

  always @(negedge clk)
    if (running)
      core_cycle();

  // watchdogs
  always @(negedge clk)
    if (running && rst_n && (next_prog < prog_count || !unit_empty()) && cycle - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL cycle %0d: watchdog, no progress for %0d cycles (program op %0d of %0d, %0d ops uncommitted)",
               cycle, STALL_LIMIT, next_prog, prog_count, rob.size());
      report_stuck();
      $finish;
    end

  function automatic void report_stuck();
    for (int i = 0; i < rob.size() && i < 8; i++)
      $display("  %s %s: %0d of %0d elements sent, %0d returned, operands %s", op_name(rob[i]),
               id_store[rob[i]] ? "store" : "load", id_sent[rob[i]], id_count[rob[i]], id_returned[rob[i]],
               id_inputs[rob[i]] >= 0 ? "in" : "missing");
    for (int i = 0; i < awaiting_tags.size(); i++)
      $display("  core model: %s has had no writeback of all its tags since its acceptance at cycle %0d",
               op_name(awaiting_tags[i]), id_accept[awaiting_tags[i]]);
    for (int b = 0; b < BANKS; b++)
      if (store_queue[b].size() != 0)
        $display("  bank %0d: %0d store elements pending, oldest of %s", b, store_queue[b].size(),
                 op_name(store_queue[b][0] / 256));
  endfunction

  always @(negedge clk)
    if (running && cycle > max_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, run longer than %0d cycles", cycle, max_cycles);
      $finish;
    end

  // the core cycles in which reg_req and reg_ack were last seen rising
  int request_rise_cycle;
  int ack_rise_cycle;
  logic request_before;
  logic ack_before;
  initial begin
    request_rise_cycle = -1;
    ack_rise_cycle = -1;
    request_before = 1'b0;
    ack_before = 1'b0;
  end

  always @(negedge clk) begin
    if (reg_req === 1'b1 && request_before !== 1'b1)
      request_rise_cycle = cycle;
    if (reg_ack === 1'b1 && ack_before !== 1'b1)
      ack_rise_cycle = cycle;
    request_before = reg_req;
    ack_before = reg_ack;
  end

  // register access helpers
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic done;
    u_host.access(1'b0, address, 32'd0, value, done);
    if (!done)
      fail($sformatf("read of register 0x%02h was dropped", address));
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic done;
    u_host.access(1'b1, address, value, ignored, done);
    if (!done)
      fail($sformatf("write of register 0x%02h was dropped", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h (%s) reads %0d, expected %0d", address, what, value, expected));
  endtask

  // wait for the program to finish and the unit to drain
  task automatic wait_drained();
    while (next_prog < prog_count || !unit_empty() || wbq_due.size() != 0)
      @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // program generators
  `include "vlsq_tb_programs.svh"

  // every program op committed or given up, with the squashes that the reference model expects
  function automatic void check_program();
    for (int p = 0; p < prog_count; p++) begin
      if (!prog_committed[p] && !prog_abandoned[p])
        fail($sformatf("program op %0d never committed", p));
      if (prog_expect_squash[p] >= 0 && prog_squashes[p] != prog_expect_squash[p])
        fail($sformatf("program op %0d (case %0d) squashed %0d times, the reference model expects %0d", p, prog_case[p],
                       prog_squashes[p], prog_expect_squash[p]));
    end
    for (int id = 0; id < IDS; id++)
      if (id_valid[id] && id_kill[id] < 0 && id_sent[id] != id_count[id])
        fail($sformatf("%s sent %0d of %0d elements", op_name(id), id_sent[id], id_count[id]));
    for (int i = 0; i < awaiting_tags.size(); i++)
      if (id_kill[awaiting_tags[i]] < 0)
        fail($sformatf("core model: the tags of %s were not all written back in or after its acceptance cycle",
                       op_name(awaiting_tags[i])));
  endfunction

  // final checks and verdict
  task automatic finish_run();
    logic [31:0] value;
    wait_drained();
    check_program();
    reg_expect(8'h01, 32'(squash_count), "SQUASHES");
    reg_expect(8'h04, 32'(illegal_count), "PROTOCOL_ERRORS");
    reg_expect(8'h05, 32'(flush_count), "FLUSHES");
    reg_read(8'h02, value);
    if (int'(value) > expected_checks_high)
      fail($sformatf("CHECKS reads %0d, more than the %0d elements dispatched", value, expected_checks_high));
    if (squash_count == 0 && flush_count == 0 && int'(value) != expected_checks_high)
      fail($sformatf("CHECKS reads %0d, expected %0d", value, expected_checks_high));
    $display("totals: %0d ops dispatched, %0d committed, %0d L1 requests (%0d loads, %0d stores), %0d squashes, %0d flushes, %0d cycles",
             dispatch_count, commit_count, request_count, load_requests, store_requests, squash_count, flush_count, cycle);
    $display("totals: %0d identity faults, %0d split elements, %0d returns of killed loads dropped, %0d ops killed in their flush cycle, %0d held writebacks ignored, at most %0d index vectors owed",
             identity_faults, split_checks, discarded_returns, flush_cycle_kills, decoys_sent, owed_most);
    if (reuse_samples > 0) begin
      $display("id reuse: %0d killed loads' ids given out again, the soonest %0d cycles after their last L1 request (bound %0d)",
               reuse_samples, reuse_smallest, ID_REUSE_BOUND);
      $display("FIGURE id_reuse_cycles %0d", reuse_smallest);
    end
    if (errors != 0 || u_host.errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors + u_host.errors);
      $error("vlsq_tb failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // settings for every run
  function automatic void defaults();
    latency_min = 3;
    latency_max = 10;
    bank_stall_permille = 0;
    bank_stall_length = 20;
    flush_permille = 0;
    commit_stall_permille = 0;
    dispatch_stall_permille = 0;
    store_commit_min = 1;
    store_commit_max = 6;
    writeback_noise = 1'b1;
    count_window = 1'b0;
    window_requests = 0;
    offer_in_reset = 1'b0;
    dispatch_paused = 1'b0;
    max_cycles = 60000;
    for (int b = 0; b < BANKS; b++)
      l1_hold_from_reset[b] = 0;
    prog_count = 0;
    next_prog = 0;
    next_tag = 0;
    last_dispatch = 0;
    errors = 0;
    request_count = 0;
    load_requests = 0;
    store_requests = 0;
    dispatch_count = 0;
    commit_count = 0;
    last_progress = 0;
    core_cleared = 1'b0;
    first_access_latency = -1;
    offer_through_kill = 1'b0;
    misaligned_percent = 0;
    identity_faults = 0;
    split_checks = 0;
    owed_most = 0;
    discarded_returns = 0;
    reuse_samples = 0;
    reuse_smallest = -1;
    flush_cycle_kills = 0;
    replay_same_cycle = 0;
    decoys_sent = 0;
    forced_flush_cycle = -1;
    forced_flush_id = -1;
    last_squash_cycle = -1;
  endfunction

  // reset both domains at the start
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    repeat (12) @(negedge clk);
    #(0.21);
    rst_n = 1'b1;
    #(1.3);
    reg_rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    running = 1'b0;
    drive_idle();
    defaults();
    clear_core();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
    void'($urandom(seed));
    $display("vlsq_tb: test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
