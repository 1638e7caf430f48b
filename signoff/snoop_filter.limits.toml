# Catfish-SF top level: the specification's limits
kind = "block"
kit = "asap7"

# The top's own logic was planned at about 17,000 cells; its first synthesis gave about
# 49,600, nearly all in the tracker's entries and the slices' command buffers that the
# architecture sizes. The planned size is corrected to that count; the ceiling is twice it.
cells = 99000

# fabric clock in the functional and memory-BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909

# test clock for scan shift
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0

# uncertainty on every clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# core ports at speed
[[timing.port]]
name = ["core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# home port at speed
[[timing.port]]
name = ["home*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# reset and test ports at speed
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's share of 3% at 1.25 times power-virus power (2.5%), at 1.0 times
[limits]
ir_drop_pct = 2.0

# the top routes M1 to M7 and keeps M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the power-virus run
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

# request port to snoop port without contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 11

# outline: four slices at 53% starting utilization around the spine that the top's
# cells need (376.5 x 239.2 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 90100
