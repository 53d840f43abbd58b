# ==============================================================
# dmttx_lane_eco.toml   Sign-off of the clip counter ECO
# ==============================================================

include  = "signoff/dmttx_lane.limits.toml"
name     = "dmttx_lane-eco"
design   = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/dmttx_lane.v"
def   = "build/eco/final/final.def"
gds   = "build/eco/final/final.gds"

# --------------------------------------------------------------
# Frozen: release 1.1's routed database
# --------------------------------------------------------------

[frozen]
start  = "build/flow/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cyclic_prefix.clip_count*", "u_cyclic_prefix.clip_flags_q*", "u_lane_regs.clip_count_q*",
          "u_lane_regs.clip_clear*"]
reason = "the 69 registers of the clip counter are new sinks of the core tree, each on a leaf net near it"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 516

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Macros (kit macros with the project's behavioural models)
# --------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# --------------------------------------------------------------
# Clip count run of the patched testbench, beyond the twelve runs
# that design.json lists
# --------------------------------------------------------------

[[extra_bench]]
top       = "dmttx_lane_tb"
files     = ["build/eco/src/tb/host_lane_driver.sv", "build/eco/src/tb/axi_lite_master.sv",
             "build/eco/src/tb/dac_checker.sv", "build/eco/src/tb/dmttx_lane_tb.sv"]
inc       = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=clip"]

# --------------------------------------------------------------
# Scan, inserted after synthesis
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# --------------------------------------------------------------
# Power on the workload, 15% below the release without clock gates
# --------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 66.0

# --------------------------------------------------------------
# Structure and crossings
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[31]"]
reason = "no register of the map holds bit 31; the port keeps the AXI4-Lite data width"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches of the scan chain at each passage from one clock domain to the next, open while the launching clock is low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_read*.rd_gray_q", "u_lane_read*.rd_ready_q", "u_lane_rx*.wr_gray_q", "u_lane_rx*.wr_ready_q"]
reason = "Gray-coded elastic pointers and the elastic reset handshake levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n", "hrx*_rst_n"]
modes  = ["func"]
reason = "reset ports, asserted asynchronously and released through two-stage synchronizers in every domain that they clear"
