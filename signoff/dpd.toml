include = ["signoff/dpd.limits.toml", "signoff/block.toml", "signoff/dpd_common.toml"]

# POWER
# The pulse train at the shortest interval, from the edge that samples the first start strobe to the last
# pulse's C + 1,408, four whole intervals of 2,447 cycles. The chip's supply and the IR check are sized on
# this peak. signoff/dpd_idle.toml and signoff/dpd_workload.toml measure the other two cases.
[power]
workload = "test=pulse_train"
from_ns = 663902.82
to_ns = 748862.66
