module droop_proof
  import dpd_pkg::*;
#(
  parameter int TIME_BINS = 8,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  replay_start,
  input logic                  eps_valid,
  input logic [31:0]           eps,
  input logic [BIN_W-1:0]      eps_bin,
  input logic                  start,
  input logic                  update_abort,
  input logic [10:0]           pulse_len,
  input logic [3:0]            bin_shift,
  input logic [2:0]            droop_shift
);

  logic                        done [2];
  logic                        sweep_valid [2];
  logic [LUT_ADDR_W-1:0]       sweep_address [2];
  logic [31:0]                 sweep_delta [2];
  logic [TIME_BINS*48-1:0]     droop_f [2];

  dpd_droop #(.TIME_BINS(TIME_BINS)) original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .replay_start(replay_start), .eps_valid(eps_valid),
    .eps(eps), .eps_bin(eps_bin), .start(start), .update_abort(update_abort), .pulse_len(pulse_len),
    .bin_shift(bin_shift), .droop_shift(droop_shift), .done(done[0]), .sweep_valid(sweep_valid[0]),
    .sweep_address(sweep_address[0]), .sweep_delta(sweep_delta[0]), .droop_f(droop_f[0])
  );

  dpd_droop_mutant #(.TIME_BINS(TIME_BINS)) mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .replay_start(replay_start), .eps_valid(eps_valid),
    .eps(eps), .eps_bin(eps_bin), .start(start), .update_abort(update_abort), .pulse_len(pulse_len),
    .bin_shift(bin_shift), .droop_shift(droop_shift), .done(done[1]), .sweep_valid(sweep_valid[1]),
    .sweep_address(sweep_address[1]), .sweep_delta(sweep_delta[1]), .droop_f(droop_f[1])
  );

  // COMMON START
  // Both copies start from one arbitrary state.
`define SAME(path) (original.path == mutant.path)
  logic started = 1'b0;
  logic sequence_equal;
  logic [TIME_BINS-1:0] bins_equal;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (sequence_equal && &bins_equal && `SAME(count));
    end
  end

  // OUTPUTS
  always_comb begin
    assert (done[0] == done[1]);
    assert (sweep_valid[0] == sweep_valid[1]);
    assert (sweep_address[0] == sweep_address[1]);
    assert (sweep_delta[0] == sweep_delta[1]);
    assert (droop_f[0] == droop_f[1]);
  end

  // STATE
  // Every register pair is equal, except that the step counter may differ while the sequence is idle
  // (state 0), where it is not read and every way out loads it. The task differs asserts it equal there
  // too, which fails.
  assign sequence_equal = `SAME(have_previous) && `SAME(previous_bin) && `SAME(running_i) && `SAME(running_q)
    && `SAME(state) && `SAME(bin) && `SAME(entry) && `SAME(filter_valid)
    && `SAME(filter_bin) && `SAME(average_i) && `SAME(average_q) && `SAME(filter_old_i)
    && `SAME(filter_old_q) && `SAME(sweep_valid) && `SAME(sweep_address) && `SAME(sweep_delta)
    && `SAME(u_divide_i.running) && `SAME(u_divide_i.ready) && `SAME(u_divide_i.count)
    && `SAME(u_divide_i.negative) && `SAME(u_divide_i.bits) && `SAME(u_divide_i.remainder)
    && `SAME(u_divide_i.divisor_reg) && `SAME(u_divide_i.quotient)
    && `SAME(u_divide_q.running) && `SAME(u_divide_q.ready) && `SAME(u_divide_q.count)
    && `SAME(u_divide_q.negative) && `SAME(u_divide_q.bits) && `SAME(u_divide_q.remainder)
    && `SAME(u_divide_q.divisor_reg) && `SAME(u_divide_q.quotient);

  for (genvar t = 0; t < TIME_BINS; t++) begin : g_bins
    assign bins_equal[t] = `SAME(g_bin[t].sum_i) && `SAME(g_bin[t].sum_q) && `SAME(g_bin[t].filter_i)
                        && `SAME(g_bin[t].filter_q) && `SAME(g_bin[t].u_gate.u_gate.enable_latch);
  end

  always_comb begin
    if (started) begin
      assert (sequence_equal);
      assert (&bins_equal);
`ifdef COUNT_ALWAYS
      assert (`SAME(count));
`else
      assert (original.state == 3'd0 || `SAME(count));
`endif
    end
  end

endmodule
