# ==============================================================================
# grt_pre.tcl  Layer reserve and scan enable before global route
# ==============================================================================

# M6 and M7 lose a third of their tracks to the power straps, and global
# routing uses a quarter of M6 and a fifteenth of M7. With the platform's 25%
# reserve on top, one gcell of M6 at the north pin edge overflowed, so these
# two layers keep 15% for detailed routing.
set_global_routing_layer_adjustment M6-M7 0.15

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# Global-route parasitics put the slews of long high-fanout nets 8 to 22%
# under the final extraction (a clock gate enable at 309 ps, extracted at
# 338 ps). Repair after global routing therefore aims 25% under the slew
# limit and 20% under the capacitance limit, so that the routed layout meets
# both at every corner.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN)  20

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The flow times scan_en as a free clk input, so that the shift paths get hold
# repair. Its setup to the 6,000 scan flops and clock gates at 900 MHz is no
# real path: scan_en is held at 0 in functional operation, as the func mode of
# sign-off states by case analysis, and switches only at the 100 MHz shift
# rate. Left in, it took the repair at global route.
set_false_path -setup -from [get_ports scan_en]
