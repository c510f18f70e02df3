include = ["signoff/dpd.limits.toml", "signoff/block.toml", "signoff/dpd_common.toml"]

# POWER OF THE OLDER WORKLOAD
# The whole run, loading through the ring included, as release 1.1 measured it.
[power]
workload = "+test=workload"
