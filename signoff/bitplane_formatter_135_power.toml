# ----------------------------------------------------------------------
# bitplane_formatter_135_power.toml
# Sign-off configuration of release 1.5, power recovery
# ----------------------------------------------------------------------

# The grade's locked limits, unchanged, and a power goal of its own
include = "signoff/bitplane_formatter_135.limits.toml"
name    = "bitplane_formatter_135-power"
design  = "design_135_power.json"

# lclk is fclk divided by two with its rising edges aligned, and every path
# between them is timed
related_clocks = [["fclk", "lclk"]]

[files]
synth = "build/power/synth/bitplane_formatter.v"
def   = "build/flow-bitplane_formatter_135/results/ihp-sg13g2/bitplane_formatter/power/6_final.def"
gds   = "build/flow-bitplane_formatter_135/results/ihp-sg13g2/bitplane_formatter/power/6_final.gds"

# ----------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------

# Release 1.5 is laid out again from its own synthesis on the grade's
# floorplan, so placement and routing are free, but the chip sees the
# footprint and pins of release 1.1.
[frozen]
start  = "build/flow-bitplane_formatter/results/ihp-sg13g2/bitplane_formatter/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.1 and 1.4: same ports, pin shapes, pin order, die and core"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# 8% below release 1.4's 47.4 mW on the same workload at the typical corner
[[goal]]
figure = "power_mw"
max    = 43.6

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The constraint files are those of release 1.0, read with the grade's
# periods and bounds
[[mode]]
name = "func"
sdc  = ["constraints/bitplane_formatter_func.sdc"]
vars = { BITPLANE_GRADE = "135" }

[[mode]]
name = "shift"
sdc  = ["constraints/bitplane_formatter_shift.sdc"]
vars = { BITPLANE_GRADE = "135" }

# ----------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------

# clocks and resets carry no data budget
[[timing.port]]
name    = "*clk"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name    = "rst_*"
driver  = "sg13g2_buf_4"
load_ff = 20

# scan ports, timed on tclk
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# every other port in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# Over 10,000 cells the deck's extra rules run as at a release: left out.
# They take over an hour on one core each at this size.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n", "rst_reg_n"]
reason = "each reset port is synchronised in every clock that observes it, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray", "u_pixel_fifo.marker_toggle",
          "u_pixel_fifo.overflow_toggle", "u_register_file.request", "u_register_file.acknowledge"]
reason = "Gray pointers of the pixel FIFO, toggles of its events and the levels of the four-phase register handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_pixel_fifo.entries"]
reason = "a FIFO word is read only after the synchronised write pointer shows it written, and it is not written again before the synchronised read pointer has passed it"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.hold_address", "u_register_file.hold_write", "u_register_file.hold_wdata"]
reason = "held from the start of a request until its acknowledge has been seen low, and taken in fclk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.read_data"]
reason = "loaded before the acknowledge rises and held until the synchronised request falls; taken in rclk only after the synchronised acknowledge"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
