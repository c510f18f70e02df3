// Waveform sequencer for pulse play and update replay.
module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             play_start,     // cycle s+1
  input  logic             replay_start,   // cycle C+2
  input  logic [10:0]      pulse_len,
  input  logic [3:0]       bin_shift,

  // waveform banks
  output logic [1:0]       wave_read,
  output logic [8:0]       wave_address,
  input  logic [31:0]      wave0_data,
  input  logic [31:0]      wave1_data,

  // capture replay
  output logic             replay_read,
  output logic [9:0]       replay_index,

  // samples, two cycles after the address edge
  output logic             play_address,   // play address at the bank pins
  output logic             sample_valid,
  output logic             replay_valid,
  output logic [31:0]      sample,
  output logic [BIN_W-1:0] sample_bin
);

  logic             pass_clk;
  logic             active;
  logic             replay;
  logic [10:0]      index;
  logic             begin_pass;
  logic             continue_pass;
  logic             read;
  logic [9:0]       read_index;
  logic             read_replay;

  logic             address_valid;
  logic             address_replay;
  logic [9:0]       address_index;
  logic [9:0]       shifted_index;
  logic [BIN_W-1:0] address_bin;
  logic             delay_valid;
  logic             delay_replay;
  logic             delay_bank;
  logic [BIN_W-1:0] delay_bin;
  logic             data_valid;
  logic             data_replay;
  logic             data_bank;

  // READ REQUESTS
  // The first read of a pass goes out in its start cycle, straight from the decision.
  // An abort comes with the new pulse's start, which ends the replay pass.
  assign begin_pass = play_start | replay_start;
  assign continue_pass = active & (index != pulse_len);
  assign read = begin_pass | continue_pass;
  assign read_index = begin_pass ? 10'd0 : index[9:0];
  assign read_replay = begin_pass ? replay_start : replay;

  // PASS CLOCK
  // Open from the start of a pass until its last sample has left. The
  // tracking registers then hold the values that a free clock would keep
  // loading, since the index no longer moves.
  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (begin_pass | active | address_valid | delay_valid | data_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      replay <= 1'b0;
      index <= '0;
    end else if (begin_pass) begin
      active <= 1'b1;
      replay <= replay_start;
      index <= 11'd1;
    end else if (continue_pass) begin
      index <= index + 11'd1;
    end else begin
      active <= 1'b0;
    end
  end

  assign wave_read[0] = read & ~read_index[9];
  assign wave_read[1] = read & read_index[9];
  assign wave_address = read_index[8:0];
  assign replay_read = read & read_replay;
  assign replay_index = read_index;

  // SAMPLE TRACKING
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      delay_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= read;
      delay_valid <= address_valid;
      data_valid <= delay_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    address_replay <= read_replay;
    address_index <= read_index;
    delay_replay <= address_replay;
    delay_bank <= address_index[9];
    delay_bin <= address_bin;
    data_replay <= delay_replay;
    data_bank <= delay_bank;
    sample_bin <= delay_bin;
  end

  // TIME BIN
  assign shifted_index = address_index >> bin_shift;
  assign address_bin = (shifted_index > 10'(TIME_BINS - 1)) ? BIN_W'(TIME_BINS - 1) : shifted_index[BIN_W-1:0];

  // SAMPLE OUT
  assign play_address = address_valid & ~address_replay;
  assign sample = data_bank ? wave1_data : wave0_data;
  assign sample_valid = data_valid & ~data_replay;
  assign replay_valid = data_valid & data_replay;

endmodule
