# ============================================================================
# erodium6_top_rev1.toml : release 2.4, metal revision 1 of erodium6_top laid out
# ============================================================================

include = "signoff/erodium6_top_rev1.limits.toml"
design = "build/eco/rev1/designs/erodium6_top_rev1.json"

[vars]
channel = "build/erodium6_channel_rev1"

[files]
synth = "build/erodium6_top_rev1/synth/synth.v"
def = "build/erodium6_top_rev1/final.def"
gds = "build/erodium6_top_rev1/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/erodium6_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium6_top.shift.sdc"]

# Macros: the kit's SRAMs, here and inside each channel, and the hardened
# channel partition

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "erodium6_channel"
lef = "$channel/abstract/erodium6_channel.lef"
gds = "$channel/final.gds"
lib = { slow = "$channel/abstract/erodium6_channel_slow.lib", typical = "$channel/abstract/erodium6_channel_typ.lib", fast = "$channel/abstract/erodium6_channel_fast.lib" }

# The cases of three port faults, with the channels' request order checked
[[extra_bench]]
top = "erodium_tb"
files = ["build/eco/rev1/tb/erodium_tb.sv", "tb/erodium_request_order.sv"]
defines = { ERODIUM_DERIVATIVE = "1" }
timescale = "1ns/1ps"
plusargs = ["+test=settle_codes", "+test=walk_close", "+test=late_shift"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_channel_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and are stitched into chains in the layout flow, which enter each channel's scan_in pins through lockup latches; the RTL ties the scan outputs low and wires the scan_in ports straight to the channels, which read them only in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, and at every entry into a channel"

# Bus inputs that the slave does not decode

[[allow]]
what = "unread_input"
names = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
         "htrans[0]"]
reason = "the slave decodes a 64 KB window, so the upper address bits select nothing, and it takes NONSEQ and SEQ alike from htrans[1]"

# Crossings between hclk and clk_smp, and the resets

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.request", "u_bus_bridge.acknowledge", "u_bus_bridge.fresh", "u_bus_bridge.linked"]
reason = "the bridge's four-phase request and acknowledge, and each side's reset status, cross through erodium_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.request_write", "u_bus_bridge.request_wdata", "u_bus_bridge.request_addr"]
reason = "the request's data are held still from before the request rises until its acknowledge falls, and clk_smp takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.response_data", "u_bus_bridge.response_error"]
reason = "the response, a whole 64-bit result entry included, is held still until the request falls, and hclk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
gated_by = ["scan_mode"]
reason = "rst_smp_n is asserted at any time and released through erodium_reset_sync; scan_mode holds it inactive in shift"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_reset_bus_capture.stage_first", "u_clocks.u_reset_bus_capture.stage_second"]
gated_by = ["scan_mode"]
reason = "hresetn is also caught asynchronously by a reset synchronizer on clk_smp, so that a pulse shorter than a clk_smp period reaches the bridge"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_reset_sample.stage_second"]
reason = "the sample domain's synchronized reset reaches the hclk side only through erodium_sync, as the bridge's reset status"

# Floorplan of release 2.0 (commit 62451ce, run 10). The start holds no
# standard cell, so placement judges only the macros' places.

[frozen]
start = "signoff/frozen/erodium6_top.start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the top is rebuilt from changed RTL and keeps the outline, pin places, pin order and the places of its channels and SRAMs of release 2.0, so that the chip's floorplan holds"
