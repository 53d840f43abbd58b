# ==============================================================
# dmttx_lane.common.toml   Macros and structure of every configuration
# ==============================================================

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
# Scan, inserted after synthesis
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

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
reason = "reset ports into two-stage synchronizers in every domain that they clear; each synchronized reset falls at the first clock edge after its port falls, through a flip-flop without reset that holds it high until that edge, and rises at the second edge after its port rises"
