# Cornflower-FTRK limits, revision A

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the 33,000-cell estimate
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Pixel input, core clock
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Configuration input, fabric clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Track-record output, fabric clock
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Matcher throughput
[[goal]]
figure = "bench_batch_cycles_max"
max = 280

[[goal]]
figure = "bench_band_corners_per_lane"
min = 64

# Outline at RTL freeze: a 3:2 core sized for 53% starting utilization of the
# frozen netlist (core 2,517.6 x 1,678.3 um, die 4.3167 mm2), held within 1%
[[goal]]
figure = "die_area_um2"
min = 4273000
max = 4360000
