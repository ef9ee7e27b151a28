# ==============================================================================
# parasitics.tcl  Layer resistance and capacitance for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at the stack's average of 51 ohm/um. The tree
# is routed on M5, which has 19.
set_wire_rc -clock -layer M5
