# Views, modes and schemes of the block, shared by every run of either layout

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["views/fakeram7_256x256_model.sv"]

[[macro]]
name = "slink_phy"
lef = "views/slink_phy.lef"
lib = { slow = "views/slink_phy_ss.lib", typical = "views/slink_phy_tt.lib", fast = "views/slink_phy_ff.lib" }
model = ["views/slink_phy_model.sv"]

# The PHY views are written by scripts/make_phy_views.py, which make
# phy-views runs again before each sign-off

[[rebuilt]]
committed = "views/slink_phy.lef"
built = "build/phy_views/slink_phy.lef"

[[rebuilt]]
committed = "views/slink_phy_*.lib"
built = "build/phy_views/slink_phy_*.lib"

# Lane pins go straight to the PHYs

[[timing.analog_port]]
name = ["lane_left_*", "lane_right_*"]
reason = "differential sensor lanes end at the PHY lane pins and carry no digital timing"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers/settings_request*", "u_registers/settings_ack*", "u_registers/copy_wanted*", "u_registers/snapshot_request*", "u_registers/snapshot_ack*"]
reason = "request, acknowledge and core-active flags of the four-phase handshakes between clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers/ring_settings*", "u_registers/core_snapshot*"]
reason = "settings and counter snapshots held stable while their request is high, loaded after the synchronized request"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added in the layout; the RTL declares the ports and ties scan_out low"
