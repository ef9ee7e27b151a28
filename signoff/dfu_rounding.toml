# ==============================================================================
# dfu_rounding.toml  Sign-off configuration of the rounding-mode ECO revision
# ==============================================================================

include  = "signoff/dfu.limits.toml"
name     = "dfu-rounding"
design   = "eco/design.json"
patience = 4

[vars]
flow = "build/flow"

# ------------------------------------------------------------------------------
# Files from the ECO
# ------------------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, which equivalence
# compares with the layout
[files]
synth = "$flow/results/asap7/dfu/rounding/1_2_yosys.v"
odb   = "$flow/results/asap7/dfu/rounding/6_final.odb"
gds   = "$flow/results/asap7/dfu/rounding/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "$flow/results/asap7/dfu/repair/6_final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["_57631_", "_57632_", "_57633_", "_57636_", "_57637_", "_57638_",
          "_57639_", "_57640_", "_57641_", "_57642_", "_57643_", "_57644_",
          "_60445_"]
reason = "the ECO removes the thirteen gates of the old increment cone that feed nothing else"

# At most 300 instances added or moved, and no new flop
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Workload power at SS with the macro clocks gated (release 1.1: 120.9 mW)
[[goal]]
figure = "power_mw"
max    = 55.0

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
sdc  = ["constraints/dfu_func.sdc", "constraints/dfu_func_scan_off.sdc"]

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

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bus.request"]
reason = "AHB request into the clk side, two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.acknowledge"]
reason = "acknowledge back to the hclk side, two flops"

[[crossing]]
scheme = "qualified"
from   = ["bus.address", "bus.write", "bus.write_data"]
reason = "held while the request is high, taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["registers.read_data", "registers.error"]
reason = "held while the acknowledge is high, taken only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable, low in functional operation, and in test changed only in the first half of a cycle of both clocks, which shift times against each"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "word registers ignore the byte offset, NONSEQ and SEQ are alike, and burst and protection are not used"
