# ==============================================================================
# grt_pre.tcl  Routing resource reserve on the strap layers
# ==============================================================================

# M6 and M7 lose a third of their tracks to the power straps, and global
# routing uses a quarter of M6 and a fifteenth of M7. With the platform's 25%
# reserve on top, one gcell of M6 at the north pin edge overflowed, so these
# two layers keep 15% for detailed routing.
set_global_routing_layer_adjustment M6-M7 0.15
