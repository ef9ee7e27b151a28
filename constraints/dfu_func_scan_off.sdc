# ==============================================================================
# dfu_func_scan_off.sdc  Functional mode with the scan enable held off
# ==============================================================================

# Read after dfu_func.sdc for sign-off. The flow leaves scan_en free, so that
# the shift paths get their hold repair; in functional operation it is held
# at 0, and it switches only in test, where the shift mode times it.
set_case_analysis 0 [get_ports scan_en]
