# wta_top: top level with eight wta_port partitions and 24 SRAMs
kind = "block"
kit = "asap7"
cells = 78600                  # ceiling: twice the planned 39,300 own cells

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx*_clk"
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

# MAC streams, south edge
[[timing.port]]
name = "rx*_t*"
modes = ["func"]
input_ns = [0.0, 1.15]

# host streams, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# time of day, west edge
[[timing.port]]
name = "tod_ns"
modes = ["func"]
input_ns = [0.0, 3.2]

[[goal]]
figure = "bench_engine_mpps"   # FIGURE engine_mpps, saturation run
min = 894

[[goal]]
figure = "bench_dropped_descriptors"   # FIGURE dropped_descriptors, workload run
max = 0

# Outline from the partition row, bank row and engine band, 610.254 x 298.890 um, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 182399
