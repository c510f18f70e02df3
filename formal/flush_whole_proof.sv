module flush_whole_proof (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [7:0]  tbus_in,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  input  logic [1:0]  inst_id,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in
);

  logic [7:0]  tbus_out [2];
  logic [7:0]  ring_out_data [2];
  logic        ring_out_frame [2];
  logic [15:0] drv_i [2];
  logic [15:0] drv_q [2];
  logic        drv_valid [2];
  logic [7:0]  scan_out [2];

  // LEVEL
`ifdef LEVEL32
`define LEVEL dpd32
`define LEVEL_MUTANT dpd32_mutant
`define LEVEL_REGISTERS "dpd32_registers.svh"
`else
`define LEVEL dpd
`define LEVEL_MUTANT dpd_mutant
`define LEVEL_REGISTERS "dpd_registers.svh"
`endif

  `LEVEL original (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out[0]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data[0]),
    .ring_out_frame(ring_out_frame[0]),
    .drv_i(drv_i[0]),
    .drv_q(drv_q[0]),
    .drv_valid(drv_valid[0]),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .fb_valid(fb_valid),
    .inst_id(inst_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out[0])
  );

  `LEVEL_MUTANT mutant (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out[1]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data[1]),
    .ring_out_frame(ring_out_frame[1]),
    .drv_i(drv_i[1]),
    .drv_q(drv_q[1]),
    .drv_valid(drv_valid[1]),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .fb_valid(fb_valid),
    .inst_id(inst_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out[1])
  );

`define SAME(path) (original.path == mutant.path)

  // FUNCTIONAL MODE AND CLOCKS
  // The scan controls are held at 0, as the functional mode's constraints hold them, and core_clk is at
  // least three times as fast as ring_clk (8.68 ns against 50 ns, 5.76 times, in the specification's
  // clock table). Core edges are counted modulo 32, so the assumption holds for ratios from 3 to 31.
  // The counts start equal, so even the first ring edge comes three core edges after the start.
`ifdef FLUSH_UNDER_WAY
  logic [4:0] core_count;
  logic [4:0] core_count_at_ring;
`else
  logic [4:0] core_count = 5'd0;
  logic [4:0] core_count_at_ring = 5'd0;
