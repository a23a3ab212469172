# orc_tile_lp.limits.toml: the specification's limits for the search tile, low-power derivative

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

# Outline of the 115 MHz build, kept so that the derivative drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max    = 1549100

# Power on the reference frame at the typical corner, 15% below the 21.82 mW
# of the release 1.3 tile
[[goal]]
figure = "power_mw"
max    = 18.5
