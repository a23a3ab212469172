# orc_top_125.limits.toml: the specification's limits for the top level, 125 MHz grade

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

# Core clock, 125 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.00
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

# Point stream: the delay outside is wire and logic of the neighbours, which
# the faster clock does not shorten, so it stays at 5.65 ns
[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]

# Label stream, 3.9 ns outside as in the 115 MHz grade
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

# Reference frame, from first point accepted to end record sent, in cycles
[[goal]]
figure = "bench_frame_cycles"
max    = 300000

# Outline of the 115 MHz grade, kept so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max    = 7873000

# Own cell area no larger than the kit-update top's 518,423 um2 in the same outline
[[goal]]
figure = "cell_area_um2"
max    = 518500
