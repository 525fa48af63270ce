# ------------------------------------------------------------------
# vsa_part.limits.toml: specification limits of the hardened partition
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"
cells = 28000                      # twice the planned 14,000

[limits]
ir_drop_pct = 1.0                  # share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5                 # resets and asynchronous inputs

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# partition outline, fixed with the die at RTL freeze: 960.00 x 1,474.20 um
[[goal]]
figure = "die_area_um2"
max    = 1415300
