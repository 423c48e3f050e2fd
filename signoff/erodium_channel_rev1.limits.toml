# Erodium-RDO channel partition, metal revision 1: limits from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the estimate of 28,000 (TONES = 6 planned; 4 built)

[limits]
ir_drop_pct = 1.5                  # the channel's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "scan_clk"                  # on the clk_smp pin in shift mode
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 870 um wide, height from the synthesized area at
# 66% starting utilization (963,560 um2 at TONES = 4)

[[goal]]
figure = "die_area_um2"
max = 964000
