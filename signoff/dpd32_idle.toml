include = ["signoff/dpd32.limits.toml", "signoff/block.toml", "signoff/dpd32_common.toml"]

# POWER AT IDLE
# Loaded and configured, both clocks running, no pulse and no ring frame: 49.8 us inside the quiet 60 us,
# placed from the run's end, since the frames after the quiet time are those of the 8-bin case.
[power]
workload = "test=idle"
from_ns = 1052700.0
to_ns = 1102500.0
