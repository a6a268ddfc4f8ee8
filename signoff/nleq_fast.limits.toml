kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis, scaled from 1.125 GHz to 1.25 GHz
[power]
macro_mw.fakeram_256x64 = 4.44
macro_mw.fakeregfile_64x64 = 3.33

# Clock: the 1.25 GHz grade, with shift at 100 MHz as in the base grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Input stream from carrier recovery: 65% of the period
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.520]

# Output stream to the soft demapper: 45% of the period
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# Reset and scan: 50% of the period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Shift mode: the scan environment of the base grade
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Full-load throughput: two symbols per cycle, 2.5 symbols per ns at 800 ps
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline of the base grade, 161.028 x 107.190 um
[[goal]]
figure = "die_area_um2"
max = 17261
