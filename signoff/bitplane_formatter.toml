# ----------------------------------------------------------------------
# bitplane_formatter.toml
# Sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/bitplane_formatter.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/bitplane_formatter.v"
def   = "build/flow-bitplane_formatter/results/ihp-sg13g2/bitplane_formatter/base/6_final.def"
gds   = "build/flow-bitplane_formatter/results/ihp-sg13g2/bitplane_formatter/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bitplane_formatter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bitplane_formatter_shift.sdc"]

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
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
