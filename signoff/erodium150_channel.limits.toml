# Erodium-RDO channel partition, 150 MHz grade: limits from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the estimate of 28,000

[limits]
ir_drop_pct = 1.5                  # the channel's share of 3% per rail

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
name = "scan_clk"                  # on the clk_smp pin in shift mode
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
