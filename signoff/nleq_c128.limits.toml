kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis: the context bank's figure on its 128x64 register files
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# Clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Input stream from carrier recovery
[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.578]

# Output stream to the soft demapper
[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

# Reset and scan
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Full-load throughput
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline of the 128-context derivative: 3:2 at 54% utilization, about 149.3 x 99.5 um
[[goal]]
figure = "die_area_um2"
max = 15100
