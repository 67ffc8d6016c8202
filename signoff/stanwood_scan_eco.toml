include = ["signoff/stanwood.limits.toml", "signoff/power_sources.toml", "signoff/stanwood.common.toml"]
name = "stanwood"

# Release 1.3 is a metal-only ECO on release 1.2's routed chip. That chip is release 1.1's ECO on
# release 1.0, which is rebuilt from its own commit.
[vars]
layout = "build/scan-eco"
start = "build/eco"

[files]
synth = "build/synth/stanwood.v"
def = "$layout/7_final.def"
gds = "$layout/stanwood.gds"

# ECO
# Every cell of release 1.2 keeps its master and place, fill included, so that only metal and via
# layers change. The spare multiplexer that the ECO takes was placed by release 1.1.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

# STATUS REGISTER ON A CHAIN
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the ECO puts the status register on a scan chain through a spare multiplexer whose select is a net of the scan_en tree, so functional mode, with scan_en low, passes the register's functional input"
