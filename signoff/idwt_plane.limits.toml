# idwt_plane: one plane partition, hardened and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[timing]
max_delay_ns = 8.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline fixed at RTL freeze: die 1675.68 x 1368.36 um
[[goal]]
figure = "die_area_um2"
min = 2292933
max = 2292934
