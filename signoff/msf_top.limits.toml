# Akaroa-MSF top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                    # ceiling: twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                # this level's share of the 3% static drop; each partition holds 2.0

[routing]
top_layer = "TopMetal2"          # TopMetal2 carries only the grid and the clock tree's trunks
top_supply_layer = "TopMetal2"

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

# Ingress links, north edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# Egress ready is an input, so it comes before the other egress ports
[[timing.port]]
name = "out_ready*"
modes = ["func"]
input_ns = [0.0, 3.2]

# Egress links, west and east edges
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

# AHB-Lite slave, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Sustained workload: every egress link busy under full admissible load
[[goal]]
figure = "bench_egress_throughput_pct"
min = 99.5

# Unicast cell into an idle output: first word out within 36 cycles of its arrival
[[goal]]
figure = "bench_first_word_latency_max"
max = 36

# Outline at RTL freeze: two partition columns and rows with 40 um channels, the top band and the south strip,
# 2,258.88 x 3,636.36 um
[[goal]]
figure = "die_area_um2"
max = 8214200
