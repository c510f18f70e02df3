// Predistorter pipeline: amplitude index, table read, interpolation and complex gain.
module dpd_predistort
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic x_valid,
  input  logic [31:0] x,                        // {I, Q}, Q1.15
  input  logic [BIN_W-1:0] t,
  output logic even_rd_en,
  output logic [LUT_ADDR_W-1:0] even_rd_addr,
  output logic odd_rd_en,
  output logic [LUT_ADDR_W-1:0] odd_rd_addr,
  input  logic [31:0] even_rd_data,
  input  logic [31:0] odd_rd_data,
  output logic drv_valid,
  output logic [15:0] drv_i,
  output logic [15:0] drv_q,
  output logic busy
);

  // Registers are numbered by the edge that loads them, counted from the
  // edge that puts the waveform address at the bank pins. The sample
  // arrives in cycle 2 and leaves the drive register at edge 12.

  // VALID BITS
  logic [11:3] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:3], x_valid};
    end
  end

  // SAMPLE DELAY
  // These registers also carry the sample across the macro to the multiplier.
  logic [9:3][31:0] sample;

  always_ff @(posedge clk) begin
    sample <= {sample[8:3], x};
  end

  // AMPLITUDE INDEX, EDGES 3 AND 4
  logic [4:0] bin;
  logic [7:0] fraction;
  logic [3:0] even_column;
  logic [BIN_W-1:0] time_bin_3;
  logic [BIN_W-1:0] time_bin_4;

  dpd_amp_index u_amp (
    .clk(clk),
    .sample(x),
    .bin(bin),
    .fraction(fraction),
    .even_column(even_column)
  );

  always_ff @(posedge clk) begin
    time_bin_3 <= t;
    time_bin_4 <= time_bin_3;
  end

  // TABLE READ
  // The even bank holds node (a+1) and the odd bank node a, one of them the
  // lower node and the other the upper.
  assign even_rd_en = valid[4];
  assign even_rd_addr = {time_bin_4, even_column};
  assign odd_rd_en = valid[4];
  assign odd_rd_addr = {time_bin_4, bin[4:1]};

  // NODE ORDER AND FRACTION DELAY
  logic [8:5][7:0] interp_fraction;
  logic [7:5] odd_is_lower;

  always_ff @(posedge clk) begin
    interp_fraction <= {interp_fraction[7:5], fraction};
    odd_is_lower[5] <= bin[0];
    odd_is_lower[7:6] <= odd_is_lower[6:5];
  end

  // NODES, EDGE 8
  // The odd bank lies in the far strip, and these registers take its entry
  // across the macro. Upper minus lower is formed on the way.
  logic [31:0] lower_entry;
  logic [31:0] upper_entry;
  logic [31:0] lower;
  logic [16:0] slope_i;
  logic [16:0] slope_q;

  assign lower_entry = odd_is_lower[7] ? odd_rd_data : even_rd_data;
  assign upper_entry = odd_is_lower[7] ? even_rd_data : odd_rd_data;

  always_ff @(posedge clk) begin
    lower <= lower_entry;
    slope_i <= {upper_entry[31], upper_entry[31:16]} - {lower_entry[31], lower_entry[31:16]};
    slope_q <= {upper_entry[15], upper_entry[15:0]} - {lower_entry[15], lower_entry[15:0]};
  end

  // INTERPOLATED GAIN, EDGE 9
  logic [31:0] gain;

  dpd_interp u_interp_i (
    .clk(clk),
    .lower(lower[31:16]),
    .slope(slope_i),
    .fraction(interp_fraction[8]),
    .gain(gain[31:16])
  );

  dpd_interp u_interp_q (
    .clk(clk),
    .lower(lower[15:0]),
    .slope(slope_q),
    .fraction(interp_fraction[8]),
    .gain(gain[15:0])
  );

  // COMPLEX GAIN, EDGES 10 AND 11
  logic [31:0] product;

  dpd_cmul u_cmul (
    .clk(clk),
    .sample(sample[9]),
    .gain(gain),
    .product(product)
  );

  // DRIVE REGISTER, EDGE 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drv_valid <= 1'b0;
      drv_i <= '0;
      drv_q <= '0;
    end else begin
      drv_valid <= valid[11];
      drv_i <= valid[11] ? product[31:16] : '0;
      drv_q <= valid[11] ? product[15:0] : '0;
    end
  end

  assign busy = |valid | drv_valid;

endmodule
