# ==============================================================================
# ir_report.tcl  Static drop estimate at the slow corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)
read_sdc $::env(DFU_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Each register file macro draws 2 mW, which its Liberty view does not give
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  }
}

report_power -corner slow

# Fed at every M7 strap, as the block pins are
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
