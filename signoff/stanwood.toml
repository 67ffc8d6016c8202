include = ["signoff/stanwood.limits.toml", "signoff/power_sources.toml", "signoff/stanwood.common.toml"]

# The chip built by the full flow from synthesis. The released chip is signed off by
# signoff/stanwood_scan_eco.toml.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/stanwood.v"
def = "$layout/5_final.def"
gds = "$layout/stanwood.gds"
