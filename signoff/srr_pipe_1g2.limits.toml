kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeregfile_128x64 = 1.8 }

[[timing.clock]]
name = ["tclk"]
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 11101
