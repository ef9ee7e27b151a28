# ==============================================================================
# clock_report.tcl  Clock insertion and skew at port registers
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)

set ::clock_tree_built 1
read_sdc $::env(DFU_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

if {[env_var_exists_and_non_empty DFU_SPEF]} {
  read_spef $::env(DFU_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Port registers are the first registers behind an input port and the last
# ones ahead of an output port, found through their timing paths
set port_groups {
  issue_inputs  clk   in  {iss_* wk_* rst_n}
  load_inputs   clk   in  {ld_valid ld_tag* ld_data*}
  west_outputs  clk   out {iss_ready gnt_*}
  north_outputs clk   out {ld_ready res_* st_*}
  ahb_inputs    hclk  in  {h*}
  ahb_outputs   hclk  out {hreadyout hresp hrdata*}
}

proc dfu_clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  return [get_pins -of_objects $inst -filter "is_clock==1"]
}

proc dfu_port_registers {direction patterns} {
  set ports {}
  foreach pattern $patterns {
    if {$direction eq "in"} {
      set ports [concat $ports [get_ports -quiet $pattern -filter "direction==input"]]
    } else {
      set ports [concat $ports [get_ports -quiet $pattern -filter "direction==output"]]
    }
  }
  if {![llength $ports]} {
    utl::error FLW 941 "clock_report.tcl: no port matches $patterns"
  }

  set pins [dict create]
  foreach port $ports {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      foreach path_end $ends {
        set pin [get_property $path_end endpoint]
        if {![string match */* [get_full_name $pin]]} {
          continue
        }
        foreach clock_pin [dfu_clock_pin $pin] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    } else {
      foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
        set pin [get_property $path_end startpoint]
        if {![string match */* [get_full_name $pin]]} {
          continue
        }
        foreach clock_pin [dfu_clock_pin $pin] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $pins]
}

proc dfu_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {$arrival eq "" || $arrival eq "INF"} {
      utl::error FLW 942 "clock_report.tcl: no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

proc dfu_summary {name values {reference ""}} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$reference eq ""} {
    set reference $mean
  }
  set deviation [expr {max($high - $reference, $reference - $low)}]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f %13.1f" $name $count $low $mean $high \
    [expr {$high - $low}] $deviation]
  return $mean
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Deviations count from the mean over every register of the clock, macros
# left out, from which the port budgets count
set tolerance 30.0

puts [format "%-14s %7s %9s %9s %9s %9s %13s" group registers "min (ps)" "mean (ps)" \
  "max (ps)" "skew (ps)" "from mean (ps)"]

set outliers {}
foreach clock {clk hclk} {
  set all_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
      lappend all_pins $pin
    }
  }
  set mean [dfu_summary "$clock all" [dfu_arrivals $all_pins]]

  foreach {group group_clock direction patterns} $port_groups {
    if {$group_clock ne $clock} {
      continue
    }
    set pins [dfu_port_registers $direction $patterns]
    set arrivals [dfu_arrivals $pins]
    dfu_summary $group $arrivals $mean
    foreach pin $pins arrival $arrivals {
      if {abs($arrival - $mean) > $tolerance} {
        set inst [get_cells -of_objects $pin]
        lappend outliers [list $group [get_full_name $inst] [get_property $inst ref_name] \
          [format %.1f [expr {$arrival - $mean}]]]
      }
    }
  }
}

puts "\nPort registers more than $tolerance ps from their clock's mean: [llength $outliers]"
foreach outlier [lsort -real -index 3 $outliers] {
  puts [format "%-14s %-60s %-24s %8s" {*}$outlier]
}
