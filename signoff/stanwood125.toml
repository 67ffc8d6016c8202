include = ["signoff/stanwood125.limits.toml", "signoff/power_sources.toml", "signoff/stanwood.common.toml"]

# The 125 MHz grade, built by the full flow from synthesis in the die and pad ring of the 100 MHz
# grade. The 100 MHz grade is signed off at its own release commit.
design = "design125.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/stanwood.v"
def = "$layout/5_final.def"
gds = "$layout/stanwood.gds"
