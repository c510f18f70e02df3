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

`ifdef SELECT_MUTANT
  dpd_droop_select_mutant #(.TIME_BINS(TIME_BINS)) mutant (
`else
  dpd_droop_mutant #(.TIME_BINS(TIME_BINS)) mutant (
`endif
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
  logic wide_equal;
  logic loads_apart;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (sequence_equal && &bins_equal && wide_equal && `SAME(count));
`ifdef LOADS_MEET
      // what one error sample in the filter's pass over the last group leaves, one edge later
      assume (original.g_wide.sum_load && original.g_wide.group_valid[3]);
`elsif SELECT_MUTANT
      assume (loads_apart);
`endif
    end
  end

  // FUNCTIONAL MODE
  // scan_en is held at 0, as the functional mode's constraints hold it. With it high every bin clock
  // runs, and the select mutant's filter loads in bins that the filter has not reached, which the task
  // test_enable shows. In shift mode the flops carry chain data, which the RTL does not model.
`ifdef FUNCTIONAL_MODE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // ERROR SAMPLES WHILE IDLE
  // The RTL asserts the same at every clock edge, and the bench checks it in every run. Both signals
  // come from registers of one clock, so holding it in every step of the proof asks no more.
`ifdef IDLE_SAMPLES
  always_comb begin
    assume (!eps_valid || original.state == 3'd0);
  end
`endif

  // OUTPUTS
  always_comb begin
    assert (done[0] == done[1]);
    assert (sweep_valid[0] == sweep_valid[1]);
    assert (sweep_address[0] == sweep_address[1]);
    assert (sweep_delta[0] == sweep_delta[1]);
    assert (droop_f[0] == droop_f[1]);
  end

  // STATE
  // Every register pair is equal, except that the count mutant's step counter may differ while the
  // sequence is idle (state 0), where it is not read and every way out loads it. The task differs
  // asserts it equal there too, which fails.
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

  // registers above 16 bins
  if (TIME_BINS > 16) begin : g_wide_state
    logic [3:1] groups_equal;
    logic [3:0] loads_met;

    for (genvar g = 1; g < 4; g++) begin : g_groups
      assign groups_equal[g] = `SAME(g_wide.g_group[g].copy_valid) && `SAME(g_wide.g_group[g].copy_bin)
        && `SAME(g_wide.g_group[g].copy_average_i) && `SAME(g_wide.g_group[g].copy_average_q)
        && `SAME(g_wide.g_group[g].copy_old_i) && `SAME(g_wide.g_group[g].copy_old_q);
    end

    for (genvar g = 0; g < 4; g++) begin : g_loads
      assign loads_met[g] = original.g_wide.sum_load && original.g_wide.group_valid[g];
    end

    assign wide_equal = &groups_equal && `SAME(g_wide.sum_load)
      && `SAME(g_select_ahead.ahead_sum_i) && `SAME(g_select_ahead.ahead_sum_q)
      && `SAME(g_select_ahead.ahead_filter_i) && `SAME(g_select_ahead.ahead_filter_q);
    assign loads_apart = ~|loads_met;
  end else begin : g_narrow_state
    assign wide_equal = 1'b1;
    assign loads_apart = 1'b1;
  end

  // The tasks that must fail assert only the outputs, since the state claims hold up to the difference
  // and only slow the search.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (started) begin
      assert (sequence_equal);
      assert (&bins_equal);
      assert (wide_equal);
`ifdef COUNT_ALWAYS
      assert (`SAME(count));
`else
      assert (original.state == 3'd0 || `SAME(count));
`endif
    end
  end
`endif

  // SUM LOAD APART FROM THE FILTER
  // The select mutant differs only where a bin's sum load opens its clock while a filter group is
  // valid for another bin. A sum load follows an error sample by one edge and a valid group follows
  // the filter state, so with error samples only while idle the two never meet. Lemma for the
  // induction.
`ifdef IDLE_SAMPLES
  always_comb begin
    if (started) begin
      assert (loads_apart);
    end
  end
`endif

endmodule

// The RTL's own check on the estimator's input, kept in: after a reset and a start, an error sample
// must make it fail.
module droop_input_proof
  import dpd_pkg::*;
#(
  parameter int TIME_BINS = 32,
  localparam int BIN_W = bin_width(TIME_BINS)
) (
  input logic                  clk,
  input logic                  eps_valid,
  input logic [31:0]           eps,
  input logic [BIN_W-1:0]      eps_bin,
  input logic [10:0]           pulse_len,
  input logic [3:0]            bin_shift,
  input logic [2:0]            droop_shift
);

  // reset in cycle 0, start in cycle 1, error samples from cycle 2
  logic [1:0] cycle = 2'd0;
  logic rst_n;
  logic start;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = cycle != 2'd0;
  assign start = cycle == 2'd1;

  always_comb begin
    if (cycle < 2'd2) begin
      assume (!eps_valid);
    end
  end

  dpd_droop #(.TIME_BINS(TIME_BINS)) checked (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .replay_start(1'b0), .eps_valid(eps_valid), .eps(eps),
    .eps_bin(eps_bin), .start(start), .update_abort(1'b0), .pulse_len(pulse_len), .bin_shift(bin_shift),
    .droop_shift(droop_shift), .done(), .sweep_valid(), .sweep_address(), .sweep_delta(), .droop_f()
  );

endmodule
