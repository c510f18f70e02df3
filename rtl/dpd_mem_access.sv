// Ring access to the six memories while the datapath is idle.
module dpd_mem_access
  import dpd_pkg::*;
#(
  parameter int TIME_BINS,
  localparam int BIN_W = bin_width(TIME_BINS),
  localparam int LUT_ADDR_W = table_address_width(TIME_BINS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  mem_stop,
  input  logic                  idle,
  input  logic                  start,          // a pulse start is decided this cycle

  // head of the memory queue
  input  logic                  mem_req_valid,
  input  logic                  mem_req_write,
  input  logic [15:0]           mem_req_addr,
  input  logic [31:0]           mem_req_wdata,
  output logic                  mem_req_pop,
  output logic                  mem_resp_valid,
  output logic [31:0]           mem_resp_data,

  // bank requests
  output logic [1:0]            wave_read,
  output logic [1:0]            wave_write,
  output logic [1:0]            cap_read,
  output logic [8:0]            bank_address,
  output logic [1:0]            table_read,     // even, odd
  output logic [1:0]            table_write,
  output logic [LUT_ADDR_W-1:0] table_address,
  output logic [31:0]           write_data,

  // bank output registers
  input  logic [31:0]           wave0_data,
  input  logic [31:0]           wave1_data,
  input  logic [31:0]           cap0_data,
  input  logic [31:0]           cap1_data,
  input  logic [31:0]           table_even_data,
  input  logic [31:0]           table_odd_data
);

  typedef enum logic [1:0] {
    EMPTY,
    READY,
    WAIT,
    RESPOND
  } state_t;

  logic        access_clk;
  state_t      state;
  logic [1:0]  count;
  logic        serve;

  logic [3:0]  region;
  logic        in_range;
  logic        decode_wave;
  logic        decode_capture;
  logic        decode_table;

  logic        request_write;
  logic        hit_wave;
  logic        hit_capture;
  logic        hit_table;
  logic        bank;
  logic [31:0] read_data;

  // DECODE
  // Capture writes and unmapped addresses match nothing, so writes to them
  // have no effect and reads return 0.
  assign region = mem_req_addr[15:12];
  assign in_range = mem_req_addr[11:10] == 2'd0;
  assign decode_wave = (region == 4'd1) & in_range;
  assign decode_capture = (region == 4'd2) & in_range & ~mem_req_write;
  assign decode_table = (region == 4'd3) & in_range & ({1'b0, mem_req_addr[9:5]} < 6'(TIME_BINS));

  // ACCESS CLOCK
  // Every register here changes only while a request is at the head or
  // being served.
  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (mem_req_valid | (state != EMPTY) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (state == EMPTY && mem_req_valid) begin
      request_write <= mem_req_write;
      hit_wave <= decode_wave;
      hit_capture <= decode_capture;
      hit_table <= decode_table;
      bank <= decode_table ? mem_req_addr[0] : mem_req_addr[9];
      bank_address <= mem_req_addr[8:0];
      table_address <= {mem_req_addr[5 +: BIN_W], mem_req_addr[4:1]};
      write_data <= mem_req_wdata;
    end
  end

  // SEQUENCE
  // The held copy is dropped if the head goes away, as it does when the
  // queues are flushed. A request is popped four cycles after it reaches the
  // pins, once a write has landed and a read's data is handed back. A core
  // reset before then leaves it queued, since mem_stop precedes the logic
  // reset by one edge.
  assign serve = (state == READY) & mem_req_valid & idle & ~start & ~mem_stop;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EMPTY;
      count <= '0;
    end else begin
      case (state)
        EMPTY: begin
          if (mem_req_valid) begin
            state <= READY;
          end
        end
        READY: begin
          if (!mem_req_valid) begin
            state <= EMPTY;
          end else if (serve) begin
            state <= WAIT;
            count <= '0;
          end
        end
        WAIT: begin
          if (count == 2'd2) begin
            state <= RESPOND;
          end else begin
            count <= count + 2'd1;
          end
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  // BANK REQUESTS
  assign wave_read[0] = serve & hit_wave & ~request_write & ~bank;
  assign wave_read[1] = serve & hit_wave & ~request_write & bank;
  assign wave_write[0] = serve & hit_wave & request_write & ~bank;
  assign wave_write[1] = serve & hit_wave & request_write & bank;
  assign cap_read[0] = serve & hit_capture & ~bank;
  assign cap_read[1] = serve & hit_capture & bank;
  assign table_read[0] = serve & hit_table & ~request_write & ~bank;
  assign table_read[1] = serve & hit_table & ~request_write & bank;
  assign table_write[0] = serve & hit_table & request_write & ~bank;
  assign table_write[1] = serve & hit_table & request_write & bank;

  // RESPONSE
  always_comb begin
    if (hit_wave) begin
      read_data = bank ? wave1_data : wave0_data;
    end else if (hit_capture) begin
      read_data = bank ? cap1_data : cap0_data;
    end else if (hit_table) begin
      read_data = bank ? table_odd_data : table_even_data;
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge access_clk) begin
    if (state == WAIT && count == 2'd2) begin
      mem_resp_data <= read_data;
    end
  end

  assign mem_req_pop = state == RESPOND;
  assign mem_resp_valid = (state == RESPOND) & ~request_write;

endmodule
