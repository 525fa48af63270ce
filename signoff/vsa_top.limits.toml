# ------------------------------------------------------------------
# vsa_top.limits.toml: specification limits of the assembler top
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"
cells = 22000                      # twice the planned 11,000 of its own

[limits]
ir_drop_pct = 2.0                  # share of the 3% per rail

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5                 # encoder, resets and crossings

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "fl_clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "fl_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# frame link
[[timing.port]]
name      = "fl_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AHB-Lite
[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# volume output
[[timing.port]]
name      = "vo_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

# scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# clocks, resets, encoder and scan
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[goal]]
figure = "bench_cycles_per_frame"
max    = 2600

# die outline, fixed at RTL freeze: bounding box 3,336.00 x 3,199.14 um
# (notch 1,334.40 x 1,599.36 um, 8.54 mm2 of L)
[[goal]]
figure = "die_area_um2"
max    = 10672400
