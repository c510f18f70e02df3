module flush_proof (
  input  logic ring_clk,
  input  logic ring_rst_pin_n,
  input  logic scan_en,
  input  logic core_rst_pin_n,
  input  logic reg_push,
  input  logic mem_push,
  input  logic [48:0] push_word,
  input  logic core_clk,
  input  logic [31:0] reg_rdata,
  input  logic mem_req_pop,
  input  logic mem_resp_valid,
  input  logic [31:0] mem_resp_data
);

  logic reg_full [2];
  logic mem_full [2];
  logic ring_ready [2];
  logic core_down [2];
  logic resp_event [2];
  logic [31:0] resp_data [2];
  logic reg_valid [2];
  logic reg_write [2];
  logic [15:0] reg_addr [2];
  logic [31:0] reg_wdata [2];
  logic mem_req_valid [2];
  logic mem_req_write [2];
  logic [15:0] mem_req_addr [2];
  logic [31:0] mem_req_wdata [2];
  logic [3:0] mem_pending [2];

  // RESETS AND CLOCKS
  // The bridge's reset inputs come from the block's own synchronizers in functional mode, and core_clk
  // is at least three times as fast as ring_clk (5.76 times in the specification).
  logic ring_rst_n;
  logic core_rst_n;
  logic core_mem_stop;

  dpd_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_pin_n),
    .scan_mode(1'b0),
    .rst_n(ring_rst_n),
    .mem_stop()
  );

  dpd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_pin_n),
    .scan_mode(1'b0),
    .rst_n(core_rst_n),
    .mem_stop(core_mem_stop)
  );

  // Core edges are counted modulo 32, so the assumption holds for ratios from 3 to 31. The counts start
  // equal, so even the first ring edge comes three core edges after the start.
  logic [4:0] core_count = 5'd0;
  logic [4:0] core_count_at_ring = 5'd0;

  always_ff @(posedge core_clk) begin
    core_count <= core_count + 5'd1;
  end

  always_ff @(posedge ring_clk) begin
    assume (5'(core_count - core_count_at_ring) >= 5'd3);
    core_count_at_ring <= core_count;
  end

  always_comb begin
    assume (!scan_en);
  end

  dpd_ring_bridge original (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .core_rst_pin_n(core_rst_pin_n),
    .reg_push(reg_push),
    .mem_push(mem_push),
    .push_word(push_word),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_mem_stop(core_mem_stop),
    .reg_rdata(reg_rdata),
    .mem_req_pop(mem_req_pop),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_data(mem_resp_data),
    .reg_full(reg_full[0]),
    .mem_full(mem_full[0]),
    .ring_ready(ring_ready[0]),
    .core_down(core_down[0]),
    .resp_event(resp_event[0]),
    .resp_data(resp_data[0]),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .mem_req_valid(mem_req_valid[0]),
    .mem_req_write(mem_req_write[0]),
    .mem_req_addr(mem_req_addr[0]),
    .mem_req_wdata(mem_req_wdata[0]),
    .mem_pending(mem_pending[0])
  );

  dpd_ring_bridge_mutant mutant (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .core_rst_pin_n(core_rst_pin_n),
    .reg_push(reg_push),
    .mem_push(mem_push),
    .push_word(push_word),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_mem_stop(core_mem_stop),
    .reg_rdata(reg_rdata),
    .mem_req_pop(mem_req_pop),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_data(mem_resp_data),
    .reg_full(reg_full[1]),
    .mem_full(mem_full[1]),
    .ring_ready(ring_ready[1]),
    .core_down(core_down[1]),
    .resp_event(resp_event[1]),
    .resp_data(resp_data[1]),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .mem_req_valid(mem_req_valid[1]),
    .mem_req_write(mem_req_write[1]),
    .mem_req_addr(mem_req_addr[1]),
    .mem_req_wdata(mem_req_wdata[1]),
    .mem_pending(mem_pending[1])
  );

  // COMMON START
  // Both copies start from one arbitrary state, with the flush handshake at rest; a ring reset starts it.
