# ==============================================================
# dmttx_lane_metal.toml   Sign-off of release 2.2 at 800 MHz
# ==============================================================

include  = ["signoff/dmttx_lane.limits.toml", "signoff/dmttx_lane.common.toml"]
name     = "dmttx_lane-metal"
design   = "build/metal/src/design.json"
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
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "800" }

# --------------------------------------------------------------
# Power on the workload, as release 2.1
# --------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 66.0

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

# --------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------
# The faults of the clip interrupt are planted at 800 MHz alone, since
# the grade changes nothing that they test.

[[fault]]
patch = "tests/faults/axi_reset_clears_clip.patch"
fails = "bench:run/test=resets"
