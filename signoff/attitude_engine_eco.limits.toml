# Attitude engine after the power floor ECO: the specification's limits, as before the ECO
kind = "block"
kit = "ihp-sg13g2"

# Planned size with two lanes, corrected from the first synthesis counts; the
# early estimate was about 31,000
cells = 62000

[limits]
# 2% per rail at 1.25 times full-load power, and static drop scales with current
ir_drop_pct = 1.6

[timing]
# Crossings and asynchronous inputs are bounded by one core clock period
max_delay_ns = 7.3

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Port budgets in functional mode
[[timing.port]]
name = ["dump_*", "nco_*", "epoch_strobe"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "state_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test and other pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Every pin during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Power and IR drop over the filter window of the full-load run
[power]
mode = "func"
workload = "test=full_load"
from_ns = "filter_start_ns"
to_ns = "filter_end_ns"

# Filter throughput with two lanes at full load
[[goal]]
figure = "bench_filter_cycles"
max = 40000

# Outline at RTL freeze: 52% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 3990000
