include = ["signoff/dpd.limits.toml", "signoff/block.toml", "signoff/dpd_common.toml"]

# POWER AT IDLE
# Loaded and configured, both clocks running, no pulse and no ring frame: 50 us inside the quiet 60 us.
[power]
workload = "test=idle"
from_ns = 668600.0
to_ns = 718600.0
