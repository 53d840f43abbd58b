# ==============================================================
# dmttx_lane.limits.toml   Specification limits of the lane
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["core"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["axi"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# 175 MHz + 100 ppm
[[timing.clock]]
name           = ["hrx0", "hrx1", "hrx2", "hrx3"]
modes          = ["func"]
period_ns      = 5.713
uncertainty_ns = [0.010, 0.1714]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

# scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

[[timing.port]]
name     = ["hrx*_data", "hrx*_valid"]
modes    = ["func"]
input_ns = [0.0, 2.57]

[[timing.port]]
name      = ["axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
input_ns  = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# --------------------------------------------------------------
# Power and routing
# --------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram7_64x28    = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"
max    = 36.0

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# 184.14 x 115.02 um core (1.6:1) at 52% utilization, 1.62 um margin

[[goal]]
figure = "die_area_um2"
max    = 22160
