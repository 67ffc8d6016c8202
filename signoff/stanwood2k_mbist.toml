include = ["signoff/stanwood2k.toml"]

# Stanwood-PCD 2K at the activity of a full memory test: every macro is accessed in every cycle.
# Only its power and supply drop are read from this configuration (--only power,ir); the chip is
# signed off by signoff/stanwood2k.toml.
name = "stanwood2k-mbist"

[power]
workload = "test=mbist"
from_ns = "mbist_full_start_ns"
to_ns = "mbist_full_end_ns"
