  // core domain reset
  logic                    core_logic_rst_n;
  logic                    core_mem_stop;
  // ring domain reset
  logic                    ring_logic_rst_n;
  // ring to bridge
  logic                    reg_push;
  logic                    mem_push;
  logic [48:0]             push_word;
  logic                    reg_full;
  logic                    mem_full;
  logic                    ring_ready;
  logic                    core_down;
  logic                    resp_event;
  logic [31:0]             resp_data;
  // bridge to register file
  logic                    reg_valid;
  logic                    reg_write;
  logic [15:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic [31:0]             reg_rdata;
  logic [3:0]              mem_pending;
  // bridge to core
  logic                    mem_req_valid;
  logic                    mem_req_write;
  logic [15:0]             mem_req_addr;
  logic [31:0]             mem_req_wdata;
  logic                    mem_req_pop;
  logic                    mem_resp_valid;
  logic [31:0]             mem_resp_data;
  // register file to core
  logic                    ctrl_enable;
  logic                    shadow_load;
  logic [10:0]             pulse_len;
  logic [7:0]              capture_delay;
  logic [3:0]              bin_shift;
  logic [3:0]              lms_shift;
  logic [2:0]              droop_shift;
  logic [31:0]             loop_gain;
  logic                    adapt_en;
  logic                    droop_en;
  logic [511:0]            recip;
  logic                    st_play;
  logic                    st_capture;
  logic                    st_update;
  logic                    ev_start;
  logic                    ev_ignored;
  logic                    ev_aborted;
  logic                    ev_skipped;
  logic                    ev_update_done;
  logic [15:0]             update_cycles;
  logic [TIME_BINS*48-1:0] droop_f;

  // RESETS
  dpd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_logic_rst_n),
    .mem_stop(core_mem_stop)
  );

  // The ring domain has no memories, so its memory stop is left open.
  dpd_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_logic_rst_n),
    .mem_stop()
  );

  // REGISTER RING
  dpd_ring u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_logic_rst_n),
    .inst_id(inst_id),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .reg_push(reg_push),
    .mem_push(mem_push),
    .push_word(push_word),
    .reg_full(reg_full),
    .mem_full(mem_full),
    .ready(ring_ready),
    .core_down(core_down),
    .resp_event(resp_event),
    .resp_data(resp_data)
  );

  // CLOCK CROSSING
  dpd_ring_bridge u_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_logic_rst_n),
    .scan_en(scan_en),
    .core_rst_pin_n(core_rst_n),
    .reg_push(reg_push),
    .mem_push(mem_push),
    .push_word(push_word),
    .reg_full(reg_full),
    .mem_full(mem_full),
    .ring_ready(ring_ready),
    .core_down(core_down),
    .resp_event(resp_event),
    .resp_data(resp_data),
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .core_mem_stop(core_mem_stop),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .mem_req_valid(mem_req_valid),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_wdata(mem_req_wdata),
    .mem_req_pop(mem_req_pop),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_data(mem_resp_data),
    .mem_pending(mem_pending)
  );

  // REGISTER FILE
  dpd_regfile #(
    .TIME_BINS(TIME_BINS)
  ) u_regfile (
    .core_clk(core_clk),
    .rst_n(core_logic_rst_n),
    .scan_en(scan_en),
    .req_valid(reg_valid),
    .req_write(reg_write),
    .req_addr(reg_addr),
    .req_wdata(reg_wdata),
    .req_rdata(reg_rdata),
    .st_play(st_play),
    .st_capture(st_capture),
    .st_update(st_update),
    .mem_pending(mem_pending),
    .ev_start(ev_start),
    .ev_ignored(ev_ignored),
    .ev_aborted(ev_aborted),
    .ev_skipped(ev_skipped),
    .ev_update_done(ev_update_done),
    .update_cycles(update_cycles),
    .droop_f(droop_f),
    .shadow_load(shadow_load),
    .ctrl_enable(ctrl_enable),
    .pulse_len(pulse_len),
    .capture_delay(capture_delay),
    .bin_shift(bin_shift),
    .lms_shift(lms_shift),
    .droop_shift(droop_shift),
    .loop_gain(loop_gain),
    .adapt_en(adapt_en),
    .droop_en(droop_en),
    .recip(recip)
  );

  // CORE DOMAIN
  dpd_core #(
    .TIME_BINS(TIME_BINS)
  ) u_core (
    .core_clk(core_clk),
    .rst_n(core_logic_rst_n),
    .mem_stop(core_mem_stop),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .inst_id(inst_id),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out),
    .drv_i(drv_i),
    .drv_q(drv_q),
    .drv_valid(drv_valid),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .fb_valid(fb_valid),
    .ctrl_enable(ctrl_enable),
    .shadow_load(shadow_load),
    .pulse_len(pulse_len),
    .capture_delay(capture_delay),
    .bin_shift(bin_shift),
    .lms_shift(lms_shift),
    .droop_shift(droop_shift),
    .loop_gain(loop_gain),
    .adapt_en(adapt_en),
    .droop_en(droop_en),
    .recip(recip),
    .st_play(st_play),
    .st_capture(st_capture),
    .st_update(st_update),
    .ev_start(ev_start),
    .ev_ignored(ev_ignored),
    .ev_aborted(ev_aborted),
    .ev_skipped(ev_skipped),
    .ev_update_done(ev_update_done),
    .update_cycles(update_cycles),
    .droop_f(droop_f),
    .mem_req_valid(mem_req_valid),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_wdata(mem_req_wdata),
    .mem_req_pop(mem_req_pop),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_data(mem_resp_data)
  );

  // SCAN
  // Chains are stitched after synthesis, so the outputs read 0 until then.
  assign scan_out = 8'd0;
