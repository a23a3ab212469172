# orc_top_lp.limits.toml: the specification's limits for the top level, low-power derivative

kind = "block"
kit  = "ihp-sg13g2"

# Own cells: a ceiling of twice the 14,000 planned
cells = 28000

# Static drop: 3% a rail, shared with the tile
[limits]
ir_drop_pct = 1.5

# Signals to TopMetal1, power adds TopMetal2
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 115 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

# Register-port clock, 25 MHz, asynchronous
[[timing.clock]]
name           = ["rp_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name           = ["clk", "rp_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Point stream, 65% outside
[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]

# Label stream
[[timing.port]]
name      = ["lb_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Register port
[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every other port, and every port in shift: 40% of its clock, as the register port
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Reference frame, from first point accepted to end record sent: the bound at
# 4 query contexts, which is tighter than the 500,000 at 2
[[goal]]
figure = "bench_frame_cycles"
max    = 300000

# Outline of the 115 MHz build, kept so that the derivative drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max    = 7873000

# Power of the whole block on the reference frame at the typical corner, each
# tile counted at its own run's figure, 15% below the 112.96 mW of release 1.3
[[goal]]
figure = "power_mw"
max    = 96.0