`define SAME(path) (original.path == mutant.path)
  logic core_started = 1'b0;
  logic ring_started = 1'b0;
  logic start;
  logic [1:0] equal_state;
  logic [3:0] read_equal;
  logic write_side_equal;
  logic write_meta_equal;
  logic write_out_equal;
  logic [7:0] slots_equal;
  logic [3:0] meta_equal;
  logic [3:0] out_equal;
  logic request;
  logic request_meta;
  logic request_out;
  logic [4:0] core_edges;

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    ring_started <= 1'b1;
  end

  assign start = !core_started && !ring_started;

  always_comb begin
    if (start) begin
`ifdef ALL_OUTPUTS
      // a flush requested and seen by the core side, which reaches the difference in a few steps
      assume (original.u_flush.request && original.u_flush.acknowledge && original.u_flush.settle_count == 3'd7);
      assume (original.u_flush.u_request_sync.sync_meta && original.u_flush.u_request_sync.sync_out);
`else
      assume (!original.u_flush.request && !original.u_flush.acknowledge && original.u_flush.settle_count == 3'd0);
      assume (!original.u_flush.u_request_sync.sync_meta && !original.u_flush.u_request_sync.sync_out);
`endif
      assume (!original.u_flush.u_acknowledge_sync.sync_meta && !original.u_flush.u_acknowledge_sync.sync_out);
      assume (equal_state[0] && write_side_equal && write_meta_equal && write_out_equal);
      assume (`SAME(u_ring_gate.u_gate.enable_latch) && `SAME(reg_request));
    end
  end

  // OUTPUTS
  // Each output counts where its reader takes it: the ring reads the full flags only when the flush is
  // done and answers RESET otherwise, the register file and the memory access port take a request only
  // with its valid flag, and the register file's STATUS read reaches the ring only with reg_valid. The
  // proofs in flush_readers.sby show that those readers do so.
  always_comb begin
    assert (ring_ready[0] == ring_ready[1]);
    assert (core_down[0] == core_down[1]);
    assert (resp_event[0] == resp_event[1]);
    assert (resp_data[0] == resp_data[1]);
    assert (reg_valid[0] == reg_valid[1]);
    assert (mem_req_valid[0] == mem_req_valid[1]);
`ifdef ALL_OUTPUTS
    assert (reg_full[0] == reg_full[1] && mem_full[0] == mem_full[1]);
    assert (reg_addr[0] == reg_addr[1] && mem_req_addr[0] == mem_req_addr[1] && mem_pending[0] == mem_pending[1]);
`endif
    if (ring_ready[0]) begin
      assert (reg_full[0] == reg_full[1]);
      assert (mem_full[0] == mem_full[1]);
    end
    if (reg_valid[0]) begin
      assert (reg_write[0] == reg_write[1]);
      assert (reg_addr[0] == reg_addr[1]);
      assert (reg_wdata[0] == reg_wdata[1]);
      assert (mem_pending[0] == mem_pending[1]);
    end
    if (mem_req_valid[0]) begin
      assert (mem_req_write[0] == mem_req_write[1]);
      assert (mem_req_addr[0] == mem_req_addr[1]);
      assert (mem_req_wdata[0] == mem_req_wdata[1]);
    end
  end

  // INVARIANT
  // The mutant clears the write side of both queues at every ring edge of the flush, where the original
  // clears it once at the last. So the write side may differ only while the flush request is high, and
  // the core side reads it only after it has stopped: the request rises at a ring edge, and the core side
  // stops two core edges later, before the next ring edge. The synchronized write pointers agree once the
  // request's own synchronizer shows it low. These lemmas make the proof inductive.

  for (genvar slot = 0; slot < 8; slot++) begin : g_slots
    assign slots_equal[slot] = `SAME(u_reg_queue.storage[slot]) && `SAME(u_mem_queue.storage[slot]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bits
    assign meta_equal[b] = `SAME(u_reg_queue.g_write_sync[b].u_sync.sync_meta)
                        && `SAME(u_mem_queue.g_write_sync[b].u_sync.sync_meta);
    assign out_equal[b] = `SAME(u_reg_queue.g_write_sync[b].u_sync.sync_out)
                       && `SAME(u_mem_queue.g_write_sync[b].u_sync.sync_out);
  end

  assign write_side_equal = &slots_equal && `SAME(u_reg_queue.write_binary) && `SAME(u_reg_queue.write_gray)
                         && `SAME(u_mem_queue.write_binary) && `SAME(u_mem_queue.write_gray);
  assign write_meta_equal = &meta_equal;
  assign write_out_equal = &out_equal;

  // registers outside the write side
  assign equal_state[0] = `SAME(reg_held) && `SAME(core_reset_flag)
    && `SAME(u_reg_queue.read_binary) && `SAME(u_reg_queue.read_gray)
    && `SAME(u_mem_queue.read_binary) && `SAME(u_mem_queue.read_gray)
    && `SAME(u_flush.request) && `SAME(u_flush.acknowledge) && `SAME(u_flush.settle_count)
    && `SAME(u_flush.u_acknowledge_sync.sync_meta) && `SAME(u_flush.u_acknowledge_sync.sync_out)
    && `SAME(u_flush.u_request_sync.sync_meta) && `SAME(u_flush.u_request_sync.sync_out)
    && `SAME(u_response.toggle) && `SAME(u_response.holding) && `SAME(u_response.toggle_seen)
    && `SAME(u_response.u_toggle_sync.sync_meta) && `SAME(u_response.u_toggle_sync.sync_out)
    && `SAME(u_flag_sync.sync_meta) && `SAME(u_flag_sync.sync_out) && `SAME(u_seen_sync.sync_meta)
    && `SAME(u_seen_sync.sync_out) && `SAME(u_pin_sync.sync_meta) && `SAME(u_pin_sync.sync_out)
    && equal_state[1];

  for (genvar b = 0; b < 4; b++) begin : g_read_bits
    assign read_equal[b] = `SAME(u_reg_queue.g_read_sync[b].u_sync.sync_meta)
                        && `SAME(u_reg_queue.g_read_sync[b].u_sync.sync_out)
                        && `SAME(u_mem_queue.g_read_sync[b].u_sync.sync_meta)
                        && `SAME(u_mem_queue.g_read_sync[b].u_sync.sync_out);
  end

  assign equal_state[1] = &read_equal;

  assign request = original.u_flush.request;
  assign request_meta = original.u_flush.u_request_sync.sync_meta;
  assign request_out = original.u_flush.u_request_sync.sync_out;
  assign core_edges = 5'(core_count - core_count_at_ring);

  always_comb begin
    assert (equal_state[0]);
    if (original.reg_held) begin
      assert (`SAME(reg_request));
    end

    // write side while the request is low or not yet seen by the core side
    if (!request) begin
      assert (write_side_equal);
      assert (`SAME(u_ring_gate.u_gate.enable_latch));
    end
    if (!request_meta) begin
      assert (write_meta_equal);
    end
    if (!request_out) begin
      assert (write_out_equal);
    end
    if (request && !request_meta) begin
      assert (write_side_equal);
      assert (!request_out);
      assert (core_edges <= 5'd1);
    end
    if (request && request_meta && !request_out) begin
      assert (write_side_equal);
      assert (core_edges <= 5'd2);
    end
    if (request_meta && !request_out) begin
      assert (request);
    end

    // the request falling
    if (!request && request_meta) begin
      assert (original.u_flush.acknowledge_ring);
      assert (core_edges <= 5'd1);
    end
    if (!request && !request_meta && request_out) begin
      assert (original.u_flush.acknowledge_ring);
      assert (core_edges <= 5'd2);
    end
    if (!request && (request_meta || request_out)) begin
      assert (original.u_flush.acknowledge && original.u_flush.u_acknowledge_sync.sync_meta);
    end

    // acknowledge
    if (original.u_flush.settle_count != 3'd0) begin
      assert (original.u_flush.acknowledge);
    end
    if (request && original.u_flush.acknowledge_ring) begin
      assert (original.u_flush.u_acknowledge_sync.sync_meta);
    end
    if (request && original.u_flush.u_acknowledge_sync.sync_meta) begin
      assert (original.u_flush.acknowledge && request_meta && request_out);
    end
  end

endmodule
