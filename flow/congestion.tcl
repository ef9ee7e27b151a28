# ==============================================================================
# congestion.tcl  Global route of the placed design, overflow by layer
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
