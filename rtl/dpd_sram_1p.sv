// Single-port 512x32 SRAM with registered pins and output.
module dpd_sram_1p (
  input  logic        clk,
  input  logic        mem_stop,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        pin_clk;
  logic        write_pin;
  logic        read_pin;
  logic        output_load;
  logic [8:0]  address_pin;
  logic [31:0] data_pin;
  logic [31:0] macro_out;

  // PIN REGISTERS
  // No asynchronous reset, so a reset edge never lands in the macro's setup
  // and hold window. mem_stop rises one edge before the logic reset and
  // clears the enables on a clock edge instead. Both enables fall between
  // accesses, because the macro draws clock power with either one high even
  // while it is deselected.
  always_ff @(posedge clk) begin
    write_pin <= write & ~mem_stop;
    read_pin <= read & ~mem_stop;
    output_load <= read_pin;
  end

  // ADDRESS, DATA AND OUTPUT CLOCK
  // Open for a request and in the cycle after the macro reads.
  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | write | output_load),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (read | write) begin
      address_pin <= address;
      data_pin <= write_data;
    end
  end

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((write_pin | read_pin) & ~scan_mode),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (address_pin),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER
  // No enable mux, since the macro's clock-to-output leaves little of the
  // cycle. The macro changes its output only on a read and holds it until
  // the next, so loading on the edge after each read gives the register the
  // same value in every cycle as loading on every edge.
  always_ff @(posedge pin_clk) begin
    read_data <= macro_out;
  end

endmodule
