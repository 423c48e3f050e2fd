# ============================================================================
# erodium_channel_metal.toml : channel metal revision trial, release 1.3
# ============================================================================

include = "signoff/erodium_channel.limits.toml"
design = "designs/erodium_channel.json"

[files]
def = "build/metal_trial/erodium_channel/final.def"
gds = "build/metal_trial/erodium_channel/final.gds"

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Base layers of the release's own final layout

[frozen]
start = "build/erodium_channel/final.def"
keep = ["base_layers"]
reason = "a metal revision joins METAL_REV bit 0 to its tie-high cell in the wiring alone, so every cell, fill included, keeps its master and place"
