# ============================================================================
# erodium_channel_rev1.toml : release 1.5, metal revision 1 of erodium_channel laid out
# ============================================================================

include = "signoff/erodium_channel_rev1.limits.toml"
design = "build/eco/rev1/designs/erodium_channel_rev1.json"

[files]
synth = "build/erodium_channel_rev1/synth/synth.v"
def = "build/erodium_channel_rev1/final.def"
gds = "build/erodium_channel_rev1/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/erodium_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium_channel.shift.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bench runs the channel inside the whole chip
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Benches

# The channel alone under a bench of its own, which drives the register
# port as early as the channel pins allow
[[extra_bench]]
top = "erodium_channel_tb"
files = ["build/eco/rev1/tb/erodium_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=port"]

# The cases of three port faults, with the channel's request order
# checked, with the rest of the chip around the channel as in the design's
# bench
[[extra_bench]]
top = "erodium_tb"
files = ["build/eco/rev1/rtl/erodium_clock_mux.sv",
         "build/eco/rev1/rtl/erodium_sync.sv",
         "build/eco/rev1/rtl/erodium_reset_sync.sv",
         "build/eco/rev1/rtl/erodium_clocks.sv",
         "build/eco/rev1/rtl/erodium_ahb_slave.sv",
         "build/eco/rev1/rtl/erodium_bus_bridge.sv",
         "build/eco/rev1/rtl/erodium_regs.sv",
         "build/eco/rev1/rtl/erodium_shot_sequencer.sv",
         "build/eco/rev1/rtl/erodium_sram_512x64.sv",
         "build/eco/rev1/rtl/erodium_result_buffer.sv",
         "build/eco/rev1/rtl/erodium_statistics.sv",
         "build/eco/rev1/rtl/erodium_dac_interface.sv",
         "build/eco/rev1/rtl/erodium_top.sv",
         "build/eco/rev1/tb/erodium_tb.sv",
         "tb/erodium_request_order.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=settle_codes", "+test=walk_close", "+test=late_shift"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and are stitched into chains in the layout flow; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register bus addresses 32-bit words, so its two lowest address bits select nothing"

# Port budgets, measured on the built top over the four channels and the
# three corners; the constraints hold a window for each corner, and each
# limit below is the one that every corner's window covers

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.05, 2.65]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk_smp"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.10, 2.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "shot*"
modes = ["func"]
input_ns = [0.10, 2.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.10, 2.25]
output_ns = [-0.25, 5.00]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "gate*"
modes = ["func"]
input_ns = [0.10, 2.25]
output_ns = [-0.25, 5.00]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "outcome*"
modes = ["func"]
output_ns = [-0.25, 5.00]
load_ff = 20

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [-0.25, 5.00]
load_ff = 20

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.10, 2.25]
output_ns = [-0.25, 5.00]
driver = "sg13g2_buf_2"
load_ff = 20

# In shift mode every pin faces top registers or lockup latches on scan_clk

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.00, 2.10]
output_ns = [-0.20, 12.00]
driver = "sg13g2_buf_2"
load_ff = 20

# Floorplan of release 1.1 (commit 62451ce, run 10). The start holds no
# standard cell, so placement judges only the macros' places.

[frozen]
start = "signoff/frozen/erodium_channel.start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the channel is rebuilt from changed RTL and keeps the outline, pin places, pin order and SRAM places of release 1.1, on which the top's floorplan stands"
