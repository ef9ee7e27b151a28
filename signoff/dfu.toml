# ==============================================================================
# dfu.toml  Sign-off configuration of the dfu level
# ==============================================================================

include = "signoff/dfu.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/dfu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dfu/base/6_final.odb"
gds   = "build/flow/results/asap7/dfu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Register file macro
# ------------------------------------------------------------------------------

# The kit's model of this macro has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfu_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
