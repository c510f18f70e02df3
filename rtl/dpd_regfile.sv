// Register file with settings, shadows, status, flags and counters.
module dpd_regfile
  import dpd_pkg::*;
#(
  parameter int TIME_BINS
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // REQUEST
  input  logic                    req_valid,
  input  logic                    req_write,
  input  logic [15:0]             req_addr,
  input  logic [31:0]             req_wdata,
  output logic [31:0]             req_rdata,
  // STATUS AND EVENTS
  input  logic                    st_play,
  input  logic                    st_capture,
  input  logic                    st_update,
  input  logic [3:0]              mem_pending,
  input  logic                    ev_start,
  input  logic                    ev_ignored,
  input  logic                    ev_aborted,
  input  logic                    ev_skipped,
  input  logic                    ev_update_done,
  input  logic [15:0]             update_cycles,
  input  logic [TIME_BINS*48-1:0] droop_f,
  // SETTINGS
  input  logic                    shadow_load,
  output logic                    ctrl_enable,
  output logic [10:0]             pulse_len,
  output logic [7:0]              capture_delay,
  output logic [3:0]              bin_shift,
  output logic [3:0]              lms_shift,
  output logic [2:0]              droop_shift,
  output logic [31:0]             loop_gain,
  output logic                    adapt_en,
  output logic                    droop_en,
  output logic [511:0]            recip
);

  localparam logic [10:0] PULSE_LEN_RESET = 11'd1024;
  localparam logic [3:0]  BIN_SHIFT_RESET = 4'd6;
  localparam logic [3:0]  LMS_SHIFT_RESET = 4'd8;
  localparam logic [2:0]  DROOP_SHIFT_RESET = 3'd4;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h4000_0000;
  localparam logic [15:0] RECIP_RESET = 16'h0100;
  localparam logic [31:0] ID_VALUE = {8'h44, 8'h50, 8'(TIME_BINS), 8'h01};

  logic        register_clk;
  logic        clock_enable;
  logic        register_space;
  logic [6:0]  offset;
  logic        write;
  logic [2:0]  control_live;
  logic [10:0] pulse_len_live;
  logic [7:0]  capture_delay_live;
  logic [3:0]  bin_shift_live;
  logic [3:0]  lms_shift_live;
  logic [2:0]  droop_shift_live;
  logic [31:0] loop_gain_live;
  logic [15:0] recip_live [32];
  logic [2:0]  flags;
  logic [2:0]  flags_clear;
  logic [15:0] pulse_count;
  logic [15:0] update_count;
  logic [15:0] skip_count;
  logic [15:0] update_cycles_last;
  logic [10:0] pulse_len_used;
  logic [3:0]  bin_shift_used;
  logic [4:0]  droop_bin;
  logic [23:0] droop_value;
  logic [31:0] droop_word;

  // CLOCK GATE
  // The gate also opens in reset. A simulator that starts with the reset
  // already low sees no falling edge, so the reset only lands on a clock.
  assign clock_enable = (req_valid & req_write) | shadow_load | ev_start | ev_ignored
                      | ev_aborted | ev_skipped | ev_update_done | ~rst_n;

  dpd_clock_gate u_register_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gclk(register_clk)
  );

  // ADDRESS DECODE
  assign register_space = (req_addr[15:7] == 9'd0);
  assign offset = req_addr[6:0];
  assign write = req_valid & req_write & register_space;

  // SETTINGS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_live <= '0;
      pulse_len_live <= PULSE_LEN_RESET;
      capture_delay_live <= '0;
      bin_shift_live <= BIN_SHIFT_RESET;
      lms_shift_live <= LMS_SHIFT_RESET;
      droop_shift_live <= DROOP_SHIFT_RESET;
      loop_gain_live <= LOOP_GAIN_RESET;
    end else if (write) begin
      if (offset == REG_CONTROL[6:0]) begin
        control_live <= req_wdata[2:0];
      end
      if (offset == REG_PULSE_LEN[6:0]) begin
        pulse_len_live <= req_wdata[10:0];
      end
      if (offset == REG_CAPTURE_DELAY[6:0]) begin
        capture_delay_live <= req_wdata[7:0];
      end
      if (offset == REG_BIN_SHIFT[6:0]) begin
        bin_shift_live <= req_wdata[3:0];
      end
      if (offset == REG_LMS_SHIFT[6:0]) begin
        lms_shift_live <= req_wdata[3:0];
      end
      if (offset == REG_DROOP_SHIFT[6:0]) begin
        droop_shift_live <= req_wdata[2:0];
      end
      if (offset == REG_LOOP_GAIN[6:0]) begin
        loop_gain_live <= req_wdata;
      end
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 32; a++) begin
        recip_live[a] <= RECIP_RESET;
      end
    end else if (write && offset[6:5] == REG_RECIP_BASE[6:5]) begin
      recip_live[offset[4:0]] <= req_wdata[15:0];
    end
  end

  assign ctrl_enable = control_live[0];

  // SHADOWS
  // Loaded at the edge after the start's decision edge, from the settings
  // held in the decision cycle. The ranges of PULSE_LEN and BIN_SHIFT are
  // applied here.
  always_comb begin
    if (pulse_len_live == 11'd0) begin
      pulse_len_used = 11'd1;
    end else if (pulse_len_live > 11'd1024) begin
      pulse_len_used = 11'd1024;
    end else begin
      pulse_len_used = pulse_len_live;
    end
  end

  assign bin_shift_used = (bin_shift_live > 4'd10) ? 4'd10 : bin_shift_live;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
      droop_en <= 1'b0;
      pulse_len <= PULSE_LEN_RESET;
      capture_delay <= '0;
      bin_shift <= BIN_SHIFT_RESET;
      lms_shift <= LMS_SHIFT_RESET;
      droop_shift <= DROOP_SHIFT_RESET;
      loop_gain <= LOOP_GAIN_RESET;
      recip <= {32{RECIP_RESET}};
    end else if (shadow_load) begin
      adapt_en <= control_live[1];
      droop_en <= control_live[2];
      pulse_len <= pulse_len_used;
      capture_delay <= capture_delay_live;
      bin_shift <= bin_shift_used;
      lms_shift <= lms_shift_live;
      droop_shift <= droop_shift_live;
      loop_gain <= loop_gain_live;
      for (int a = 0; a < 32; a++) begin
        recip[16*a +: 16] <= recip_live[a];
      end
    end
  end

  // FLAGS
  // A flag set in the cycle that a write clears it stays set.
  assign flags_clear = (write && offset == REG_FLAGS[6:0]) ? req_wdata[2:0] : 3'd0;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | {ev_skipped, ev_aborted, ev_ignored};
    end
  end

  // COUNTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= '0;
      update_count <= '0;
      skip_count <= '0;
      update_cycles_last <= '0;
    end else begin
      if (ev_start) begin
        pulse_count <= pulse_count + 16'd1;
      end
      if (ev_update_done) begin
        update_count <= update_count + 16'd1;
        update_cycles_last <= update_cycles;
      end
      if (ev_skipped) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // DROOP STATE
  // Bin t holds {F_I, F_Q} at bits 48t+47 to 48t. Bins at or above
  // TIME_BINS read 0.
  assign droop_bin = offset[5:1];

  always_comb begin
    droop_value = '0;
    for (int t = 0; t < TIME_BINS; t++) begin
      if (droop_bin == 5'(t)) begin
        droop_value = offset[0] ? droop_f[48*t +: 24] : droop_f[48*t+24 +: 24];
      end
    end
  end

  assign droop_word = {{8{droop_value[23]}}, droop_value};

  // READ
  always_comb begin
    if (!register_space) begin
      req_rdata = '0;
    end else if (offset[6]) begin
      req_rdata = droop_word;
    end else if (offset[6:5] == REG_RECIP_BASE[6:5]) begin
      req_rdata = {16'd0, recip_live[offset[4:0]]};
    end else begin
      case (offset)
        REG_ID[6:0]:            req_rdata = ID_VALUE;
        REG_CONTROL[6:0]:       req_rdata = {29'd0, control_live};
        REG_PULSE_LEN[6:0]:     req_rdata = {21'd0, pulse_len_live};
        REG_CAPTURE_DELAY[6:0]: req_rdata = {24'd0, capture_delay_live};
        REG_BIN_SHIFT[6:0]:     req_rdata = {28'd0, bin_shift_live};
        REG_LMS_SHIFT[6:0]:     req_rdata = {28'd0, lms_shift_live};
        REG_DROOP_SHIFT[6:0]:   req_rdata = {29'd0, droop_shift_live};
        REG_LOOP_GAIN[6:0]:     req_rdata = loop_gain_live;
        REG_STATUS[6:0]:        req_rdata = {24'd0, mem_pending, 1'b0, st_update, st_capture, st_play};
        REG_FLAGS[6:0]:         req_rdata = {29'd0, flags};
        REG_PULSE_COUNT[6:0]:   req_rdata = {16'd0, pulse_count};
        REG_UPDATE_COUNT[6:0]:  req_rdata = {16'd0, update_count};
        REG_SKIP_COUNT[6:0]:    req_rdata = {16'd0, skip_count};
        REG_UPDATE_CYCLES[6:0]: req_rdata = {16'd0, update_cycles_last};
        default:                req_rdata = '0;
      endcase
    end
  end

endmodule
