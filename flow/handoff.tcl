# ==============================================================================
# handoff.tcl  Timing models, constraints, abstract and netlist
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# With several corners loaded, the fast model takes the slow corner's clock
# to output, which hides hold misses at the top, and the port delays count
# from a register chosen for all corners at once. Each session loads one.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 971 "handoff.tcl: load exactly one corner, not '$corner'"
}

read_db $::env(DFU_ODB)
source $::env(LAYER_PARASITICS_FILE)

set output $::env(DFU_HANDOFF)
file mkdir $output

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival,
# which the extraction gives, so it is read ahead of the constraints as
# sign-off reads it. write_sdc then names that register's clock pin as the
# reference pin of every port delay, which a timer reads as it is.
if {[env_var_exists_and_non_empty DFU_VIEW_SDC]} {
  if {[env_var_exists_and_non_empty DFU_SPEF]} {
    read_spef $::env(DFU_SPEF)
  } else {
    estimate_parasitics -placement
  }

  set ::clock_tree_built 1
  foreach file $::env(DFU_MODE_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  set written $::env(OBJECTS_DIR)/handoff_$::env(DFU_VIEW_SDC)
  write_sdc -no_timestamp $written
  set handle [open $written]
  set constraints [read $handle]
  close $handle

  # write_sdc gives neither the units of its values nor the analysis type,
  # which another timer need not share. The derates hold only with on-chip
  # variation.
  set time        [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  set capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
  set view [open $output/$::env(DFU_VIEW_SDC) w]
  puts $view "set_units -time $time -capacitance $capacitance"
  puts -nonewline $view $constraints
  puts $view "set_operating_conditions -analysis_type on_chip_variation"
  close $view
  exit
}

# ------------------------------------------------------------------------------
# Constraints and parasitics of the timing model
# ------------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into each of its arcs,
# and the top times its own driver as well. The functional constraints are
# read without their set_driving_cell lines.
set original [open $::env(DFU_SDC_FILE)]
set lines [split [read $original] \n]
close $original

set sdc_file $::env(OBJECTS_DIR)/handoff_$corner.sdc
set sdc [open $sdc_file w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $sdc

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[env_var_exists_and_non_empty DFU_SPEF]} {
  read_spef $::env(DFU_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name dfu_$corner -cell_name dfu $output/dfu_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist, once
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/dfu.lef
  write_verilog -remove_cells [find_physical_only_masters] $output/dfu.v
}