`endif

  always_ff @(posedge core_clk) begin
    core_count <= core_count + 5'd1;
  end

  always_ff @(posedge ring_clk) begin
    assume (5'(core_count - core_count_at_ring) >= 5'd3);
  end

  always_ff @(posedge ring_clk) begin
    core_count_at_ring <= core_count;
  end

  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
  end

  // MEMORIES
  // A macro's output is set by its contents at the common start and by what its pins have done since,
  // and the pins are asserted equal in every cycle below. So the two blocks' macros are given one free
  // output: until the first cycle in which pins differ, which fails the proof, the real macros could
  // return only the same words.
  always_comb begin
    assume (`SAME(u_core.u_wave0.u_macro.A_DOUT));
    assume (`SAME(u_core.u_wave1.u_macro.A_DOUT));
    assume (`SAME(u_core.u_cap0.u_macro.A_DOUT));
    assume (`SAME(u_core.u_cap1.u_macro.A_DOUT));
    assume (`SAME(u_core.u_lut_even.u_sram.g_macro.u_macro.A_DOUT));
    assume (`SAME(u_core.u_lut_odd.u_sram.g_macro.u_macro.A_DOUT));
  end

  // SHARED UNITS
  // The predistorter, the adaptation engine and the droop estimator read nothing from the ring bridge.
  // The proof keeps each of them only once: the script connects the mutant block's readers of their
  // outputs to the original block's copy. That stands for the mutant's own copy because the mutant
  // block is asserted below to drive each of them with the same inputs in every cycle, so from the
  // common start its own copy could only follow the same states.
`ifndef BRIDGE_OUTPUTS
  always_comb begin
    assert (`SAME(u_core.u_predistort.clk));
    assert (`SAME(u_core.u_predistort.rst_n));
    assert (`SAME(u_core.u_predistort.x_valid));
    assert (`SAME(u_core.u_predistort.x));
    assert (`SAME(u_core.u_predistort.t));
    assert (`SAME(u_core.u_predistort.even_rd_data));
    assert (`SAME(u_core.u_predistort.odd_rd_data));
    assert (`SAME(u_core.u_adapt.clk));
    assert (`SAME(u_core.u_adapt.rst_n));
    assert (`SAME(u_core.u_adapt.loop_gain));
    assert (`SAME(u_core.u_adapt.recip));
    assert (`SAME(u_core.u_adapt.lms_shift));
    assert (`SAME(u_core.u_adapt.flush));
    assert (`SAME(u_core.u_adapt.in_valid));
    assert (`SAME(u_core.u_adapt.x));
    assert (`SAME(u_core.u_adapt.fb));
    assert (`SAME(u_core.u_adapt.t));
    assert (`SAME(u_core.u_droop.clk));
    assert (`SAME(u_core.u_droop.rst_n));
    assert (`SAME(u_core.u_droop.scan_en));
    assert (`SAME(u_core.u_droop.replay_start));
    assert (`SAME(u_core.u_droop.eps_valid));
    assert (`SAME(u_core.u_droop.eps));
    assert (`SAME(u_core.u_droop.eps_bin));
    assert (`SAME(u_core.u_droop.start));
    assert (`SAME(u_core.u_droop.update_abort));
    assert (`SAME(u_core.u_droop.pulse_len));
    assert (`SAME(u_core.u_droop.bin_shift));
    assert (`SAME(u_core.u_droop.droop_shift));
  end
`endif

  // COMMON START
  // Both blocks start from one arbitrary state, with the flush handshake at rest; a ring reset starts it.
  // The shared units need no such assumption, since both blocks read the same copy.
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

`define REGISTER(path) assume (`SAME(path));
  always_comb begin
    if (start) begin
`include `LEVEL_REGISTERS
`ifdef FLUSH_UNDER_WAY
      // a flush requested and seen by the core side, with a ring edge due, which reaches the difference
      // at once
      assume (original.u_bridge.u_flush.request && original.u_bridge.u_flush.acknowledge);
      assume (original.u_bridge.u_flush.settle_count == 3'd7);
      assume (original.u_bridge.u_flush.u_request_sync.sync_meta);
      assume (original.u_bridge.u_flush.u_request_sync.sync_out);
      assume (5'(core_count - core_count_at_ring) >= 5'd3);
`else
      assume (!original.u_bridge.u_flush.request && !original.u_bridge.u_flush.acknowledge);
      assume (original.u_bridge.u_flush.settle_count == 3'd0);
      assume (!original.u_bridge.u_flush.u_request_sync.sync_meta);
      assume (!original.u_bridge.u_flush.u_request_sync.sync_out);
`endif
      assume (!original.u_bridge.u_flush.u_acknowledge_sync.sync_meta);
      assume (!original.u_bridge.u_flush.u_acknowledge_sync.sync_out);
      assume (equal_state[0] && write_side_equal && write_meta_equal && write_out_equal);
      assume (`SAME(u_bridge.u_ring_gate.u_gate.enable_latch) && `SAME(u_bridge.reg_request));
      // the gated clocks too, since the latch model keeps a sampled copy of its input that both blocks
      // must share
      assume (`SAME(u_core.u_capture.u_gate.gclk) && `SAME(u_core.u_predistort_gate.gclk));
      assume (`SAME(u_core.u_adapt_gate.gclk) && `SAME(u_regfile.u_register_gate.gclk));
      assume (`SAME(u_bridge.u_ring_gate.gclk));
    end
  end
`undef REGISTER

  // PORTS AND MEMORY PINS
`ifndef BRIDGE_OUTPUTS
  always_comb begin
    assert (tbus_out[0] == tbus_out[1]);
    assert (ring_out_data[0] == ring_out_data[1]);
    assert (ring_out_frame[0] == ring_out_frame[1]);
    assert (drv_i[0] == drv_i[1]);
    assert (drv_q[0] == drv_q[1]);
    assert (drv_valid[0] == drv_valid[1]);
    assert (scan_out[0] == scan_out[1]);
  end
`endif

`define PORT_A(path) \
    assert (`SAME(path.A_CLK) && `SAME(path.A_MEN) && `SAME(path.A_WEN) && `SAME(path.A_REN)); \
    assert (`SAME(path.A_ADDR) && `SAME(path.A_DIN) && `SAME(path.A_DLY) && `SAME(path.A_BM)); \
    assert (`SAME(path.A_BIST_CLK) && `SAME(path.A_BIST_EN) && `SAME(path.A_BIST_MEN)); \
    assert (`SAME(path.A_BIST_WEN) && `SAME(path.A_BIST_REN) && `SAME(path.A_BIST_ADDR)); \
    assert (`SAME(path.A_BIST_DIN) && `SAME(path.A_BIST_BM));
`define PORT_B(path) \
    assert (`SAME(path.B_CLK) && `SAME(path.B_MEN) && `SAME(path.B_WEN) && `SAME(path.B_REN)); \
    assert (`SAME(path.B_ADDR) && `SAME(path.B_DIN) && `SAME(path.B_DLY) && `SAME(path.B_BM)); \
    assert (`SAME(path.B_BIST_CLK) && `SAME(path.B_BIST_EN) && `SAME(path.B_BIST_MEN)); \
    assert (`SAME(path.B_BIST_WEN) && `SAME(path.B_BIST_REN) && `SAME(path.B_BIST_ADDR)); \
    assert (`SAME(path.B_BIST_DIN) && `SAME(path.B_BIST_BM));

`ifndef BRIDGE_OUTPUTS
  always_comb begin
    `PORT_A(u_core.u_wave0.u_macro)
    `PORT_A(u_core.u_wave1.u_macro)
    `PORT_A(u_core.u_cap0.u_macro)
    `PORT_A(u_core.u_cap1.u_macro)
    `PORT_A(u_core.u_lut_even.u_sram.g_macro.u_macro)
    `PORT_B(u_core.u_lut_even.u_sram.g_macro.u_macro)
    `PORT_A(u_core.u_lut_odd.u_sram.g_macro.u_macro)
    `PORT_B(u_core.u_lut_odd.u_sram.g_macro.u_macro)
  end
`endif

`ifdef BRIDGE_OUTPUTS
  // The ring bridge's own outputs, without the qualifiers under which their readers take them. The
  // task inside asserts only these, to show that the mutant does differ inside the block; the claims
  // of the task whole are left out there, since they hold and only slow the search.
  always_comb begin
    assert (`SAME(reg_full) && `SAME(mem_full));
    assert (`SAME(reg_addr) && `SAME(mem_req_addr) && `SAME(mem_pending));
  end
`endif

  // INVARIANT
  // Every register outside the ring bridge and the shared units is equal in the two blocks. In the
  // bridge, the mutant clears the write side of both queues at every ring edge of the flush, where the
  // original clears it once at the last. So the write side may differ only while the flush request is
  // high, and the core side reads it only after it has stopped: the request rises at a ring edge, and
  // the core side stops two core edges later, before the next ring edge. The synchronized write
  // pointers agree once the request's own synchronizer shows it low. These lemmas make the proof
  // inductive.
`ifndef BRIDGE_OUTPUTS
`define REGISTER(path) assert (`SAME(path));
  always_comb begin
`include `LEVEL_REGISTERS
    assert (`SAME(u_core.u_capture.u_gate.gclk) && `SAME(u_regfile.u_register_gate.gclk));
  end
`undef REGISTER
`endif

  for (genvar slot = 0; slot < 8; slot++) begin : g_slots
    assign slots_equal[slot] = `SAME(u_bridge.u_reg_queue.storage[slot])
                            && `SAME(u_bridge.u_mem_queue.storage[slot]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bits
    assign meta_equal[b] = `SAME(u_bridge.u_reg_queue.g_write_sync[b].u_sync.sync_meta)
                        && `SAME(u_bridge.u_mem_queue.g_write_sync[b].u_sync.sync_meta);
    assign out_equal[b] = `SAME(u_bridge.u_reg_queue.g_write_sync[b].u_sync.sync_out)
                       && `SAME(u_bridge.u_mem_queue.g_write_sync[b].u_sync.sync_out);
  end

  assign write_side_equal = &slots_equal
    && `SAME(u_bridge.u_reg_queue.write_binary) && `SAME(u_bridge.u_reg_queue.write_gray)
    && `SAME(u_bridge.u_mem_queue.write_binary) && `SAME(u_bridge.u_mem_queue.write_gray);
  assign write_meta_equal = &meta_equal;
  assign write_out_equal = &out_equal;

  // bridge registers outside the write side
  assign equal_state[0] = `SAME(u_bridge.reg_held) && `SAME(u_bridge.core_reset_flag)
    && `SAME(u_bridge.u_reg_queue.read_binary) && `SAME(u_bridge.u_reg_queue.read_gray)
    && `SAME(u_bridge.u_mem_queue.read_binary) && `SAME(u_bridge.u_mem_queue.read_gray)
    && `SAME(u_bridge.u_flush.request) && `SAME(u_bridge.u_flush.acknowledge)
    && `SAME(u_bridge.u_flush.settle_count)
    && `SAME(u_bridge.u_flush.u_acknowledge_sync.sync_meta)
    && `SAME(u_bridge.u_flush.u_acknowledge_sync.sync_out)
    && `SAME(u_bridge.u_flush.u_request_sync.sync_meta) && `SAME(u_bridge.u_flush.u_request_sync.sync_out)
    && `SAME(u_bridge.u_response.toggle) && `SAME(u_bridge.u_response.holding)
    && `SAME(u_bridge.u_response.toggle_seen)
    && `SAME(u_bridge.u_response.u_toggle_sync.sync_meta) && `SAME(u_bridge.u_response.u_toggle_sync.sync_out)
    && `SAME(u_bridge.u_flag_sync.sync_meta) && `SAME(u_bridge.u_flag_sync.sync_out)
    && `SAME(u_bridge.u_seen_sync.sync_meta) && `SAME(u_bridge.u_seen_sync.sync_out)
    && `SAME(u_bridge.u_pin_sync.sync_meta) && `SAME(u_bridge.u_pin_sync.sync_out)
    && equal_state[1];

  for (genvar b = 0; b < 4; b++) begin : g_read_bits
    assign read_equal[b] = `SAME(u_bridge.u_reg_queue.g_read_sync[b].u_sync.sync_meta)
                        && `SAME(u_bridge.u_reg_queue.g_read_sync[b].u_sync.sync_out)
                        && `SAME(u_bridge.u_mem_queue.g_read_sync[b].u_sync.sync_meta)
                        && `SAME(u_bridge.u_mem_queue.g_read_sync[b].u_sync.sync_out);
  end

  assign equal_state[1] = &read_equal;

  assign request = original.u_bridge.u_flush.request;
  assign request_meta = original.u_bridge.u_flush.u_request_sync.sync_meta;
  assign request_out = original.u_bridge.u_flush.u_request_sync.sync_out;
  assign core_edges = 5'(core_count - core_count_at_ring);

`ifndef BRIDGE_OUTPUTS
  always_comb begin
    assert (equal_state[0]);
    if (original.u_bridge.reg_held) begin
      assert (`SAME(u_bridge.reg_request));
    end

    // write side while the request is low or not yet seen by the core side
    if (!request) begin
      assert (write_side_equal);
      assert (`SAME(u_bridge.u_ring_gate.u_gate.enable_latch) && `SAME(u_bridge.u_ring_gate.gclk));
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
      assert (original.u_bridge.u_flush.acknowledge_ring);
      assert (core_edges <= 5'd1);
    end
    if (!request && !request_meta && request_out) begin
      assert (original.u_bridge.u_flush.acknowledge_ring);
      assert (core_edges <= 5'd2);
    end
    if (!request && (request_meta || request_out)) begin
      assert (original.u_bridge.u_flush.acknowledge && original.u_bridge.u_flush.u_acknowledge_sync.sync_meta);
    end

    // acknowledge
    if (original.u_bridge.u_flush.settle_count != 3'd0) begin
      assert (original.u_bridge.u_flush.acknowledge);
    end
    if (request && original.u_bridge.u_flush.acknowledge_ring) begin
      assert (original.u_bridge.u_flush.u_acknowledge_sync.sync_meta);
    end
    if (request && original.u_bridge.u_flush.u_acknowledge_sync.sync_meta) begin
      assert (original.u_bridge.u_flush.acknowledge && request_meta && request_out);
    end
  end
`endif

endmodule
