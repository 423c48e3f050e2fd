# Erodium-RDO top level, 150 MHz grade: limits from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # twice the top's own estimate of 20,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 6.666                  # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_dac"                   # clk_smp divided by four
modes = ["func"]
period_ns = 26.664
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "dac_clk"                   # forwarded to the bias DACs
modes = ["func"]
period_ns = 26.664
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports in functional mode

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.6, 3.0]              # valid 0.6 to 3.0 ns after clk_smp at the clock pin
against = "pin"

[[timing.port]]
name = "seq*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [-2.0, 14.0]           # 14 ns setup, 2 ns hold at the forwarded clock
against = "pin"
load_ff = 50

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

# Ports in scan shift mode

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Goals

[[goal]]
figure = "die_area_um2"            # 7 mm2 in all
max = 7000000

[[goal]]
figure = "bench_max_outcome_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_fit_cycles"    # one sensor in 64 cycles at most
max = 64
