include = ["signoff/stanwood.limits.toml", "signoff/power_sources.toml", "signoff/stanwood.common.toml"]
name = "stanwood"

# Release 1.1 is an ECO on release 1.0's routed chip, which is rebuilt from its own commit.
[vars]
layout = "build/eco"
base = "build/release-1.0/build/layout"

[files]
synth = "build/synth/stanwood.v"
def = "$layout/6_final.def"
gds = "$layout/stanwood.gds"

# ECO
# Placement, clock tree, pins and outline stay those of release 1.0. The routing is not held,
# since the router moves neighbours of the nets it reroutes. The spi_miso pad, replaced in place
# by the tri-state pad of the same footprint, counts as a resized cell, which placement allows,
# so it needs no entry below.
[frozen]
start = "$base/5_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_core.status_lock_pin*", "spare_*_0"]
reason = "the status register is the patch's one new clock sink, on a leaf of the core clock tree; each spare cluster's register has its clock tied low and is off the tree, but counts as a register added"
