# Shared top with four decoder-core partitions: the specification's limits
kind = "block"
kit = "asap7"

# Planned 12,000 cells of the top's own; the bar is twice that, since synthesis settings alone move the count by half
cells = 24000

[limits]
# 3% static drop per rail, shared as 2.0% at the top and 1.0% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

# Decoder clock, functional mode
[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 1.0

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

# Sustained throughput of four cores at eight iterations
[[goal]]
figure = "bench_info_mbps"
min = 800

# Longest iteration of a core
[[goal]]
figure = "bench_iteration_cycles"
max = 640

# Outline at RTL freeze: four partitions at 54%, channels of at most 12 um, the north band
[[goal]]
figure = "die_area_um2"
max = 129600
