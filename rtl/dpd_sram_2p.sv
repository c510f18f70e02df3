// Two-port 32-bit table memory with registered pins: port A reads, port B writes.
module dpd_sram_2p #(
  parameter int ADDR_W = 8            // 8 for 256 words, 9 for 512
) (
  input  logic clk,
  input  logic mem_stop,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [31:0] rd_data,        // three edges after rd_en
  input  logic wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [31:0] wr_data         // written at the second edge after wr_en
);

  // PIN REGISTERS
  // These have no asynchronous reset. A reset edge inside the macro's setup
  // and hold window could write a wrong word, so mem_stop clears the enables
  // on a clock edge instead. The enable registers also drive the read and
  // write enables, so both are low between accesses, because the macro draws
  // clock power with either one high even while it is deselected.
  logic pin_clk;
  logic read_enable;
  logic [ADDR_W-1:0] read_address;
  logic write_enable;
  logic [ADDR_W-1:0] write_address;
  logic [31:0] write_word;
  logic output_load;

  always_ff @(posedge clk) begin
    read_enable <= rd_en & ~mem_stop;
    write_enable <= wr_en & ~mem_stop;
    output_load <= read_enable;
  end

  // ADDRESS, DATA AND OUTPUT CLOCK
  // Open for a request and in the cycle after the macro reads.
  dpd_clock_gate u_gate (
    .clk(clk),
    .enable(rd_en | wr_en | output_load),
    .test_enable(scan_en),
    .gclk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (rd_en) begin
      read_address <= rd_addr;
    end
  end

  always_ff @(posedge pin_clk) begin
    if (wr_en) begin
      write_address <= wr_addr;
      write_word <= wr_data;
    end
  end

  // Memory enables are held off in scan mode
  logic port_a_enable;
  logic port_b_enable;
  assign port_a_enable = read_enable & ~scan_mode;
  assign port_b_enable = write_enable & ~scan_mode;

  // MACRO
  logic [31:0] read_word;

  if (ADDR_W == 8) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(port_a_enable),
      .A_WEN(1'b0),
      .A_REN(read_enable),
      .A_ADDR(read_address),
      .A_DIN(32'd0),
      .A_DLY(1'b1),
      .A_DOUT(read_word),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(port_b_enable),
      .B_WEN(write_enable),
      .B_REN(1'b0),
      .B_ADDR(write_address),
      .B_DIN(write_word),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'd0),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
    );
  end else begin : g_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(port_a_enable),
      .A_WEN(1'b0),
      .A_REN(read_enable),
      .A_ADDR(read_address),
      .A_DIN(32'd0),
      .A_DLY(1'b1),
      .A_DOUT(read_word),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(port_b_enable),
      .B_WEN(write_enable),
      .B_REN(1'b0),
      .B_ADDR(write_address),
      .B_DIN(write_word),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR(9'd0),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
    );
  end

  // OUTPUT REGISTER
  // Port A changes its output only on a read and holds it until the next,
  // so loading on the edge after each read gives the register the same
  // value in every cycle as loading on every edge.
  always_ff @(posedge pin_clk) begin
    rd_data <= read_word;
  end

endmodule
