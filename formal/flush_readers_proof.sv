// The task loose drops every qualifier, to show that each proof needs its own.
`ifdef LOOSE_INPUTS
`define QUALIFIED(qualifier) 1'b0
`else
`define QUALIFIED(qualifier) (qualifier)
`endif

module ring_reader_proof
  import dpd_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,
  input  logic [1:0] inst_id,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  input  logic ready,
  input  logic core_down,
  input  logic resp_event,
  input  logic [31:0] resp_data,
  input  logic reg_full_original,
  input  logic reg_full_mutant,
  input  logic mem_full_original,
  input  logic mem_full_mutant
);

  logic [7:0] ring_out_data [2];
  logic ring_out_frame [2];
  logic reg_push [2];
  logic mem_push [2];
  logic [48:0] push_word [2];

  dpd_ring original (
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .inst_id(inst_id),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ready(ready),
    .core_down(core_down),
    .resp_event(resp_event),
    .resp_data(resp_data),
    .reg_full(reg_full_original),
    .mem_full(mem_full_original),
    .ring_out_data(ring_out_data[0]),
    .ring_out_frame(ring_out_frame[0]),
    .reg_push(reg_push[0]),
    .mem_push(mem_push[0]),
    .push_word(push_word[0])
  );

  dpd_ring mutant (
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .inst_id(inst_id),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ready(ready),
    .core_down(core_down),
    .resp_event(resp_event),
    .resp_data(resp_data),
    .reg_full(reg_full_mutant),
    .mem_full(mem_full_mutant),
    .ring_out_data(ring_out_data[1]),
    .ring_out_frame(ring_out_frame[1]),
    .reg_push(reg_push[1]),
    .mem_push(mem_push[1]),
    .push_word(push_word[1])
  );

  // COMMON START
  logic started = 1'b0;

  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.frame_previous == mutant.frame_previous);
      assume (original.position == mutant.position);
      assume (original.to_instance == mutant.to_instance);
      assume (original.to_all == mutant.to_all);
      assume (original.take_write == mutant.take_write);
      assume (original.take_read == mutant.take_read);
      assume (original.take_fetch == mutant.take_fetch);
      assume (original.began_unready == mutant.began_unready);
      assume (original.address == mutant.address);
      assume (original.data == mutant.data);
      assume (original.fetch_status == mutant.fetch_status);
      assume (original.read_pending == mutant.read_pending);
      assume (original.read_data == mutant.read_data);
      assume (original.ring_out_data == mutant.ring_out_data);
      assume (original.ring_out_frame == mutant.ring_out_frame);
    end
  end

  // INPUTS
  // The two copies see the same inputs, except these, which may differ where their qualifier is low.
  always_comb begin
    if (`QUALIFIED(ready)) begin
      assume (reg_full_original == reg_full_mutant);
    end
    if (`QUALIFIED(ready)) begin
      assume (mem_full_original == mem_full_mutant);
    end
  end

  // OUTPUTS AND STATE
  always_comb begin
    assert (ring_out_data[0] == ring_out_data[1]);
    assert (ring_out_frame[0] == ring_out_frame[1]);
    assert (reg_push[0] == reg_push[1]);
    assert (mem_push[0] == mem_push[1]);
    assert (push_word[0] == push_word[1]);
    if (started) begin
      assert (original.frame_previous == mutant.frame_previous);
      assert (original.position == mutant.position);
      assert (original.to_instance == mutant.to_instance);
      assert (original.to_all == mutant.to_all);
      assert (original.take_write == mutant.take_write);
      assert (original.take_read == mutant.take_read);
      assert (original.take_fetch == mutant.take_fetch);
      assert (original.began_unready == mutant.began_unready);
      assert (original.address == mutant.address);
      assert (original.data == mutant.data);
      assert (original.fetch_status == mutant.fetch_status);
      assert (original.read_pending == mutant.read_pending);
      assert (original.read_data == mutant.read_data);
      assert (original.ring_out_data == mutant.ring_out_data);
      assert (original.ring_out_frame == mutant.ring_out_frame);
    end
  end

endmodule

module regfile_reader_proof
  import dpd_pkg::*;
#(
  parameter int TIME_BINS = 8
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic st_play,
  input  logic st_capture,
  input  logic st_update,
  input  logic ev_start,
  input  logic ev_ignored,
  input  logic ev_aborted,
  input  logic ev_skipped,
  input  logic ev_update_done,
  input  logic [15:0] update_cycles,
  input  logic [TIME_BINS*48-1:0] droop_f,
  input  logic shadow_load,
  input  logic req_write_original,
  input  logic req_write_mutant,
  input  logic [15:0] req_addr_original,
  input  logic [15:0] req_addr_mutant,
  input  logic [31:0] req_wdata_original,
  input  logic [31:0] req_wdata_mutant,
  input  logic [3:0] mem_pending_original,
  input  logic [3:0] mem_pending_mutant
);

  logic [31:0] req_rdata [2];
  logic ctrl_enable [2];
  logic [10:0] pulse_len [2];
  logic [7:0] capture_delay [2];
  logic [3:0] bin_shift [2];
  logic [3:0] lms_shift [2];
  logic [2:0] droop_shift [2];
  logic [31:0] loop_gain [2];
  logic adapt_en [2];
  logic droop_en [2];
  logic [511:0] recip [2];

  dpd_regfile #(.TIME_BINS(TIME_BINS)) original (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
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
    .shadow_load(shadow_load),
    .req_write(req_write_original),
    .req_addr(req_addr_original),
    .req_wdata(req_wdata_original),
    .mem_pending(mem_pending_original),
    .req_rdata(req_rdata[0]),
    .ctrl_enable(ctrl_enable[0]),
    .pulse_len(pulse_len[0]),
    .capture_delay(capture_delay[0]),
    .bin_shift(bin_shift[0]),
    .lms_shift(lms_shift[0]),
    .droop_shift(droop_shift[0]),
    .loop_gain(loop_gain[0]),
    .adapt_en(adapt_en[0]),
    .droop_en(droop_en[0]),
    .recip(recip[0])
  );

  dpd_regfile #(.TIME_BINS(TIME_BINS)) mutant (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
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
    .shadow_load(shadow_load),
    .req_write(req_write_mutant),
    .req_addr(req_addr_mutant),
    .req_wdata(req_wdata_mutant),
    .mem_pending(mem_pending_mutant),
    .req_rdata(req_rdata[1]),
    .ctrl_enable(ctrl_enable[1]),
    .pulse_len(pulse_len[1]),
    .capture_delay(capture_delay[1]),
    .bin_shift(bin_shift[1]),
    .lms_shift(lms_shift[1]),
    .droop_shift(droop_shift[1]),
    .loop_gain(loop_gain[1]),
    .adapt_en(adapt_en[1]),
    .droop_en(droop_en[1]),
    .recip(recip[1])
  );

  // COMMON START
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.control_live == mutant.control_live);
      assume (original.pulse_len_live == mutant.pulse_len_live);
      assume (original.capture_delay_live == mutant.capture_delay_live);
      assume (original.bin_shift_live == mutant.bin_shift_live);
      assume (original.lms_shift_live == mutant.lms_shift_live);
      assume (original.droop_shift_live == mutant.droop_shift_live);
      assume (original.loop_gain_live == mutant.loop_gain_live);
      assume (original.recip_live[0] == mutant.recip_live[0]);
      assume (original.recip_live[1] == mutant.recip_live[1]);
      assume (original.recip_live[2] == mutant.recip_live[2]);
      assume (original.recip_live[3] == mutant.recip_live[3]);
      assume (original.recip_live[4] == mutant.recip_live[4]);
      assume (original.recip_live[5] == mutant.recip_live[5]);
      assume (original.recip_live[6] == mutant.recip_live[6]);
      assume (original.recip_live[7] == mutant.recip_live[7]);
      assume (original.recip_live[8] == mutant.recip_live[8]);
      assume (original.recip_live[9] == mutant.recip_live[9]);
      assume (original.recip_live[10] == mutant.recip_live[10]);
      assume (original.recip_live[11] == mutant.recip_live[11]);
      assume (original.recip_live[12] == mutant.recip_live[12]);
      assume (original.recip_live[13] == mutant.recip_live[13]);
      assume (original.recip_live[14] == mutant.recip_live[14]);
      assume (original.recip_live[15] == mutant.recip_live[15]);
      assume (original.recip_live[16] == mutant.recip_live[16]);
      assume (original.recip_live[17] == mutant.recip_live[17]);
      assume (original.recip_live[18] == mutant.recip_live[18]);
      assume (original.recip_live[19] == mutant.recip_live[19]);
      assume (original.recip_live[20] == mutant.recip_live[20]);
      assume (original.recip_live[21] == mutant.recip_live[21]);
      assume (original.recip_live[22] == mutant.recip_live[22]);
      assume (original.recip_live[23] == mutant.recip_live[23]);
      assume (original.recip_live[24] == mutant.recip_live[24]);
      assume (original.recip_live[25] == mutant.recip_live[25]);
      assume (original.recip_live[26] == mutant.recip_live[26]);
      assume (original.recip_live[27] == mutant.recip_live[27]);
      assume (original.recip_live[28] == mutant.recip_live[28]);
      assume (original.recip_live[29] == mutant.recip_live[29]);
      assume (original.recip_live[30] == mutant.recip_live[30]);
      assume (original.recip_live[31] == mutant.recip_live[31]);
      assume (original.adapt_en == mutant.adapt_en);
      assume (original.droop_en == mutant.droop_en);
      assume (original.pulse_len == mutant.pulse_len);
      assume (original.capture_delay == mutant.capture_delay);
      assume (original.bin_shift == mutant.bin_shift);
      assume (original.lms_shift == mutant.lms_shift);
      assume (original.droop_shift == mutant.droop_shift);
      assume (original.loop_gain == mutant.loop_gain);
      assume (original.recip == mutant.recip);
      assume (original.flags == mutant.flags);
      assume (original.pulse_count == mutant.pulse_count);
      assume (original.update_count == mutant.update_count);
      assume (original.skip_count == mutant.skip_count);
      assume (original.update_cycles_last == mutant.update_cycles_last);
      assume (original.u_register_gate.u_gate.enable_latch == mutant.u_register_gate.u_gate.enable_latch);
    end
  end

  // INPUTS
  // The two copies see the same inputs, except these, which may differ where their qualifier is low.
  always_comb begin
    if (`QUALIFIED(req_valid)) begin
      assume (req_write_original == req_write_mutant);
    end
    if (`QUALIFIED(req_valid)) begin
      assume (req_addr_original == req_addr_mutant);
    end
    if (`QUALIFIED(req_valid)) begin
      assume (req_wdata_original == req_wdata_mutant);
    end
    if (`QUALIFIED(req_valid)) begin
      assume (mem_pending_original == mem_pending_mutant);
    end
  end

  // OUTPUTS AND STATE
  always_comb begin
    if (req_valid) begin
      assert (req_rdata[0] == req_rdata[1]);
    end
    assert (ctrl_enable[0] == ctrl_enable[1]);
    assert (pulse_len[0] == pulse_len[1]);
    assert (capture_delay[0] == capture_delay[1]);
    assert (bin_shift[0] == bin_shift[1]);
    assert (lms_shift[0] == lms_shift[1]);
    assert (droop_shift[0] == droop_shift[1]);
    assert (loop_gain[0] == loop_gain[1]);
    assert (adapt_en[0] == adapt_en[1]);
    assert (droop_en[0] == droop_en[1]);
    assert (recip[0] == recip[1]);
    if (started) begin
      assert (original.control_live == mutant.control_live);
      assert (original.pulse_len_live == mutant.pulse_len_live);
      assert (original.capture_delay_live == mutant.capture_delay_live);
      assert (original.bin_shift_live == mutant.bin_shift_live);
      assert (original.lms_shift_live == mutant.lms_shift_live);
      assert (original.droop_shift_live == mutant.droop_shift_live);
      assert (original.loop_gain_live == mutant.loop_gain_live);
      assert (original.recip_live[0] == mutant.recip_live[0]);
      assert (original.recip_live[1] == mutant.recip_live[1]);
      assert (original.recip_live[2] == mutant.recip_live[2]);
      assert (original.recip_live[3] == mutant.recip_live[3]);
      assert (original.recip_live[4] == mutant.recip_live[4]);
      assert (original.recip_live[5] == mutant.recip_live[5]);
      assert (original.recip_live[6] == mutant.recip_live[6]);
      assert (original.recip_live[7] == mutant.recip_live[7]);
      assert (original.recip_live[8] == mutant.recip_live[8]);
      assert (original.recip_live[9] == mutant.recip_live[9]);
      assert (original.recip_live[10] == mutant.recip_live[10]);
      assert (original.recip_live[11] == mutant.recip_live[11]);
      assert (original.recip_live[12] == mutant.recip_live[12]);
      assert (original.recip_live[13] == mutant.recip_live[13]);
      assert (original.recip_live[14] == mutant.recip_live[14]);
      assert (original.recip_live[15] == mutant.recip_live[15]);
      assert (original.recip_live[16] == mutant.recip_live[16]);
      assert (original.recip_live[17] == mutant.recip_live[17]);
      assert (original.recip_live[18] == mutant.recip_live[18]);
      assert (original.recip_live[19] == mutant.recip_live[19]);
      assert (original.recip_live[20] == mutant.recip_live[20]);
      assert (original.recip_live[21] == mutant.recip_live[21]);
      assert (original.recip_live[22] == mutant.recip_live[22]);
      assert (original.recip_live[23] == mutant.recip_live[23]);
      assert (original.recip_live[24] == mutant.recip_live[24]);
      assert (original.recip_live[25] == mutant.recip_live[25]);
      assert (original.recip_live[26] == mutant.recip_live[26]);
      assert (original.recip_live[27] == mutant.recip_live[27]);
      assert (original.recip_live[28] == mutant.recip_live[28]);
      assert (original.recip_live[29] == mutant.recip_live[29]);
      assert (original.recip_live[30] == mutant.recip_live[30]);
      assert (original.recip_live[31] == mutant.recip_live[31]);
      assert (original.adapt_en == mutant.adapt_en);
      assert (original.droop_en == mutant.droop_en);
      assert (original.pulse_len == mutant.pulse_len);
      assert (original.capture_delay == mutant.capture_delay);
      assert (original.bin_shift == mutant.bin_shift);
      assert (original.lms_shift == mutant.lms_shift);
      assert (original.droop_shift == mutant.droop_shift);
      assert (original.loop_gain == mutant.loop_gain);
      assert (original.recip == mutant.recip);
      assert (original.flags == mutant.flags);
      assert (original.pulse_count == mutant.pulse_count);
      assert (original.update_count == mutant.update_count);
      assert (original.skip_count == mutant.skip_count);
      assert (original.update_cycles_last == mutant.update_cycles_last);
      assert (original.u_register_gate.u_gate.enable_latch == mutant.u_register_gate.u_gate.enable_latch);
    end
  end

endmodule

module access_reader_proof
  import dpd_pkg::*;
#(
  parameter int TIME_BINS = 8,
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mem_stop,
  input  logic idle,
  input  logic start,
  input  logic mem_req_valid,
  input  logic [31:0] wave0_data,
  input  logic [31:0] wave1_data,
  input  logic [31:0] cap0_data,
  input  logic [31:0] cap1_data,
  input  logic [31:0] table_even_data,
  input  logic [31:0] table_odd_data,
  input  logic mem_req_write_original,
  input  logic mem_req_write_mutant,
  input  logic [15:0] mem_req_addr_original,
  input  logic [15:0] mem_req_addr_mutant,
  input  logic [31:0] mem_req_wdata_original,
  input  logic [31:0] mem_req_wdata_mutant
);

  logic mem_req_pop [2];
  logic mem_resp_valid [2];
  logic [31:0] mem_resp_data [2];
  logic [1:0] wave_read [2];
  logic [1:0] wave_write [2];
  logic [1:0] cap_read [2];
  logic [8:0] bank_address [2];
  logic [1:0] table_read [2];
  logic [1:0] table_write [2];
  logic [LUT_ADDR_W-1:0] table_address [2];
  logic [31:0] write_data [2];

  dpd_mem_access #(.TIME_BINS(TIME_BINS)) original (
    .clk(clk),
    .rst_n(rst_n),
    .mem_stop(mem_stop),
    .idle(idle),
    .start(start),
    .mem_req_valid(mem_req_valid),
    .wave0_data(wave0_data),
    .wave1_data(wave1_data),
    .cap0_data(cap0_data),
    .cap1_data(cap1_data),
    .table_even_data(table_even_data),
    .table_odd_data(table_odd_data),
    .mem_req_write(mem_req_write_original),
    .mem_req_addr(mem_req_addr_original),
    .mem_req_wdata(mem_req_wdata_original),
    .mem_req_pop(mem_req_pop[0]),
    .mem_resp_valid(mem_resp_valid[0]),
    .mem_resp_data(mem_resp_data[0]),
    .wave_read(wave_read[0]),
    .wave_write(wave_write[0]),
    .cap_read(cap_read[0]),
    .bank_address(bank_address[0]),
    .table_read(table_read[0]),
    .table_write(table_write[0]),
    .table_address(table_address[0]),
    .write_data(write_data[0])
  );

  dpd_mem_access #(.TIME_BINS(TIME_BINS)) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .mem_stop(mem_stop),
    .idle(idle),
    .start(start),
    .mem_req_valid(mem_req_valid),
    .wave0_data(wave0_data),
    .wave1_data(wave1_data),
    .cap0_data(cap0_data),
    .cap1_data(cap1_data),
    .table_even_data(table_even_data),
    .table_odd_data(table_odd_data),
    .mem_req_write(mem_req_write_mutant),
    .mem_req_addr(mem_req_addr_mutant),
    .mem_req_wdata(mem_req_wdata_mutant),
    .mem_req_pop(mem_req_pop[1]),
    .mem_resp_valid(mem_resp_valid[1]),
    .mem_resp_data(mem_resp_data[1]),
    .wave_read(wave_read[1]),
    .wave_write(wave_write[1]),
    .cap_read(cap_read[1]),
    .bank_address(bank_address[1]),
    .table_read(table_read[1]),
    .table_write(table_write[1]),
    .table_address(table_address[1]),
    .write_data(write_data[1])
  );

  // COMMON START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.state == mutant.state);
      assume (original.count == mutant.count);
      assume (original.request_write == mutant.request_write);
      assume (original.hit_wave == mutant.hit_wave);
      assume (original.hit_capture == mutant.hit_capture);
      assume (original.hit_table == mutant.hit_table);
      assume (original.bank == mutant.bank);
      assume (original.bank_address == mutant.bank_address);
      assume (original.table_address == mutant.table_address);
      assume (original.write_data == mutant.write_data);
      assume (original.mem_resp_data == mutant.mem_resp_data);
    end
  end

  // INPUTS
  // The two copies see the same inputs, except these, which may differ where their qualifier is low.
  always_comb begin
    if (`QUALIFIED(mem_req_valid)) begin
      assume (mem_req_write_original == mem_req_write_mutant);
    end
    if (`QUALIFIED(mem_req_valid)) begin
      assume (mem_req_addr_original == mem_req_addr_mutant);
    end
    if (`QUALIFIED(mem_req_valid)) begin
      assume (mem_req_wdata_original == mem_req_wdata_mutant);
    end
  end

  // OUTPUTS AND STATE
  always_comb begin
    assert (mem_req_pop[0] == mem_req_pop[1]);
    assert (mem_resp_valid[0] == mem_resp_valid[1]);
    assert (mem_resp_data[0] == mem_resp_data[1]);
    assert (wave_read[0] == wave_read[1]);
    assert (wave_write[0] == wave_write[1]);
    assert (cap_read[0] == cap_read[1]);
    assert (bank_address[0] == bank_address[1]);
    assert (table_read[0] == table_read[1]);
    assert (table_write[0] == table_write[1]);
    assert (table_address[0] == table_address[1]);
    assert (write_data[0] == write_data[1]);
    if (started) begin
      assert (original.state == mutant.state);
      assert (original.count == mutant.count);
      assert (original.request_write == mutant.request_write);
      assert (original.hit_wave == mutant.hit_wave);
      assert (original.hit_capture == mutant.hit_capture);
      assert (original.hit_table == mutant.hit_table);
      assert (original.bank == mutant.bank);
      assert (original.bank_address == mutant.bank_address);
      assert (original.table_address == mutant.table_address);
      assert (original.write_data == mutant.write_data);
      assert (original.mem_resp_data == mutant.mem_resp_data);
    end
  end

endmodule
