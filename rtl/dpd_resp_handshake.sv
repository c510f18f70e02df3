// Read data return from the core domain to the ring domain.
module dpd_resp_handshake (
  // CORE SIDE
  input  logic        core_clk,
  input  logic        holding_clk,                     // core_clk, gated
  input  logic        core_clear,
  input  logic        core_load,
  input  logic [31:0] core_data,
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_event,
  output logic [31:0] ring_data
);

  logic        toggle;
  logic [31:0] holding;
  logic        toggle_synced;
  logic        toggle_seen;

  // HOLDING REGISTER
  // Only the flush clears it, so a core reset keeps a response that is
  // already on its way.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      toggle <= 1'b0;
    end else if (core_load) begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge holding_clk) begin
    if (core_clear) begin
      holding <= '0;
    end else if (core_load) begin
      holding <= core_data;
    end
  end

  // TOGGLE DETECT
  dpd_sync u_toggle_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(toggle),
    .q(toggle_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign ring_event = (toggle_synced != toggle_seen);
  assign ring_data = holding;

endmodule
