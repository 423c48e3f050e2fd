# ============================================================================
# erodium_channel.toml : channel partition implementation and budgets
# ============================================================================

include = "signoff/erodium_channel.limits.toml"
design = "designs/erodium_channel.json"

[files]
synth = "build/erodium_channel/synth/synth.v"
def = "build/erodium_channel/final.def"
gds = "build/erodium_channel/final.gds"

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

# Port budgets, from the top's floorplan and the clock split of 1.1 ns from
# the clk_smp port to the channel pins and 1.7 ns inside the channel, at the
# slow corner. The converter's data is valid 0.6 to 3.0 ns after clk_smp at
# the top's pin; less 1.1 ns of top tree and plus 0.1 to 0.3 ns of port
# buffers, that is -0.4 to 2.2 ns at this pin. Every other pin faces a top
# register on the same mean clock arrival. The longest route, 3.4 ns from
# channel 0 to the east end of the band, fits in half the period, and port
# registers lie within 0.3 ns of the mean.

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [-0.4, 2.2]
against = "pin"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk_smp"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "shot*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [-0.3, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "gate*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [-0.3, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "outcome*"
modes = ["func"]
output_ns = [-0.3, 4.0]
load_ff = 20

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [-0.3, 4.0]
load_ff = 20

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [-0.3, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# In shift mode every pin faces top registers or lockup latches on scan_clk,
# with the top's own shift budget of 10 ns

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20
