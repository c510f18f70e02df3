// Core clock domain of the predistorter: control, datapath and memories.
module dpd_core
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    mem_stop,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [1:0]              inst_id,

  // timing bus
  input  logic [7:0]              tbus_in,
  output logic [7:0]              tbus_out,

  // drive and feedback
  output logic [15:0]             drv_i,
  output logic [15:0]             drv_q,
  output logic                    drv_valid,
  input  logic [15:0]             fb_i,
  input  logic [15:0]             fb_q,
  input  logic                    fb_valid,

  // live and shadowed settings
  input  logic                    ctrl_enable,
  output logic                    shadow_load,
  input  logic [10:0]             pulse_len,
  input  logic [7:0]              capture_delay,
  input  logic [3:0]              bin_shift,
  input  logic [3:0]              lms_shift,
  input  logic [2:0]              droop_shift,
  input  logic [31:0]             loop_gain,
  input  logic                    adapt_en,
  input  logic                    droop_en,
  input  logic [511:0]            recip,

  // status and events
  output logic                    st_play,
  output logic                    st_capture,
  output logic                    st_update,
  output logic                    ev_start,
  output logic                    ev_ignored,
  output logic                    ev_aborted,
  output logic                    ev_skipped,
  output logic                    ev_update_done,
  output logic [15:0]             update_cycles,
  output logic [TIME_BINS*48-1:0] droop_f,

  // memory queue head
  input  logic                    mem_req_valid,
  input  logic                    mem_req_write,
  input  logic [15:0]             mem_req_addr,
  input  logic [31:0]             mem_req_wdata,
  output logic                    mem_req_pop,
  output logic                    mem_resp_valid,
  output logic [31:0]             mem_resp_data
);

  // timing bus and control
  logic                  start;
  logic                  start_adapt;
  logic                  play_start;
  logic                  capture_sample;
  logic                  replay_start;
  logic                  droop_start;
  logic                  update_abort;
  logic                  update_active;
  logic                  idle;
  logic                  capture_valid;
  logic                  droop_done;

  // sequencer
  logic [1:0]            sequencer_wave_read;
  logic [8:0]            sequencer_wave_address;
  logic                  replay_read;
  logic [9:0]            replay_index;
  logic                  play_address;
  logic                  sample_valid;
  logic                  replay_valid;
  logic [31:0]           sample;
  logic [BIN_W-1:0]      sample_bin;
  logic [31:0]           replay_feedback;

  // waveform and capture banks
  logic [1:0]            wave_read;
  logic [1:0]            wave_write;
  logic [8:0]            wave_address;
  logic [31:0]           wave0_data;
  logic [31:0]           wave1_data;
  logic [1:0]            capture_read;
  logic [1:0]            capture_write;
  logic [8:0]            capture_address;
  logic [31:0]           capture_write_data;
  logic [1:0]            cap_read;
  logic [8:0]            cap_address;
  logic [31:0]           cap0_data;
  logic [31:0]           cap1_data;

  // memory access
  logic [1:0]            access_wave_read;
  logic [1:0]            access_wave_write;
  logic [1:0]            access_cap_read;
  logic [8:0]            access_address;
  logic [1:0]            access_table_read;
  logic [1:0]            access_table_write;
  logic [LUT_ADDR_W-1:0] access_table_address;
  logic [31:0]           access_write_data;
  logic                  access_wave;
  logic                  access_cap;

  // predistorter
  logic                  predistort_clk;
  logic                  predistort_busy;
  logic                  even_rd_en;
  logic [LUT_ADDR_W-1:0] even_rd_addr;
  logic                  odd_rd_en;
  logic [LUT_ADDR_W-1:0] odd_rd_addr;
  logic [31:0]           even_rd_data;
  logic [31:0]           odd_rd_data;

  // adaptation
  logic                  adapt_clk;
  logic                  adapt_busy;
  logic                  eps_valid;
  logic [31:0]           eps;
  logic [BIN_W-1:0]      eps_t;
  logic                  adapt_even_en;
  logic [LUT_ADDR_W-1:0] adapt_even_addr;
  logic [31:0]           adapt_even_delta;
  logic                  adapt_odd_en;
  logic [LUT_ADDR_W-1:0] adapt_odd_addr;
  logic [31:0]           adapt_odd_delta;

  // droop sweep
  logic                  sweep_valid;
  logic [LUT_ADDR_W-1:0] sweep_address;
  logic [31:0]           sweep_delta;

  // table update ports
  logic                  even_upd_en;
  logic [LUT_ADDR_W-1:0] even_upd_addr;
  logic [31:0]           even_upd_delta;
  logic                  odd_upd_en;
  logic [LUT_ADDR_W-1:0] odd_upd_addr;
  logic [31:0]           odd_upd_delta;

  // TIMING BUS
  dpd_tbus_stage u_tbus (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .inst_id     (inst_id),
    .enable      (ctrl_enable),
    .tbus_in     (tbus_in),
    .tbus_out    (tbus_out),
    .start       (start),
    .start_adapt (start_adapt)
  );

  // CONTROL
  dpd_control u_control (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_adapt    (start_adapt),
    .pulse_len      (pulse_len),
    .capture_delay  (capture_delay),
    .adapt_en       (adapt_en),
    .droop_en       (droop_en),
    .capture_valid  (capture_valid),
    .droop_done     (droop_done),
    .play_start     (play_start),
    .capture_sample (capture_sample),
    .replay_start   (replay_start),
    .droop_start    (droop_start),
    .update_abort   (update_abort),
    .update_active  (update_active),
    .idle           (idle),
    .shadow_load    (shadow_load),
    .st_play        (st_play),
    .st_capture     (st_capture),
    .st_update      (st_update),
    .ev_start       (ev_start),
    .ev_ignored     (ev_ignored),
    .ev_aborted     (ev_aborted),
    .ev_skipped     (ev_skipped),
    .ev_update_done (ev_update_done),
    .update_cycles  (update_cycles)
  );

  // WAVEFORM SEQUENCER
  dpd_sequencer #(
    .TIME_BINS (TIME_BINS)
  ) u_sequencer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .play_start   (play_start),
    .replay_start (replay_start),
    .pulse_len    (pulse_len),
    .bin_shift    (bin_shift),
    .wave_read    (sequencer_wave_read),
    .wave_address (sequencer_wave_address),
    .wave0_data   (wave0_data),
    .wave1_data   (wave1_data),
    .replay_read  (replay_read),
    .replay_index (replay_index),
    .play_address (play_address),
    .sample_valid (sample_valid),
    .replay_valid (replay_valid),
    .sample       (sample),
    .sample_bin   (sample_bin)
  );

  // FEEDBACK CAPTURE
  dpd_capture u_capture (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_valid        (fb_valid),
    .start           (play_start),
    .sample          (capture_sample),
    .replay_read     (replay_read),
    .replay_index    (replay_index),
    .replay_feedback (replay_feedback),
    .cap_read        (capture_read),
    .cap_write       (capture_write),
    .cap_address     (capture_address),
    .cap_write_data  (capture_write_data),
    .cap0_data       (cap0_data),
    .cap1_data       (cap1_data),
    .capture_valid   (capture_valid)
  );

  // MEMORY ACCESS
  dpd_mem_access #(
    .TIME_BINS (TIME_BINS)
  ) u_mem_access (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mem_stop        (mem_stop),
    .idle            (idle),
    .start           (start),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_pop     (mem_req_pop),
    .mem_resp_valid  (mem_resp_valid),
    .mem_resp_data   (mem_resp_data),
    .wave_read       (access_wave_read),
    .wave_write      (access_wave_write),
    .cap_read        (access_cap_read),
    .bank_address    (access_address),
    .table_read      (access_table_read),
    .table_write     (access_table_write),
    .table_address   (access_table_address),
    .write_data      (access_write_data),
    .wave0_data      (wave0_data),
    .wave1_data      (wave1_data),
    .cap0_data       (cap0_data),
    .cap1_data       (cap1_data),
    .table_even_data (even_rd_data),
    .table_odd_data  (odd_rd_data)
  );

  // WAVEFORM BANKS
  // The ring reaches a bank only while the sequencer is idle.
  assign access_wave = |access_wave_read | |access_wave_write;
  assign wave_read = sequencer_wave_read | access_wave_read;
  assign wave_write = access_wave_write;
  assign wave_address = access_wave ? access_address : sequencer_wave_address;

  dpd_sram_1p u_wave0 (
    .clk        (core_clk),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .read       (wave_read[0]),
    .write      (wave_write[0]),
    .address    (wave_address),
    .write_data (access_write_data),
    .read_data  (wave0_data)
  );

  dpd_sram_1p u_wave1 (
    .clk        (core_clk),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .read       (wave_read[1]),
    .write      (wave_write[1]),
    .address    (wave_address),
    .write_data (access_write_data),
    .read_data  (wave1_data)
  );

  // CAPTURE BANKS
  assign access_cap = |access_cap_read;
  assign cap_read = capture_read | access_cap_read;
  assign cap_address = access_cap ? access_address : capture_address;

  dpd_sram_1p u_cap0 (
    .clk        (core_clk),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .read       (cap_read[0]),
    .write      (capture_write[0]),
    .address    (cap_address),
    .write_data (capture_write_data),
    .read_data  (cap0_data)
  );

  dpd_sram_1p u_cap1 (
    .clk        (core_clk),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .read       (cap_read[1]),
    .write      (capture_write[1]),
    .address    (cap_address),
    .write_data (capture_write_data),
    .read_data  (cap1_data)
  );

  // PREDISTORTER
  dpd_clock_gate u_predistort_gate (
    .clk         (core_clk),
    .enable      (sample_valid | predistort_busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (predistort_clk)
  );

  dpd_predistort #(
    .TIME_BINS (TIME_BINS)
  ) u_predistort (
    .clk          (predistort_clk),
    .rst_n        (rst_n),
    .x_valid      (sample_valid),
    .x            (sample),
    .t            (sample_bin),
    .even_rd_en   (even_rd_en),
    .even_rd_addr (even_rd_addr),
    .odd_rd_en    (odd_rd_en),
    .odd_rd_addr  (odd_rd_addr),
    .even_rd_data (even_rd_data),
    .odd_rd_data  (odd_rd_data),
    .drv_valid    (drv_valid),
    .drv_i        (drv_i),
    .drv_q        (drv_q),
    .busy         (predistort_busy)
  );

  // ADAPTATION
  dpd_clock_gate u_adapt_gate (
    .clk         (core_clk),
    .enable      (replay_valid | adapt_busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (adapt_clk)
  );

  dpd_adapt #(
    .TIME_BINS (TIME_BINS)
  ) u_adapt (
    .clk            (adapt_clk),
    .rst_n          (rst_n),
    .loop_gain      (loop_gain),
    .recip          (recip),
    .lms_shift      (lms_shift),
    .flush          (update_abort),
    .in_valid       (replay_valid),
    .x              (sample),
    .fb             (replay_feedback),
    .t              (sample_bin),
    .eps_valid      (eps_valid),
    .eps            (eps),
    .eps_t          (eps_t),
    .even_upd_en    (adapt_even_en),
    .even_upd_addr  (adapt_even_addr),
    .even_upd_delta (adapt_even_delta),
    .odd_upd_en     (adapt_odd_en),
    .odd_upd_addr   (adapt_odd_addr),
    .odd_upd_delta  (adapt_odd_delta),
    .busy           (adapt_busy)
  );

  // DROOP ESTIMATOR
  dpd_droop #(
    .TIME_BINS (TIME_BINS)
  ) u_droop (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .replay_start  (replay_start),
    .eps_valid     (eps_valid),
    .eps           (eps),
    .eps_bin       (eps_t),
    .start         (droop_start),
    .update_abort  (update_abort),
    .pulse_len     (pulse_len),
    .bin_shift     (bin_shift),
    .droop_shift   (droop_shift),
    .done          (droop_done),
    .sweep_valid   (sweep_valid),
    .sweep_address (sweep_address),
    .sweep_delta   (sweep_delta),
    .droop_f       (droop_f)
  );

  // TABLE UPDATE PORTS
  // Replay steps and sweep corrections never overlap. From the decision cycle
  // of an abort on, no request enters a bank, while those already taken
  // finish their write-back. Replay samples still in flight at an abort are
  // stopped here too.
  assign even_upd_en = update_active & (adapt_even_en | sweep_valid);
  assign even_upd_addr = sweep_valid ? sweep_address : adapt_even_addr;
  assign even_upd_delta = sweep_valid ? sweep_delta : adapt_even_delta;
  assign odd_upd_en = update_active & (adapt_odd_en | sweep_valid);
  assign odd_upd_addr = sweep_valid ? sweep_address : adapt_odd_addr;
  assign odd_upd_delta = sweep_valid ? sweep_delta : adapt_odd_delta;

  // TABLE BANKS
  dpd_table_bank #(
    .ADDR_W (LUT_ADDR_W)
  ) u_lut_even (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .pd_rd_en   (even_rd_en),
    .pd_rd_addr (even_rd_addr),
    .upd_en     (even_upd_en),
    .upd_addr   (even_upd_addr),
    .upd_delta  (even_upd_delta),
    .host_rd_en (access_table_read[0]),
    .host_wr_en (access_table_write[0]),
    .host_addr  (access_table_address),
    .host_wdata (access_write_data),
    .rd_data    (even_rd_data)
  );

  dpd_table_bank #(
    .ADDR_W (LUT_ADDR_W)
  ) u_lut_odd (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mem_stop   (mem_stop),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .pd_rd_en   (odd_rd_en),
    .pd_rd_addr (odd_rd_addr),
    .upd_en     (odd_upd_en),
    .upd_addr   (odd_upd_addr),
    .upd_delta  (odd_upd_delta),
    .host_rd_en (access_table_read[1]),
    .host_wr_en (access_table_write[1]),
    .host_addr  (access_table_address),
    .host_wdata (access_write_data),
    .rd_data    (odd_rd_data)
  );

  // LATENCY AND SOURCE CHECKS
  // The history feeds only the assertion and goes with it in synthesis. The
  // checks run only under a known released reset, since the reset
  // synchronizer starts unknown.
  logic [11:0] play_history;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_history <= '0;
    end else begin
      play_history <= {play_history[10:0], play_address};
    end
  end

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (drv_valid == play_history[11]);
      assert (!(access_wave && |sequencer_wave_read));
      assert (!(access_cap && (|capture_read || |capture_write)));
    end
  end

endmodule
