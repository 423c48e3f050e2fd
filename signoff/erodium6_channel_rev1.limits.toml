# Erodium-RDO six-tone derivative, channel partition, metal revision 1: limits from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 80000                      # twice the corrected estimate of 39,700 at TONES = 6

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
