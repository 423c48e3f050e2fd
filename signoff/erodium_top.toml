# ============================================================================
# erodium_top.toml : top level implementation
# ============================================================================

include = "signoff/erodium_top.limits.toml"
design = "designs/erodium_top.json"

[vars]
channel = "build/erodium_channel"

[files]
synth = "build/erodium_top/synth/synth.v"
def = "build/erodium_top/final.def"
gds = "build/erodium_top/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/erodium_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium_top.shift.sdc"]

# Macros: the kit's SRAMs, here and inside each channel, and the hardened
# channel partition

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "erodium_channel"
lef = "$channel/abstract/erodium_channel.lef"
gds = "$channel/final.gds"
lib = { slow = "$channel/abstract/erodium_channel_slow.lib", typical = "$channel/abstract/erodium_channel_typ.lib", fast = "$channel/abstract/erodium_channel_fast.lib" }
