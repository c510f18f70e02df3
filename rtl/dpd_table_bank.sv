// Gain table bank: predistorter and host reads, host writes, and the update's read-modify-write.
module dpd_table_bank #(
  parameter int ADDR_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mem_stop,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic pd_rd_en,
  input  logic [ADDR_W-1:0] pd_rd_addr,
  input  logic upd_en,
  input  logic [ADDR_W-1:0] upd_addr,
  input  logic [31:0] upd_delta,      // {dI, dQ}
  input  logic host_rd_en,
  input  logic host_wr_en,
  input  logic [ADDR_W-1:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] rd_data         // three edges after a read or update request
);

  function automatic logic [15:0] saturated_sum(logic [15:0] entry, logic [15:0] step);
    logic [16:0] total;
    total = {entry[15], entry} + {step[15], step};
    if (total[16] == total[15]) begin
      return total[15:0];
    end
    return total[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // PORT A REQUEST
  // The sources never meet in one cycle, so their addresses are simply ORed.
  logic read_enable;
  logic [ADDR_W-1:0] read_address;
  assign read_enable = pd_rd_en | upd_en | host_rd_en;
  assign read_address = ({ADDR_W{pd_rd_en}} & pd_rd_addr)
                      | ({ADDR_W{upd_en}} & upd_addr)
                      | ({ADDR_W{host_rd_en}} & host_addr);

  // UPDATE PIPELINE
  // Stage s holds the update requested s cycles ago. Its read data reaches
  // rd_data with stage 3, and the result loads the port B pins at the next
  // edge, landing two edges after that. Writes of the three previous
  // updates have not landed by the read (the oldest lands on the read's own
  // edge, and the macro then returns the old word), so the result of the
  // newest of them on the same address replaces the read data.
  logic [3:1] update_valid;
  logic [3:1][ADDR_W-1:0] update_address;
  logic [3:1][31:0] update_delta;
  logic [3:1][3:1] forward;           // one-hot: take the result of the update 1, 2 or 3 before
  logic from_memory;                  // none of them: take the read data

  logic [3:1] same_address;
  logic [3:1] newest;
  for (genvar s = 1; s <= 3; s++) begin : compare
    assign same_address[s] = update_valid[s] && update_address[s] == upd_addr;
  end
  assign newest[1] = same_address[1];
  assign newest[2] = same_address[2] & ~same_address[1];
  assign newest[3] = same_address[3] & ~same_address[2] & ~same_address[1];

  // PIPELINE CLOCK
  // Open from a request until its result has gone to the port B pins. A
  // request forwards only from the three before it, and the clock has run
  // without a gap since the oldest of them, so the results it takes have
  // shifted on every edge.
  logic pipeline_clk;

  dpd_clock_gate u_gate (
    .clk(clk),
    .enable(upd_en | (|update_valid) | ~rst_n),
    .test_enable(scan_en),
    .gclk(pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[2:1], upd_en};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    update_address <= {update_address[2:1], upd_addr};
    update_delta <= {update_delta[2:1], upd_delta};
    forward <= {forward[2:1], newest};
    from_memory <= ~|forward[2];
  end

  // ACCUMULATE
  logic [3:1][31:0] written;          // results of the last three updates, newest first
  logic [31:0] entry;
  logic [31:0] result;

  assign entry = ({32{from_memory}} & rd_data)
               | ({32{forward[3][1]}} & written[1])
               | ({32{forward[3][2]}} & written[2])
               | ({32{forward[3][3]}} & written[3]);
  assign result[31:16] = saturated_sum(entry[31:16], update_delta[3][31:16]);
  assign result[15:0] = saturated_sum(entry[15:0], update_delta[3][15:0]);

  always_ff @(posedge pipeline_clk) begin
    if (update_valid[3]) begin
      written[1] <= result;
    end
    written[3:2] <= written[2:1];
  end

  // PORT B REQUEST
  // A host write goes straight to the pins. It never meets an update in
  // flight, since the host reaches the tables only while the datapath is idle.
  logic write_enable;
  logic [ADDR_W-1:0] write_address;
  logic [31:0] write_word;
  assign write_enable = update_valid[3] | host_wr_en;
  assign write_address = update_valid[3] ? update_address[3] : host_addr;
  assign write_word = update_valid[3] ? result : host_wdata;

  // MEMORY
  dpd_sram_2p #(
    .ADDR_W(ADDR_W)
  ) u_sram (
    .clk(clk),
    .mem_stop(mem_stop),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(rd_data),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(write_word)
  );

  // SOURCE CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      assert (3'(pd_rd_en) + 3'(upd_en) + 3'(host_rd_en) + 3'(host_wr_en) <= 3'd1);
      assert (!(host_wr_en && update_valid[3]));
    end
  end

endmodule
