// Sizes and register offsets shared by the predistorter units.
package dpd_pkg;

  // SIZE
  // The time-bin count is set by each level's top (8 to 32). Above 16 bins
  // the table banks are 512 words deep.
  parameter int MAX_PULSE = 1024;

  function automatic int bin_width(int time_bins);
    return (time_bins > 16) ? 5 : 4;
  endfunction

  function automatic int table_address_width(int time_bins);
    return (time_bins > 16) ? 9 : 8;
  endfunction

  // REGISTER OFFSETS
  parameter logic [7:0] REG_ID            = 8'h00;
  parameter logic [7:0] REG_CONTROL       = 8'h01;
  parameter logic [7:0] REG_PULSE_LEN     = 8'h02;
  parameter logic [7:0] REG_CAPTURE_DELAY = 8'h03;
  parameter logic [7:0] REG_BIN_SHIFT     = 8'h04;
  parameter logic [7:0] REG_LMS_SHIFT     = 8'h05;
  parameter logic [7:0] REG_DROOP_SHIFT   = 8'h06;
  parameter logic [7:0] REG_LOOP_GAIN     = 8'h07;
  parameter logic [7:0] REG_STATUS        = 8'h08;
  parameter logic [7:0] REG_FLAGS         = 8'h09;
  parameter logic [7:0] REG_PULSE_COUNT   = 8'h0A;
  parameter logic [7:0] REG_UPDATE_COUNT  = 8'h0B;
  parameter logic [7:0] REG_SKIP_COUNT    = 8'h0C;
  parameter logic [7:0] REG_UPDATE_CYCLES = 8'h0D;
  parameter logic [7:0] REG_RECIP_BASE    = 8'h20;      // 0x20 to 0x3F
  parameter logic [7:0] REG_DROOP_BASE    = 8'h40;      // 0x40 to 0x7F, I then Q of each bin

  // RING
  parameter logic [7:0] CMD_WRITE = 8'h01;
  parameter logic [7:0] CMD_READ  = 8'h02;
  parameter logic [7:0] CMD_FETCH = 8'h03;
  parameter logic [1:0] ST_NONE  = 2'd0;
  parameter logic [1:0] ST_ACK   = 2'd1;
  parameter logic [1:0] ST_BUSY  = 2'd2;
  parameter logic [1:0] ST_RESET = 2'd3;

endpackage
