include = ["signoff/stanwood2k.limits.toml", "signoff/power_sources.toml", "signoff/stanwood.common.toml"]

# Stanwood-PCD 2K, built by the full flow from synthesis in a die of its own. The 125 MHz grade is
# signed off at its own release commit.
design = "design2k.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/stanwood.v"
def = "$layout/5_final.def"
gds = "$layout/stanwood.gds"
