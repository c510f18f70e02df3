// Droop estimator with per-bin sums, cross-pulse filter and table sweep.
module dpd_droop
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // replay error
  input  logic                      replay_start,
  input  logic                      eps_valid,
  input  logic [31:0]               eps,            // {epsI, epsQ}
  input  logic [BIN_W-1:0]          eps_bin,

  // control
  input  logic                      start,          // cycle E-1
  input  logic                      update_abort,
  input  logic [10:0]               pulse_len,
  input  logic [3:0]                bin_shift,
  input  logic [2:0]                droop_shift,
  output logic                      done,           // cycle W+16*B+3

  // sweep requests, both banks at one address
  output logic                      sweep_valid,
  output logic [LUT_ADDR_W-1:0]     sweep_address,
  output logic [31:0]               sweep_delta,

  output logic [TIME_BINS*48-1:0]   droop_f
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    FILTER,
    SWEEP,
    DRAIN
  } state_t;

  // The divide holds edges E to E+29, so the filter reads bin t in cycle
  // E+30+t and writes it at edge E+32+t. The sweep reads sit one cycle ahead
  // of their table edge W+j, and the last write lands four edges later.
  localparam logic [4:0] DIVIDE_LAST = 5'd29;
  localparam logic [4:0] DRAIN_LAST = 5'd5;

  // Above 16 bins one driver cannot reach every bin register in a cycle.
  // The bin sums then load a cycle late from the registered running sum,
  // which no read sees, since the filter reads bin t at E+30+t. The
  // filter's input registers are copied for each group of eight bins, so
  // each result drives only the eight bins beside it. Nothing of this is
  // elaborated at 16 bins or fewer.
  localparam bit WIDE = TIME_BINS > 16;
  localparam int GROUPS = 4;
  localparam int GROUP_BINS = TIME_BINS / GROUPS;

  logic                    update_clk;
  state_t                  state;
  logic [4:0]              count;
  logic [BIN_W-1:0]        bin;
  logic [3:0]              entry;

  logic                    have_previous;
  logic [BIN_W-1:0]        previous_bin;
  logic                    same_bin;
  logic signed [25:0]      running_i;
  logic signed [25:0]      running_q;
  logic signed [25:0]      sum_next_i;
  logic signed [25:0]      sum_next_q;

  logic [9:0]              last_shifted;
  logic [BIN_W-1:0]        last_bin;
  logic [10:0]             last_count;
  logic signed [15:0]      quotient_i;
  logic signed [15:0]      quotient_q;
  logic                    ready_i;
  logic                    ready_q;

  logic signed [25:0]      sums_i [TIME_BINS];
  logic signed [25:0]      sums_q [TIME_BINS];
  logic signed [23:0]      filters_i [TIME_BINS];
  logic signed [23:0]      filters_q [TIME_BINS];
  logic signed [25:0]      sum_selected_i;
  logic signed [25:0]      sum_selected_q;
  logic signed [23:0]      filter_selected_i;
  logic signed [23:0]      filter_selected_q;
  logic signed [15:0]      average_next_i;
  logic signed [15:0]      average_next_q;

  logic                    filter_valid;
  logic [BIN_W-1:0]        filter_bin;
  logic signed [15:0]      average_i;
  logic signed [15:0]      average_q;
  logic signed [23:0]      filter_old_i;
  logic signed [23:0]      filter_old_q;
  logic signed [24:0]      step_i;
  logic signed [24:0]      step_q;
  logic signed [23:0]      filter_next_i;
  logic signed [23:0]      filter_next_q;
  logic                    filter_write;

  logic signed [24:0]      rounding;
  logic signed [24:0]      corrected_i;
  logic signed [24:0]      corrected_q;
  logic signed [15:0]      correction_i;
  logic signed [15:0]      correction_q;

  // UPDATE CLOCK
  // Open through replay and the steps after it. An abort in the divide
  // leaves the dividers stopped part way, and the next start loads them
  // afresh. An abort in the sweep sets sweep_valid on its own edge, which
  // keeps the clock open for the edge that clears it.
  dpd_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (replay_start | eps_valid | start | (state != IDLE) | sweep_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  // RUNNING SUM
  // Samples arrive in order, so a bin's samples are contiguous and every
  // reached bin starts with a fresh sum. No clear of the bin sums is needed.
  assign same_bin = have_previous & (eps_bin == previous_bin);
  assign sum_next_i = (same_bin ? running_i : 26'sd0) + 26'(signed'(eps[31:16]));
  assign sum_next_q = (same_bin ? running_q : 26'sd0) + 26'(signed'(eps[15:0]));

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous <= 1'b0;
    end else if (replay_start) begin
      have_previous <= 1'b0;
    end else if (eps_valid) begin
      have_previous <= 1'b1;
    end
  end

  always_ff @(posedge update_clk) begin
    if (eps_valid) begin
      previous_bin <= eps_bin;
      running_i <= sum_next_i;
      running_q <= sum_next_q;
    end
  end

  // LAST BIN AND ITS COUNT
  assign last_shifted = 10'(pulse_len - 11'd1) >> bin_shift;
  assign last_bin = (last_shifted > 10'(TIME_BINS - 1)) ? BIN_W'(TIME_BINS - 1) : last_shifted[BIN_W-1:0];
  assign last_count = pulse_len - (11'(last_bin) << bin_shift);

  // DIVIDERS
  // The running sum holds the last bin's sum once replay ends.
  dpd_divider #(
    .DIVIDEND_W (26),
    .DIVISOR_W  (11),
    .QUOTIENT_W (16)
  ) u_divide_i (
    .clk      (update_clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (running_i),
    .divisor  (last_count),
    .quotient (quotient_i),
    .ready    (ready_i)
  );

  dpd_divider #(
    .DIVIDEND_W (26),
    .DIVISOR_W  (11),
    .QUOTIENT_W (16)
  ) u_divide_q (
    .clk      (update_clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (running_q),
    .divisor  (last_count),
    .quotient (quotient_q),
    .ready    (ready_q)
  );

  // SEQUENCE
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      bin <= '0;
      entry <= '0;
    end else if (update_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            count <= '0;
          end
        end
        DIVIDE: begin
          if (count == DIVIDE_LAST) begin
            state <= FILTER;
            bin <= '0;
          end else begin
            count <= count + 5'd1;
          end
        end
        FILTER: begin
          if (bin == BIN_W'(TIME_BINS - 1)) begin
            state <= SWEEP;
            bin <= '0;
            entry <= '0;
          end else begin
            bin <= bin + BIN_W'(1);
          end
        end
        SWEEP: begin
          entry <= entry + 4'd1;
          if (entry == 4'd15) begin
            if (bin == last_bin) begin
              state <= DRAIN;
              count <= '0;
            end else begin
              bin <= bin + BIN_W'(1);
            end
          end
        end
        DRAIN: begin
          if (count == DRAIN_LAST) begin
            state <= IDLE;
          end else begin
            count <= count + 5'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == DRAIN) & (count == DRAIN_LAST);

  // BIN SELECT
  // Above 16 bins the select of one bin among all is too slow in front of
  // the average and the sweep correction. The bin that the next cycle reads
  // is selected a cycle ahead into registers instead. A sum is final before
  // the divide starts, and a filter state before it is read, since each bin
  // is written two cycles after its own read and never by the sweep.
  if (WIDE) begin : g_select_ahead
    logic [BIN_W-1:0]      ahead_bin;
    logic signed [25:0]    ahead_sum_i;
    logic signed [25:0]    ahead_sum_q;
    logic signed [23:0]    ahead_filter_i;
    logic signed [23:0]    ahead_filter_q;

    always_comb begin
      case (state)
        FILTER: ahead_bin = (bin == BIN_W'(TIME_BINS - 1)) ? '0 : bin + BIN_W'(1);
        SWEEP: ahead_bin = (entry == 4'd15) ? bin + BIN_W'(1) : bin;
        default: ahead_bin = '0;
      endcase
    end

    always_ff @(posedge update_clk) begin
      ahead_sum_i <= sums_i[ahead_bin];
      ahead_sum_q <= sums_q[ahead_bin];
      ahead_filter_i <= filters_i[ahead_bin];
      ahead_filter_q <= filters_q[ahead_bin];
    end

    assign sum_selected_i = ahead_sum_i;
    assign sum_selected_q = ahead_sum_q;
    assign filter_selected_i = ahead_filter_i;
    assign filter_selected_q = ahead_filter_q;
  end else begin : g_select
    always_comb begin
      sum_selected_i = '0;
      sum_selected_q = '0;
      filter_selected_i = '0;
      filter_selected_q = '0;
      for (int t = 0; t < TIME_BINS; t++) begin
        if (bin == BIN_W'(t)) begin
          sum_selected_i = sums_i[t];
          sum_selected_q = sums_q[t];
          filter_selected_i = filters_i[t];
          filter_selected_q = filters_q[t];
        end
      end
    end
  end

  // AVERAGE
  // Full bins shift, the last bin takes the quotient. Both are means of
  // 16-bit errors, so they fit 16 bits.
  assign average_next_i = (bin == last_bin) ? quotient_i : 16'(sum_selected_i >>> bin_shift);
  assign average_next_q = (bin == last_bin) ? quotient_q : 16'(sum_selected_q >>> bin_shift);

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= (state == FILTER) & (bin <= last_bin) & ~update_abort;
    end
  end

  always_ff @(posedge update_clk) begin
    if (state == FILTER) begin
      filter_bin <= bin;
      average_i <= average_next_i;
      average_q <= average_next_q;
      filter_old_i <= filter_selected_i;
      filter_old_q <= filter_selected_q;
    end
  end

  always @(posedge clk) begin
    if (state == FILTER && bin == last_bin) begin
      assert (ready_i && ready_q);
    end
  end

  // FILTER
  // The new state lies between the old state and the target, so it keeps 24 bits.
  assign step_i = (25'(signed'({average_i, 8'd0})) - 25'(filter_old_i)) >>> droop_shift;
  assign step_q = (25'(signed'({average_q, 8'd0})) - 25'(filter_old_q)) >>> droop_shift;
  assign filter_next_i = 24'(25'(filter_old_i) + step_i);
  assign filter_next_q = 24'(25'(filter_old_q) + step_q);
  assign filter_write = filter_valid & ~update_abort;

  // WIDE SUM LOAD AND FILTER GROUPS
  // Group 0 is the filter above. Each copy loads only for its own bins.
  // The sum load flag runs on the free clock, so it falls in the cycle
  // after the last sample, when the update clock may be closed.
  if (WIDE) begin : g_wide
    logic                    sum_load;
    logic signed [23:0]      group_next_i [GROUPS];
    logic signed [23:0]      group_next_q [GROUPS];
    logic [BIN_W-1:0]        group_bin [GROUPS];
    logic                    group_write [GROUPS];
    logic                    group_valid [GROUPS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_load <= 1'b0;
      end else begin
        sum_load <= eps_valid;
      end
    end

    assign group_next_i[0] = filter_next_i;
    assign group_next_q[0] = filter_next_q;
    assign group_bin[0] = filter_bin;
    assign group_write[0] = filter_write;
    assign group_valid[0] = filter_valid;

    for (genvar g = 1; g < GROUPS; g++) begin : g_group
      logic                  in_group;
      logic                  copy_valid;
      logic [BIN_W-1:0]      copy_bin;
      logic signed [15:0]    copy_average_i;
      logic signed [15:0]    copy_average_q;
      logic signed [23:0]    copy_old_i;
      logic signed [23:0]    copy_old_q;
      logic signed [24:0]    copy_step_i;
      logic signed [24:0]    copy_step_q;

      assign in_group = (state == FILTER) & (bin / BIN_W'(GROUP_BINS) == BIN_W'(g));

      always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
          copy_valid <= 1'b0;
        end else begin
          copy_valid <= in_group & (bin <= last_bin) & ~update_abort;
        end
      end

      always_ff @(posedge update_clk) begin
        if (in_group) begin
          copy_bin <= bin;
          copy_average_i <= average_next_i;
          copy_average_q <= average_next_q;
          copy_old_i <= filter_selected_i;
          copy_old_q <= filter_selected_q;
        end
      end

      assign copy_step_i = (25'(signed'({copy_average_i, 8'd0})) - 25'(copy_old_i)) >>> droop_shift;
      assign copy_step_q = (25'(signed'({copy_average_q, 8'd0})) - 25'(copy_old_q)) >>> droop_shift;
      assign group_next_i[g] = 24'(25'(copy_old_i) + copy_step_i);
      assign group_next_q[g] = 24'(25'(copy_old_q) + copy_step_q);
      assign group_bin[g] = copy_bin;
      assign group_write[g] = copy_valid & ~update_abort;
      assign group_valid[g] = copy_valid;
    end
  end

  // SWEEP CORRECTION
  assign rounding = 25'sd1 <<< (5'(droop_shift) + 5'd9);
  assign corrected_i = 25'(filter_selected_i) + rounding;
  assign corrected_q = 25'(filter_selected_q) + rounding;
  assign correction_i = 16'(corrected_i >>> (5'(droop_shift) + 5'd10));
  assign correction_q = 16'(corrected_q >>> (5'(droop_shift) + 5'd10));

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= state == SWEEP;
    end
  end

  always_ff @(posedge update_clk) begin
    if (state == SWEEP) begin
      sweep_address <= {bin, entry};
      sweep_delta <= {correction_i, correction_q};
    end
  end

  // BIN REGISTERS
  for (genvar t = 0; t < TIME_BINS; t++) begin : g_bin
    logic               bin_clk;
    logic               load_sum;
    logic               load_filter;
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic signed [23:0] filter_i;
    logic signed [23:0] filter_q;

    if (WIDE) begin : g_wide_load
      localparam int GROUP = t / GROUP_BINS;

      assign load_sum = g_wide.sum_load & (previous_bin == BIN_W'(t));
      logic filter_select;

      // An abort closes the bin's clock rather than reaching the select of
      // every filter bit, which at 32 bins would be 1,536 loads in its
      // decision cycle. No sum loads while the filter runs.
      assign load_filter = g_wide.group_write[GROUP] & (g_wide.group_bin[GROUP] == BIN_W'(t));
      assign filter_select = g_wide.group_valid[GROUP] & (g_wide.group_bin[GROUP] == BIN_W'(t));
    end else begin : g_load
      assign load_sum = eps_valid & (eps_bin == BIN_W'(t));
      assign load_filter = filter_write & (filter_bin == BIN_W'(t));
    end

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_sum | load_filter | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bin_clk)
    );

    // The sum loads at every edge of its gated clock, with no hold mux. The
    // bin's filter write also opens the gate, but the filter has read the sum
    // two cycles before, and the next update starts the bin afresh.
    if (WIDE) begin : g_wide_registers
      localparam int GROUP = t / GROUP_BINS;

      always_ff @(posedge bin_clk) begin
        sum_i <= running_i;
        sum_q <= running_q;
      end

      always_ff @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
          filter_i <= '0;
          filter_q <= '0;
        end else if (g_wide_load.filter_select) begin
          filter_i <= g_wide.group_next_i[GROUP];
          filter_q <= g_wide.group_next_q[GROUP];
        end
      end
    end else begin : g_registers
      always_ff @(posedge bin_clk) begin
        sum_i <= sum_next_i;
        sum_q <= sum_next_q;
      end

      always_ff @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
          filter_i <= '0;
          filter_q <= '0;
        end else if (load_filter) begin
          filter_i <= filter_next_i;
          filter_q <= filter_next_q;
        end
      end
    end

    assign sums_i[t] = sum_i;
    assign sums_q[t] = sum_q;
    assign filters_i[t] = filter_i;
    assign filters_q[t] = filter_q;
    assign droop_f[48*t +: 48] = {filter_i, filter_q};
  end

  // SUMS APART FROM THE FILTER
  // Above 16 bins a bin's clock gate alone keeps a sum load from writing its
  // filter, so no error sample may arrive once the sequence has started.
  always_ff @(posedge clk) assert (!(eps_valid === 1'b1 && state !== IDLE));

endmodule
