# the block's half of the chip's 3% drop budget, since the two levels add
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# DECKS
# The kit's density rules run in every whole run, on the block with its fill.
[decks]
density = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_reg_queue.write_gray", "u_bridge.u_reg_queue.write_binary[3]", "u_bridge.u_reg_queue.read_gray", "u_bridge.u_reg_queue.read_binary[3]", "u_bridge.u_mem_queue.write_gray", "u_bridge.u_mem_queue.write_binary[3]", "u_bridge.u_mem_queue.read_gray", "u_bridge.u_mem_queue.read_binary[3]", "u_bridge.u_response.toggle", "u_bridge.u_flush.request", "u_bridge.u_flush.acknowledge", "u_bridge.core_reset_flag", "u_bridge.u_flag_sync.q"]
reason = "Gray pointers of both request queues (the top bit is shared with the binary count), the response toggle, the flush request and acknowledge, and the core-reset flag with its return; each enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin is sampled by its own domain's two-flop synchronizer; the core reset pin also feeds the ring-side synchronizer that answers RESET"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_reg_queue.storage", "u_bridge.u_mem_queue.storage"]
reason = "a queue word is written before the Gray write pointer moves, and read only once the synchronized pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_response.ring_data"]
reason = "the response word is held before the toggle flips, and the ring side loads it only after the toggle's synchronizer"

[[crossing]]
scheme = "static"
from = ["inst_id"]
reason = "instance number strapped at the chip level, constant while either clock runs"
