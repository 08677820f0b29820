# wta_port: port partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 42400                  # ceiling: twice the planned 21,200 cells (QUEUE_DEPTH 16)

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline from 57% starting utilization, 53.082 x 106.380 um, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5647
