# ==============================================================================
# eco_repair.tcl  Slew repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)
read_sdc $::env(DFU_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Sign-off's own extraction, so that repair sees the slews that it judges
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(DFU_SPEF_SLOW)
read_spef -corner fast $::env(DFU_SPEF_FAST)

# The port budgets count from a register at the mean clock arrival. The
# flow chose it with placement parasitics after the tree, and sign-off
# chooses it again with the extraction, so the constraints are read again
# here to give repair the same reference.
set ::clock_tree_built 1
read_sdc $::env(DFU_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------------------

# Unchanged cells are locked through legalization, so that only new and
# resized cells move and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

report_check_types -max_slew -violators

# scan_mode is held constant in both modes, so repair_design passes over its
# net. Since the macro gates, it reaches the read gates of every bank from the
# east edge, with 358 ps of slew at SS in r16, so it is repaired with its case
# taken off.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(DFU_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
report_check_types -max_slew -violators

# A few leaf nets reach their flops over long detours around the macros,
# with clock-pin slews far over the others. Each gets a tree buffer at the
# middle of its slow sinks. The macro clock pins are left alone, because a
# later macro clock would cost hold at the macro inputs.
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] &&
      [get_property $pin slew_max] > $::env(DFU_CLOCK_SLEW)} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set scale [$block getDbUnitsPerMicron]
set count 0
dict for {net_name pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net $net_name -load_pins $pins \
    -location $location -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
  utl::info FLW 952 [format "eco_repair.tcl: %d sinks of %s moved to clock_slew_buffer_%d at %.1f %.1f" \
    [llength $pins] $net_name $count {*}$location]
  incr count
}

# Hold with the final extraction. In r9 the repair after the tree and after
# global routing had left the issue inputs into the wakeup-hold registers
# 3.4 ps short at FF, which no earlier stage saw with its own parasitics.
report_worst_slack -min -digits 4
repair_timing -hold -hold_margin $::env(DFU_HOLD_MARGIN) -verbose
report_worst_slack -min -digits 4

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
# A new router session on the routed base reads violations that the flow's own
# routing had not counted, and works through them over the whole block. There
# it can stop with DRT-1231 (a pin without an access point) on a net that the
# repair did not touch. The stage then stops, and make runs it again from the
# start in a new session (attempts 2 to 4), with the net of each pin so named
# also routed again: its pin is disconnected and connected again, so that the
# incremental global route takes the net up, and its wire is destroyed with
# the others. Started from the session that stopped, each attempt kept the
# memory of those before it, and three sessions of 18 GB each overran the
# machine.
# The pins are kept in the repair folder; DFU_ROUTE_RESUME=1 makes attempt 1
# of a new make run read them as well, after a run that stopped there.
set attempt 1
if {[info exists ::env(DFU_ROUTE_ATTEMPT)]} {
  set attempt $::env(DFU_ROUTE_ATTEMPT)
}
set max_attempts 4
set reroute_file $::env(DFU_ECO_DIR)/eco_reroute_pins.txt
set reroute_pins {}
if {$attempt > 1 || ([info exists ::env(DFU_ROUTE_RESUME)] && $::env(DFU_ROUTE_RESUME) eq "1")} {
  set stream [open $reroute_file r]
  set reroute_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach pin_name $reroute_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 955 "eco_repair.tcl: no instance for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 955 "eco_repair.tcl: no connected pin $pin_name"
  }
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set changed [$net getName] $net
  utl::info FLW 954 "eco_repair.tcl: attempt $attempt routes [$net getName] again, the net of $pin_name"
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "eco_repair.tcl: [dict size $changed] nets routed again"

global_route -end_incremental

# Detailed routing visits the whole block even for one net, about 50
# minutes, so it runs only when a net lost its wires
if {![dict size $changed]} {
  close [open $::env(DFU_ECO_DIR)/eco_route_drc.rpt w]
  utl::info FLW 953 "eco_repair.tcl: nothing to repair, routing kept as it was"
} elseif {[catch {detailed_route -droute_end_iter 64 -verbose 1 \
                     -output_drc $::env(DFU_ECO_DIR)/eco_route_drc.rpt} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  # The pins that the router named, in this attempt and the earlier ones, from
  # the stage's log
  flush stdout
  after 2000
  set log $::env(LOG_DIR)/6_0_eco_repair[expr {$attempt > 1 ? "_$attempt" : ""}].log
  if {![file exists $log]} {
    utl::error FLW 956 "eco_repair.tcl: DRT-1231, and no log $log to read its pin from"
  }
  set stream [open $log r]
  set pins [lsort -unique [concat $reroute_pins \
    [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]]]
  close $stream
  set pins [lsearch -all -inline -not -regexp $pins {DRT-1231}]
  set stream [open $reroute_file w]
  puts $stream [join $pins "\n"]
  close $stream
  if {[llength $pins] <= [llength $reroute_pins]} {
    utl::error FLW 956 "eco_repair.tcl: DRT-1231 in attempt $attempt, with no new pin named in $log"
  }
  if {$attempt >= $max_attempts} {
    utl::error FLW 956 "eco_repair.tcl: DRT-1231 in each of $max_attempts attempts (pins: $pins)"
  }
  utl::info FLW 957 "eco_repair.tcl: attempt $attempt stopped with DRT-1231; the stage runs again, also routing the nets of: $pins"
  set stream [open $::env(DFU_ECO_DIR)/eco_route_next w]
  puts $stream [expr {$attempt + 1}]
  close $stream
  flush stdout
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# ------------------------------------------------------------------------------
# Result, as the fill stage of the repaired variant
# ------------------------------------------------------------------------------

write_db $::env(DFU_ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(DFU_ECO_DIR)/6_1_fill.sdc
