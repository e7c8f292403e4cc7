# Ajuga-TRK limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[timing]
max_delay_ns = 8.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "port_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Antenna samples, west
[[timing.port]]
name = "ant*"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]

# Dump stream, east
[[timing.port]]
name = "dump_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.4]

# Register port, north
[[timing.port]]
name = "port_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan, south
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput of the 40,000-cycle workload
# LANES is 8, the size that the first synthesis called for, and the specification halves the
# channels at 8 lanes: 16 per engine, 32 in all.
[[goal]]
figure = "bench_channels"
min = 32

[[goal]]
figure = "bench_dropped_blocks"
max = 0

[[goal]]
figure = "bench_busy_pct"
min = 60.0
max = 72.0

# Outline
[[goal]]
figure = "die_area_um2"
max = 7000000
