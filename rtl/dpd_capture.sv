// Feedback capture into the capture banks and their replay reads.
module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // feedback pins
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,

  // control
  input  logic        start,           // cycle s+1
  input  logic        sample,          // the pins hold a capture sample

  // replay
  input  logic        replay_read,
  input  logic [9:0]  replay_index,
  output logic [31:0] replay_feedback, // two cycles after the address edge

  // capture banks
  output logic [1:0]  cap_read,
  output logic [1:0]  cap_write,
  output logic [8:0]  cap_address,
  output logic [31:0] cap_write_data,
  input  logic [31:0] cap0_data,
  input  logic [31:0] cap1_data,

  output logic        capture_valid    // whole window valid, in its last write cycle
);

  logic        capture_clk;
  logic [31:0] feedback;
  logic        feedback_valid;
  logic        writing;
  logic [9:0]  index;
  logic        window_valid;
  logic        address_bank;
  logic        delay_bank;
  logic        data_bank;

  // CAPTURE CLOCK
  // Open from the start decision to the cycle after the last write. The pin
  // registers also load on the start edge and on the edge after the last
  // write, and neither value is used.
  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | sample | writing | ~rst_n),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // FEEDBACK PIN REGISTERS
  always_ff @(posedge capture_clk) begin
    feedback <= {fb_i, fb_q};
    feedback_valid <= fb_valid;
  end

  // WRITE WINDOW
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      index <= '0;
      window_valid <= 1'b0;
    end else begin
      writing <= sample;
      if (start) begin
        index <= '0;
        window_valid <= 1'b1;
      end else if (writing) begin
        index <= index + 10'd1;
        window_valid <= window_valid & feedback_valid;
      end
    end
  end

  assign capture_valid = window_valid & feedback_valid;

  // BANK REQUESTS
  assign cap_write[0] = writing & ~index[9];
  assign cap_write[1] = writing & index[9];
  assign cap_read[0] = replay_read & ~replay_index[9];
  assign cap_read[1] = replay_read & replay_index[9];
  assign cap_address = writing ? index[8:0] : replay_index[8:0];
  assign cap_write_data = feedback;

  // REPLAY DATA
  always_ff @(posedge clk) begin
    address_bank <= replay_index[9];
    delay_bank <= address_bank;
    data_bank <= delay_bank;
  end

  assign replay_feedback = data_bank ? cap1_data : cap0_data;

endmodule
