# ==============================================================
# dmttx_lane_900.toml   Sign-off of the lane at 900 MHz
# ==============================================================

include  = ["signoff/dmttx_lane.limits.toml", "signoff/dmttx_lane.common.toml"]
name     = "dmttx_lane-900"
design   = "design_900.json"
patience = 3

[files]
synth = "build/flow/synth/dmttx_lane.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "900" }

# --------------------------------------------------------------
# Periods of the grade
# --------------------------------------------------------------
# The limits bound every clock by its 800 MHz period, so these goals
# hold the timed periods to the 900 MHz grade.

[[goal]]
figure = "period_ns"
max    = 1.1111

[[goal]]
figure = "period_core_clk_ns"
max    = 1.1111

[[goal]]
figure = "period_axi_clk_ns"
max    = 2.2222

[[goal]]
figure = "period_hrx0_clk_ns"
max    = 5.078

[[goal]]
figure = "period_hrx1_clk_ns"
max    = 5.078

[[goal]]
figure = "period_hrx2_clk_ns"
max    = 5.078

[[goal]]
figure = "period_hrx3_clk_ns"
max    = 5.078

# --------------------------------------------------------------
# Power on the workload
# --------------------------------------------------------------
# The 800 MHz goal of 66.0 mW scaled by 9/8, all but the 15 mW that the
# limits fix for the macros and the 1.32 mW of leakage

[[goal]]
figure = "power_mw"
max    = 72.2
