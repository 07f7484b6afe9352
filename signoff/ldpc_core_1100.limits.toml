# Decoder-core partition, 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned 27,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 54000

[limits]
# 3% static drop per rail, shared as 1.0% in the partition and 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# The estimate of 3 mW per 256x64 macro at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram_256x64 = 3.3

# Decoder clock at 1.1 GHz, functional mode
[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 0.909

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty on every clock in every mode: hold, setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# The outline of the 1.0 GHz grade, so that this grade takes the same place
[[goal]]
figure = "die_area_um2"
max = 23400
