# ============================================================================
# erodium150_channel.toml : channel partition at 150 MHz, budgets
# ============================================================================

include = "signoff/erodium150_channel.limits.toml"
design = "designs/erodium150_channel.json"

[files]
synth = "build/erodium150_channel/synth/synth.v"
def = "build/erodium150_channel/final.def"
gds = "build/erodium150_channel/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/erodium150_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erodium150_channel.shift.sdc"]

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
files = ["tb/erodium_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=port"]

# The DAC clock's stop at a sample reset, met at each of the four divider
# phases with a word loading, and the cases of three port faults with the
# channel's request order checked, with the rest of the chip around the
# channel as in the design's bench, which already has twelve runs
[[extra_bench]]
top = "erodium_tb"
files = ["rtl/erodium_clock_mux.sv",
         "rtl/erodium_sync.sv",
         "rtl/erodium_reset_sync.sv",
         "rtl/erodium_clocks.sv",
         "rtl/erodium_ahb_slave.sv",
         "rtl/erodium_bus_bridge.sv",
         "rtl/erodium_regs.sv",
         "rtl/erodium_shot_sequencer.sv",
         "rtl/erodium_sram_512x64.sv",
         "rtl/erodium_result_buffer.sv",
         "rtl/erodium_statistics.sv",
         "rtl/erodium_dac_interface.sv",
         "rtl/erodium_top.sv",
         "tb/erodium_tb.sv",
         "tb/erodium_request_order.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=dac_stop", "+test=settle_codes", "+test=walk_close", "+test=late_shift"]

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

# Port budgets measured on the grade's built top over the four channels and
# the three corners; the constraints hold a window for each corner, and
# each limit below is the one that every corner's window covers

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
input_ns = [0.10, 1.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "shot*"
modes = ["func"]
input_ns = [0.10, 1.80]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.10, 1.80]
output_ns = [-0.25, 3.00]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "gate*"
modes = ["func"]
input_ns = [0.10, 1.80]
output_ns = [-0.25, 3.00]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "outcome*"
modes = ["func"]
output_ns = [-0.25, 3.00]
load_ff = 20

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [-0.25, 3.00]
load_ff = 20

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.10, 1.80]
output_ns = [-0.25, 4.20]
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

# Outline at the grade's RTL freeze: 870 um wide and 292 rows, 1111.32 um
# tall, from the synthesized area at 66% starting utilization

[[goal]]
figure = "die_area_um2"
max = 966849
