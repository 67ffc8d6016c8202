include = ["signoff/stanwood125.toml"]

# The 125 MHz grade's chip at the activity of a full memory test: every macro is accessed in every
# cycle. Only its power and supply drop are read from this configuration (--only power,ir); the
# chip is signed off by signoff/stanwood125.toml.
name = "stanwood125-mbist"

[power]
workload = "test=mbist"
from_ns = "mbist_full_start_ns"
to_ns = "mbist_full_end_ns"
