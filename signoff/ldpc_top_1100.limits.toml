# Shared top with four decoder-core partitions, 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned 12,000 cells of the top's own; the bar is twice that, since synthesis settings alone move the count by half
cells = 24000

[limits]
# 3% static drop per rail, shared as 2.0% at the top and 1.0% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# The estimates of 3 mW per 256x64 and 5 mW per 256x128 macro at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram_256x64 = 3.3
fakeram_256x128 = 5.5

# Decoder clock at 1.1 GHz, functional mode
[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 0.909

# Transmit sample clock, 737.28 MHz, functional mode
[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 1.3563

# Register clock, functional mode
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty on every clock in every mode: hold, setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# LLR input from the demapper, valid/ready
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Decoded output, valid/ready
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Transmit sample pass-through
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Register port, request/acknowledge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Sustained throughput of four cores at eight iterations: 800 Mb/s at 1.0 GHz, scaled with the clock
[[goal]]
figure = "bench_info_mbps"
min = 880

# Longest iteration of a core
[[goal]]
figure = "bench_iteration_cycles"
max = 640

# The outline of the 1.0 GHz grade, so that this grade takes the same place
[[goal]]
figure = "die_area_um2"
max = 129600
