// Request queues, read return and reset state between the ring and core domains.
module dpd_ring_bridge (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_pin_n,                   // raw pin, for the early RESET answer
  input  logic        reg_push,
  input  logic        mem_push,
  input  logic [48:0] push_word,                        // {write, address, data}
  output logic        reg_full,
  output logic        mem_full,
  output logic        ring_ready,
  output logic        core_down,
  output logic        resp_event,
  output logic [31:0] resp_data,
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_stop,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        mem_req_valid,
  output logic        mem_req_write,
  output logic [15:0] mem_req_addr,
  output logic [31:0] mem_req_wdata,
  input  logic        mem_req_pop,
  input  logic        mem_resp_valid,
  input  logic [31:0] mem_resp_data,
  output logic [3:0]  mem_pending
);

  logic        storage_clk;
  logic        stage_clk;
  logic        ring_clear;
  logic        core_stop;
  logic        core_clear;
  logic        reg_head_valid;
  logic [48:0] reg_head;
  logic        reg_pop;
  logic        reg_held;
  logic [48:0] reg_request;
  logic        stage_free;
  logic        mem_head_valid;
  logic [48:0] mem_head;
  logic        mem_pop;
  logic        reg_answer;
  logic        mem_answer;
  logic        resp_load;
  logic [31:0] resp_word;
  logic        core_reset_flag;
  logic        core_reset_flag_ring;
  logic        core_reset_seen;
  logic        core_pin_ring;
  logic        core_running;

  // QUEUE STORAGE CLOCK
  dpd_clock_gate u_ring_gate (
    .clk(ring_clk),
    .enable(reg_push | mem_push | ring_clear),
    .test_enable(scan_en),
    .gclk(storage_clk)
  );

  // REGISTER QUEUE
  // Its occupancy is not reported, since register requests never wait.
  dpd_async_fifo #(
    .WIDTH(49)
  ) u_reg_queue (
    .write_clk(ring_clk),
    .write_rst_n(ring_rst_n),
    .storage_clk(storage_clk),
    .write_clear(ring_clear),
    .write_push(reg_push),
    .write_data(push_word),
    .write_full(reg_full),
    .read_clk(core_clk),
    .read_clear(core_clear),
    .read_pop(reg_pop),
    .read_valid(reg_head_valid),
    .read_data(reg_head),
    .read_count()
  );

  // MEMORY QUEUE
  dpd_async_fifo #(
    .WIDTH(49)
  ) u_mem_queue (
    .write_clk(ring_clk),
    .write_rst_n(ring_rst_n),
    .storage_clk(storage_clk),
    .write_clear(ring_clear),
    .write_push(mem_push),
    .write_data(push_word),
    .write_full(mem_full),
    .read_clk(core_clk),
    .read_clear(core_clear),
    .read_pop(mem_pop),
    .read_valid(mem_head_valid),
    .read_data(mem_head),
    .read_count(mem_pending)
  );

  // FLUSH HANDSHAKE
  dpd_queue_flush u_flush (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_clear(ring_clear),
    .ring_ready(ring_ready),
    .core_clk(core_clk),
    .core_stop(core_stop),
    .core_clear(core_clear)
  );

  // CORE RUNNING
  // Requests stop with the memory enables, one edge before the logic reset,
  // so that none is carried out on the edge where the reset lands. They
  // resume when the logic is released.
  assign core_running = core_rst_n & ~core_mem_stop;

  // REGISTER REQUEST STAGE
  // The head is taken into this stage and carried out from it in a later
  // cycle, which keeps the queue's read mux and the register read mux in
  // separate cycles. Only the flush clears the stage, so a request taken
  // just before a core reset waits in it and is carried out after release.
  assign reg_valid = reg_held & core_running & ~core_stop;
  assign stage_free = ~reg_held | reg_valid;
  assign reg_pop = reg_head_valid & stage_free & ~core_stop;

  // STAGE AND RESPONSE CLOCK
  // Open for a request at the head or in the stage, a response and a flush.
  // The pointers, the toggle and the synchronizers stay on the free clock.
  dpd_clock_gate u_core_gate (
    .clk(core_clk),
    .enable(core_clear | reg_head_valid | reg_held | resp_load),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_clear) begin
      reg_held <= 1'b0;
    end else if (stage_free) begin
      reg_held <= reg_pop;
    end
  end

  // The word is loaded whenever the stage is free and its clock runs. The
  // flush keeps the clock running until two edges after the queue words are
  // zeroed, so the stage comes up known.
  always_ff @(posedge stage_clk) begin
    if (stage_free) begin
      reg_request <= reg_head;
    end
  end

  assign reg_write = reg_request[48];
  assign reg_addr = reg_request[47:32];
  assign reg_wdata = reg_request[31:0];

  // MEMORY REQUESTS
  assign mem_req_valid = mem_head_valid & ~core_stop & core_running;
  assign mem_req_write = mem_head[48];
  assign mem_req_addr = mem_head[47:32];
  assign mem_req_wdata = mem_head[31:0];
  assign mem_pop = mem_req_pop & ~core_stop;

  // READ RETURN
  // A register read is answered in the cycle it is carried out, so a core
  // reset can never take the request without its answer.
  assign reg_answer = reg_valid & ~reg_write;
  assign mem_answer = mem_resp_valid & ~core_stop;
  assign resp_load = reg_answer | mem_answer;
  assign resp_word = reg_answer ? reg_rdata : mem_resp_data;

  // one read is outstanding at a time, so two answers never meet
  always_ff @(posedge core_clk) assert (!(reg_answer === 1'b1 && mem_answer === 1'b1));

  dpd_resp_handshake u_response (
    .core_clk(core_clk),
    .holding_clk(stage_clk),
    .core_clear(core_clear),
    .core_load(resp_load),
    .core_data(resp_word),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_event(resp_event),
    .ring_data(resp_data)
  );

  // CORE RESET STATE
  // The pin gives an early RESET answer. The flag follows the core logic
  // reset and stays set until the ring side has seen it, so even a reset
  // shorter than a ring cycle is answered, and the answer ends when the core
  // logic is released.
  always_ff @(posedge core_clk) begin
    core_reset_flag <= core_mem_stop | (core_reset_flag & ~core_reset_seen);
  end

  dpd_sync u_flag_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_reset_flag),
    .q(core_reset_flag_ring)
  );

  dpd_sync u_seen_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_reset_flag_ring),
    .q(core_reset_seen)
  );

  dpd_sync u_pin_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_pin_n),
    .q(core_pin_ring)
  );

  assign core_down = core_reset_flag_ring | ~core_pin_ring;

endmodule
