module reset_sync_proof (
  input logic clk,
  input logic rst_pin_n,
  input logic scan_mode
);

  logic rst_n_original;
  logic mem_stop_original;
  logic rst_n_mutant;
  logic mem_stop_mutant;

  dpd_reset_sync original (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .scan_mode(scan_mode),
    .rst_n(rst_n_original),
    .mem_stop(mem_stop_original)
  );

  dpd_reset_sync_mutant mutant (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .scan_mode(scan_mode),
    .rst_n(rst_n_mutant),
    .mem_stop(mem_stop_mutant)
  );

  // COMMON START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.u_pin_sync.sync_meta == mutant.u_pin_sync.sync_meta);
      assume (original.u_pin_sync.sync_out == mutant.u_pin_sync.sync_out);
      assume (original.logic_rst_n == mutant.logic_rst_n);
    end
  end

  // FUNCTIONAL MODE
  // The scan inputs are held at 0 in functional operation; the task scan drops this to show that the
  // mutant differs there.
`ifdef FUNCTIONAL_MODE
  always_comb begin
    assume (!scan_mode);
  end
`endif

  // SHIFT MODE
  // Exactly what the shift mode's constraints hold by case analysis and nothing more: scan_mode at 1
  // and both reset pins at 1. scan_en, also held at 1 there, is no input of the pair, and the clock is
  // left free. The RTL has no scan multiplexers, so the flops load their functional inputs here, not
  // the chain data that they carry in the netlist. The task shift_resets_free keeps scan_mode and frees
  // the pin, to show that the mutant differs in test mode.
`ifdef SHIFT_MODE
  always_comb begin
    assume (scan_mode);
    assume (rst_pin_n);
  end
`endif

`ifdef TEST_MODE
  always_comb begin
    assume (scan_mode);
  end
`endif

  // The synchronizer may still hold a low pin from before test mode began, and the mutant raises the
  // memory stop until two edges have passed. So in test mode the stop is compared from the third cycle
  // on, and the task shift_entry compares it from the first to show that difference.
  logic [1:0] edges = 2'd0;
  logic compare_stop;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

`ifdef FROM_ENTRY
  assign compare_stop = 1'b1;
`elsif SHIFT_MODE
  assign compare_stop = (edges == 2'd2);
`elsif TEST_MODE
  assign compare_stop = (edges == 2'd2);
`else
  assign compare_stop = 1'b1;
`endif

  always_comb begin
    assert (rst_n_original == rst_n_mutant);
    if (compare_stop) begin
      assert (mem_stop_original == mem_stop_mutant);
    end
  end

endmodule
