# Catfish-SF slice partition: the specification's limits
kind = "block"
kit = "asap7"

# about 26,000 cells planned; a ceiling of twice that
cells = 52000

# fabric clock in the functional and memory-BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909

# test clock for scan shift, on the same port
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0

# uncertainty on every clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# the slice's share of 3% at 1.25 times power-virus power (0.5%), at 1.0 times
[limits]
ir_drop_pct = 0.4

# slices route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline: 163.2 x 108.8 um, 1.5:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17800
