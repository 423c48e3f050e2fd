# ============================================================================
# erodium6_top_metal.toml : top metal revision trial, release 2.2
# ============================================================================

include = "signoff/erodium6_top.limits.toml"
design = "designs/erodium6_top.json"

[vars]
channel = "build/erodium6_channel"

[files]
def = "build/metal_trial/erodium6_top/final.def"
gds = "build/metal_trial/erodium6_top/final.gds"

# Macros: the kit's SRAMs, here and inside each channel, and the hardened
# channel partition of the release

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "erodium6_channel"
lef = "$channel/abstract/erodium6_channel.lef"
gds = "$channel/final.gds"
lib = { slow = "$channel/abstract/erodium6_channel_slow.lib", typical = "$channel/abstract/erodium6_channel_typ.lib", fast = "$channel/abstract/erodium6_channel_fast.lib" }

# Base layers of the release's own final layout

[frozen]
start = "build/erodium6_top/final.def"
keep = ["base_layers"]
reason = "a metal revision joins METAL_REV bit 0 to its tie-high cell in the wiring alone, so every cell, fill included, keeps its master and place"
