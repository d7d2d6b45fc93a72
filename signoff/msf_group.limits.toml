# Akaroa-MSF output-group partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                    # ceiling: twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 2.0                # this level's share of the 3% static drop; the top holds 1.0

[routing]
top_layer = "Metal5"             # partitions route on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                  # 125 MHz functional
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 20.0                 # 50 MHz scan on the same pin
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: a rectangle 1.3 times as tall as wide at 62% utilization, 1,079.04 x 1,402.38 um
[[goal]]
figure = "die_area_um2"
max = 1513300
