include = ["signoff/dpd32.limits.toml", "signoff/block.toml", "signoff/dpd32_common.toml"]

# POWER
# The pulse train at the shortest interval, from the edge that samples the first start strobe to the last
# pulse's C + 2,176, four whole intervals of 3,215 cycles. The chip's supply and the IR check are sized on
# this peak. signoff/dpd32_idle.toml and signoff/dpd32_workload.toml measure the other two cases.
[power]
workload = "test=pulse_train"
from_ns = 1047897.34
to_ns = 1159522.14
