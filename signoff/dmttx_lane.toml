# ==============================================================
# dmttx_lane.toml   Sign-off of the lane at 800 MHz
# ==============================================================

include  = ["signoff/dmttx_lane.limits.toml", "signoff/dmttx_lane.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dmttx_lane.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------
# The grade is set here, because make exports SPEED_GRADE=900 to every
# command that it runs.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "800" }

# --------------------------------------------------------------
# Power on the workload, 15% below the release without clock gates
# --------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 66.0

# The mends of releases 2.3 and 2.4, each undone in turn
[[fault]]
patch = "tests/faults/swap_moves_rows.patch"
fails = "bench:run/test=swap"

[[fault]]
patch = "tests/faults/restart_drops_new_stream.patch"
fails = "bench:run/test=stop_restart"

[[fault]]
patch = "tests/faults/stop_drops_row.patch"
fails = "bench:run/test=pause"

[[fault]]
patch = "tests/faults/pad_after_512.patch"
fails = "bench:run/test=pause"

[[fault]]
patch = "tests/faults/read_waits_for_b.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_falls_between_edges.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reserve_without_skew.patch"
fails = "bench:run/test=swap"
