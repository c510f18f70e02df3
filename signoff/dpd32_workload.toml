include = ["signoff/dpd32.limits.toml", "signoff/block.toml", "signoff/dpd32_common.toml"]

# POWER OF THE OLDER WORKLOAD
# The whole run, loading through the ring included.
[power]
workload = "+test=workload"
