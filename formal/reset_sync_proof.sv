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

  always_comb begin
    assert (rst_n_original == rst_n_mutant);
    assert (mem_stop_original == mem_stop_mutant);
  end

endmodule
