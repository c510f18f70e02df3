// Adaptation pipeline: feedback normalization, gain-domain error and the LMS steps of both nodes.
module dpd_adapt
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] loop_gain,                // {LGI, LGQ}, Q2.14
  input  logic [32*16-1:0] recip,               // RECIP[a] at bits 16a+15:16a
  input  logic [3:0] lms_shift,
  input  logic flush,
  input  logic in_valid,
  input  logic [31:0] x,                        // {I, Q}, Q1.15
  input  logic [31:0] fb,                       // {fbI, fbQ}, Q1.15
  input  logic [BIN_W-1:0] t,
  output logic eps_valid,
  output logic [31:0] eps,                      // {epsI, epsQ}, Q2.14
  output logic [BIN_W-1:0] eps_t,
  output logic even_upd_en,
  output logic [LUT_ADDR_W-1:0] even_upd_addr,
  output logic [31:0] even_upd_delta,
  output logic odd_upd_en,
  output logic [LUT_ADDR_W-1:0] odd_upd_addr,
  output logic [31:0] odd_upd_delta,
  output logic busy
);

  function automatic logic [15:0] saturated_difference(logic [15:0] minuend, logic [15:0] subtrahend);
    logic [16:0] total;
    total = {minuend[15], minuend} - {subtrahend[15], subtrahend};
    if (total[16] == total[15]) begin
      return total[15:0];
    end
    return total[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // Registers are numbered by the edge that loads them, counted from the
  // edge that puts the replay addresses at the bank pins. The sample and
  // its feedback arrive in cycle 2, eps leaves at edge 9 and the table
  // requests at edge 11.

  // VALID BITS
  // An abort clears them at the next edge.
  logic [10:3] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:3], in_valid};
    end
  end

  // SAMPLE AND TIME BIN DELAY
  logic [5:3][31:0] sample;
  logic [10:3][BIN_W-1:0] time_bin;

  always_ff @(posedge clk) begin
    sample <= {sample[4:3], x};
    time_bin <= {time_bin[9:3], t};
  end

  // NORMALIZED FEEDBACK, EDGES 3 AND 4
  logic [31:0] normalized;

  dpd_cmul u_loop (
    .clk(clk),
    .sample(fb),
    .gain(loop_gain),
    .product(normalized)
  );

  // AMPLITUDE INDEX, EDGES 3 AND 4
  logic [4:0] amp_bin;
  logic [7:0] amp_fraction;
  logic [3:0] amp_even_column;
  logic [10:5][4:0] bin;
  logic [8:5][7:0] fraction;
  logic [10:5][3:0] even_column;

  dpd_amp_index u_amp (
    .clk(clk),
    .sample(x),
    .bin(amp_bin),
    .fraction(amp_fraction),
    .even_column(amp_even_column)
  );

  always_ff @(posedge clk) begin
    bin <= {bin[9:5], amp_bin};
    fraction <= {fraction[7:5], amp_fraction};
    even_column <= {even_column[9:5], amp_even_column};
  end

  // ERROR, EDGE 5
  logic [31:0] error;

  always_ff @(posedge clk) begin
    error[31:16] <= saturated_difference(sample[4][31:16], normalized[31:16]);
    error[15:0] <= saturated_difference(sample[4][15:0], normalized[15:0]);
  end

  // ERROR TIMES CONJUGATE SAMPLE, EDGES 6 AND 7
  logic [31:0] product;

  dpd_conj_mul u_conj (
    .clk(clk),
    .error(error),
    .sample(sample[5]),
    .product(product)
  );

  // RECIPROCAL, EDGE 7
  logic [15:0] bin_recip;

  always_ff @(posedge clk) begin
    bin_recip <= recip[16*bin[6] +: 16];
  end

  // GAIN-DOMAIN ERROR, EDGES 8 AND 9
  dpd_recip_scale u_scale (
    .clk(clk),
    .recip(bin_recip),
    .product(product),
    .eps(eps)
  );

  assign eps_valid = valid[9];
  assign eps_t = time_bin[9];

  // NODE WEIGHTS, EDGE 9
  // The lower node weighs 256 - f and the upper node f. An even bin puts its
  // lower node in the even bank, an odd bin in the odd bank. Bin 31 has only
  // its lower node, and its zero fraction gives that node the full weight.
  logic [8:0] lower_weight;
  logic [8:0] even_weight;
  logic [8:0] odd_weight;

  assign lower_weight = 9'd256 - 9'(fraction[8]);

  always_ff @(posedge clk) begin
    even_weight <= bin[8][0] ? 9'(fraction[8]) : lower_weight;
    odd_weight <= bin[8][0] ? lower_weight : 9'(fraction[8]);
  end

  // LMS STEPS, EDGES 10 AND 11
  dpd_step u_step_even (
    .clk(clk),
    .eps(eps),
    .weight(even_weight),
    .shift(lms_shift),
    .delta(even_upd_delta)
  );

  dpd_step u_step_odd (
    .clk(clk),
    .eps(eps),
    .weight(odd_weight),
    .shift(lms_shift),
    .delta(odd_upd_delta)
  );

  // TABLE REQUESTS, EDGE 11
  // The even bank holds node (a+1) and the odd bank node a.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_upd_en <= 1'b0;
      odd_upd_en <= 1'b0;
    end else begin
      even_upd_en <= valid[10] && !flush && bin[10] != 5'd31;
      odd_upd_en <= valid[10] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    even_upd_addr <= {time_bin[10], even_column[10]};
    odd_upd_addr <= {time_bin[10], bin[10][4:1]};
  end

  assign busy = |valid | even_upd_en | odd_upd_en;

endmodule
