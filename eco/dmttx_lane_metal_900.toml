# ==============================================================
# dmttx_lane_metal_900.toml   Sign-off of release 2.2 at 900 MHz
# ==============================================================

include  = ["signoff/dmttx_lane.limits.toml", "signoff/dmttx_lane.common.toml"]
name     = "dmttx_lane-metal-900"
design   = "build/metal/src/design_900.json"
patience = 3

# The patched copy of the sources and its synthesis are the reference;
# the layout is release 2.1's with the change made in metal.
[files]
synth = "build/metal/synth/dmttx_lane.v"
def   = "build/metal/final/final.def"
gds   = "build/metal/final/final.gds"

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

# --------------------------------------------------------------
# Change in metal alone
# --------------------------------------------------------------
# Release 2.1's final layout is the start, as DEF, since the sign-off
# tools cannot read the layout tool's database. Every connection to a
# cell pin is a VIA12 enclosed on M1, so M1 changes wherever a spare cell
# is connected, and no layer is held.

[frozen]
start = "build/flow/final/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
