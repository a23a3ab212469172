# orc_tile_125.limits.toml: the specification's limits for the search tile, 125 MHz grade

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

# Core clock, 125 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.00
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline of the 115 MHz grade, kept so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max    = 1549100

# Cell area no larger than the kit-update tile's 460,584 um2 in the same outline
[[goal]]
figure = "cell_area_um2"
max    = 460600
