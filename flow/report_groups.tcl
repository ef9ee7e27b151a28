# ==============================================================================
# report_groups.tcl  Setup and hold slack by path group
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)

# Extracted parasitics, one file a corner, where the layout is routed. They
# are read ahead of the constraints, because the constraints choose the port
# budgets' reference register from the clock arrivals that they give, as
# sign-off does. Read afterwards, the reference came from clock arrivals
# without wires, and the port paths' slack differed from sign-off's (r12 and
# r13, wakeup group).
set extracted [env_var_exists_and_non_empty DFU_SPEF_SLOW]
if {$extracted} {
  read_spef -corner slow $::env(DFU_SPEF_SLOW)
  read_spef -corner fast $::env(DFU_SPEF_FAST)
}

# Port budgets count from the built tree's mean arrival, where there is one
if {[env_var_equals DFU_CLOCK_TREE 1]} {
  set ::clock_tree_built 1
}
read_sdc $::env(DFU_SDC_FILE)

# Constraints read after the flow's, such as the case of the func mode's
# sign-off on the scan enable (dfu_func_scan_off.sdc). Without it the scan
# enable is timed at the core clock, as the flow times it for hold repair.
if {[env_var_exists_and_non_empty DFU_SDC_EXTRA]} {
  foreach file $::env(DFU_SDC_EXTRA) {
    read_sdc $file
  }
}
source $::env(LAYER_PARASITICS_FILE)

if {$extracted} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Port paths go by port name, the rest by the first group whose start and
# end patterns match the start and end instance names
set port_groups {
  wakeup       {wk_*}
  scan         {scan_*}
  issue_inputs {iss_* rst_n}
  load_inputs  {ld_*}
  ahb_inputs   {h*}
}
set groups {
  select       {queue.*}    {queue.* *regfile/raddr_in* *regfile/ren_in}
  read         {*regfile/*} {*}
  write        {*}          {*regfile/w*}
  unpack       {*}          {unpack_*}
  accumulate   {array.*}    {array.*}
  normalize    {*}          {normalize.*}
  round        {*}          {round.*}
  pack         {*}          {pack.*}
  control      {*}          {bus.* registers.*}
  other        {*}          {*}
}

proc dfu_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc dfu_group {start end} {
  global port_groups groups
  if {[string first / $start] < 0} {
    foreach {group patterns} $port_groups {
      if {[dfu_matches $start $patterns]} {
        return $group
      }
    }
  }
  if {[string first / $end] < 0} {
    return outputs
  }
  foreach {group from to} $groups {
    if {[dfu_matches $start $from] && [dfu_matches $end $to]} {
      return $group
    }
  }
}

set names {wakeup scan issue_inputs load_inputs ahb_inputs outputs}
foreach {group from to} $groups {
  lappend names $group
}

# ------------------------------------------------------------------------------
# Worst path of every endpoint, by group
# ------------------------------------------------------------------------------

proc dfu_report {delay corner} {
  global names

  foreach group $names {
    set count($group) 0
    set failing($group) 0
    set worst($group) ""
    set total($group) 0.0
    set example($group) ""
  }

  foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set group [dfu_group $start $end]
    incr count($group)
    if {$worst($group) eq "" || $slack < $worst($group)} {
      set worst($group) $slack
      set example($group) [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
    if {$slack < 0} {
      incr failing($group)
      set total($group) [expr {$total($group) + $slack}]
    }
  }

  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts "\n[string toupper $check] at corner $corner"
  puts [format "%-13s %9s %9s %10s %12s" group endpoints failing "WNS (ps)" "TNS (ps)"]
  foreach group $names {
    if {!$count($group)} {
      continue
    }
    puts [format "%-13s %9d %9d %10.1f %12.1f" $group $count($group) $failing($group) \
      $worst($group) $total($group)]
  }

  foreach group $names {
    if {$example($group) ne "" && $worst($group) < 0} {
      puts "\nWorst $check path of group $group at corner $corner"
      lassign $example($group) start end
      report_checks -from $start -to $end -path_delay $delay -corner $corner \
        -format full_clock_expanded
    }
  }
}

# Setup at the slow corner, hold at both
dfu_report max slow
dfu_report min slow
dfu_report min fast

puts ""
report_worst_slack -max
report_worst_slack -min
report_tns
