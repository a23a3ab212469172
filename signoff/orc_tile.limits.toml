# orc_tile.limits.toml: the specification's limits for the search tile

kind = "block"
kit  = "ihp-sg13g2"

# Own cells: a ceiling of twice the 17,000 planned
cells = 34000

# Static drop: 3% a rail, shared with the top
[limits]
ir_drop_pct = 1.5

# Signals and power to TopMetal1
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline at 52% starting utilization, fixed at RTL freeze: 1,705.92 x 908.04 um
[[goal]]
figure = "die_area_um2"
max    = 1549100
