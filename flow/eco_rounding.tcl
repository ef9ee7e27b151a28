# ==============================================================================
# eco_rounding.tcl  Rounding-mode ECO on the routed base
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_ODB)
read_sdc $::env(DFU_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(DFU_CONE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------------------

set root [$block findNet $eco_cone_root]
if {$root eq "NULL"} {
  utl::error FLW 960 "eco_rounding.tcl: no net $eco_cone_root in the routed base"
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Old cone
# ------------------------------------------------------------------------------

# Every gate between the rounder's registers and the kept increment net, in
# order from the net back to the registers
set cone {}
set pending [list $root]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    utl::error FLW 961 "eco_rounding.tcl: [$net getName] in the cone has no driving cell"
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    continue
  }
  if {[lsearch -exact $cone $inst] < 0} {
    lappend cone $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# Synthesis feeds some of the increment's loads from its complement ahead of
# the last inverter. Those loads are moved onto the new cone's output, with
# the same polarity.
set moved {}
set changed [dict create]
set polarity 0
set net $root
while 1 {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} {
    set polarity [expr {!$polarity}]
  } elseif {![string match BUF* $master]} {
    break
  }
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  foreach load [$input_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $inst && [lsearch -exact $cone [$load getInst]] < 0} {
      lappend moved [list $load $polarity]
    }
  }
  set net $input_net
}
foreach item $moved {
  lassign $item load polarity
  dict set changed [[$load getNet] getName] 1
  $load disconnect
}
utl::info FLW 968 "eco_rounding.tcl: [llength $moved] loads of the increment's complement or copies to move"

# A gate goes when all that it drives goes with it. Gates shared with the
# inexact flag and the other rounding logic stay.
set removed [dict create]
set grew 1
while {$grew} {
  set grew 0
  foreach inst $cone {
    if {[dict exists $removed [$inst getName]]} {
      continue
    }
    set only_cone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq $root} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set only_cone 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $removed [[$load getInst] getName]]} {
          set only_cone 0
        }
      }
    }
    if {$only_cone} {
      dict set removed [$inst getName] $inst
      set grew 1
    }
  }
}
utl::info FLW 962 "eco_rounding.tcl: [llength $cone] gates in the old cone, [dict size $removed] of them removed"

# The frozen table's exceptions are these names
set stream [open $::env(DFU_ECO_DIR)/eco_removed.txt w]
puts $stream [join [lsort -dictionary [dict keys $removed]] "\n"]
close $stream
utl::info FLW 978 "eco_rounding.tcl: removed [lsort -dictionary [dict keys $removed]]"

# A gate that stays may feed other logic only through a net that the RTL
# names, whose function the ECO does not change, or through buffers of such a
# net or of a register. Hold repair can buffer a register output that feeds
# both the cone and the next flop's scan input.
proc same_as_named {net} {
  while {[regexp {^(_[0-9]+_|net[0-9]+)$} [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

foreach inst $cone {
  if {[dict exists $removed [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $cone [$load getInst]] < 0
          && ![same_as_named $net]} {
        utl::error FLW 969 "eco_rounding.tcl: [$inst getName] stays, and its unnamed net [$net getName] feeds [[$load getInst] getName]"
      }
    }
  }
}

# Where the old cone stood, for the new one
set x 0.0
set y 0.0
dict for {name inst} $removed {
  set box [$inst getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set center_x [expr {int($x / [dict size $removed])}]
set center_y [expr {int($y / [dict size $removed])}]

dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Nets left with no pin
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed $name
  }
}

# ------------------------------------------------------------------------------
# New cone
# ------------------------------------------------------------------------------

# The patched RTL's cone, copied gate for gate from its synthesized netlist.
# Its inputs are the same registers' outputs, found by register name.
set net_map [dict create $eco_cone_root $root]
foreach {source_net register_pin} $eco_cone_inputs {
  lassign $register_pin register pin
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "eco_rounding.tcl: register $register is not in the routed base"
  }
  set net [[$inst findITerm $pin] getNet]
  dict set net_map $source_net $net
  dict set changed [$net getName] 1
}
foreach {source_net new_name} $eco_cone_nets {
  set net [odb::dbNet_create $block $new_name]
  $net setSigType SIGNAL
  dict set net_map $source_net $net
  dict set changed $new_name 1
}
dict set changed [$root getName] 1

set added {}
foreach cell $eco_cone_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "eco_rounding.tcl: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin source_net} $connections {
    [$inst findITerm $pin] connect [dict get $net_map $source_net]
  }
  $inst setOrient R0
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
if {[llength [lsearch -all -index 1 $moved 1]] > 0} {
  set inverse [odb::dbNet_create $block eco_rounding_complement_net]
  $inverse setSigType SIGNAL
  set inst [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco_rounding_complement]
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $inverse
  $inst setOrient R0
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set changed eco_rounding_complement_net 1
}
foreach item $moved {
  lassign $item load polarity
  if {$polarity} {
    $load connect $inverse
  } else {
    $load connect $root
  }
  dict set changed [[$load getNet] getName] 1
}
global_connect
utl::info FLW 965 [format "eco_rounding.tcl: %d gates added at %.2f %.2f um" \
  [llength $added] [expr {double($center_x) / $scale}] [expr {double($center_y) / $scale}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Fill is taken out only around the old cone, and every other cell is locked,
# so that only the new gates move. Fill cells that the new gates do not cover
# go back under their own names, so that few instances change.
set window [expr {4 * $scale}]
set fill_saved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - $center_x) < $window && abs([$box yMin] - $center_y) < $window} {
    lappend fill_saved [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set fill_restored 0
foreach fill $fill_saved {
  lassign $fill name master x y orient x_max y_max
  set covered 0
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
  }
}
utl::info FLW 966 "eco_rounding.tcl: [expr {[llength $fill_saved] - $fill_restored}] fill cells under the new gates removed"
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A new router session on the routed base reads violations that the flow's own
# routing had not counted, and works through them over the whole block. There
# it can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch. The stage then stops, and make runs it again from the
# start in a new session (attempts 2 to 4), with the net of each pin so named
# also routed again: its pin is disconnected and connected again, so that the
# incremental global route takes the net up, and its wire is destroyed with
# the others.
set attempt 1
if {[info exists ::env(DFU_ROUTE_ATTEMPT)]} {
  set attempt $::env(DFU_ROUTE_ATTEMPT)
}
set max_attempts 4
set reroute_file $::env(DFU_ECO_DIR)/eco_reroute_pins.txt
set reroute_pins {}
if {$attempt > 1} {
  set stream [open $reroute_file r]
  set reroute_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach pin_name $reroute_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 975 "eco_rounding.tcl: no instance for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 975 "eco_rounding.tcl: no connected pin $pin_name"
  }
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set changed [$net getName] 1
  utl::info FLW 974 "eco_rounding.tcl: attempt $attempt routes [$net getName] again, the net of $pin_name"
}

dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 967 "eco_rounding.tcl: [dict size $changed] nets routed again"
global_route -end_incremental
if {[catch {detailed_route -droute_end_iter 64 -verbose 1 \
               -output_drc $::env(DFU_ECO_DIR)/eco_route_drc.rpt} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  # The pins that the router named, in this attempt and the earlier ones, from
  # the stage's log
  flush stdout
  after 2000
  set log $::env(LOG_DIR)/6_0_eco_rounding[expr {$attempt > 1 ? "_$attempt" : ""}].log
  if {![file exists $log]} {
    utl::error FLW 976 "eco_rounding.tcl: DRT-1231, and no log $log to read its pin from"
  }
  set stream [open $log r]
  set pins [lsort -unique [concat $reroute_pins \
    [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]]]
  close $stream
  set pins [lsearch -all -inline -not -regexp $pins {DRT-1231}]
  if {[llength $pins] <= [llength $reroute_pins]} {
    utl::error FLW 976 "eco_rounding.tcl: DRT-1231 in attempt $attempt, with no new pin named in $log"
  }
  if {$attempt >= $max_attempts} {
    utl::error FLW 976 "eco_rounding.tcl: DRT-1231 in each of $max_attempts attempts (pins: $pins)"
  }
  set stream [open $reroute_file w]
  puts $stream [join $pins "\n"]
  close $stream
  utl::info FLW 977 "eco_rounding.tcl: attempt $attempt stopped with DRT-1231; the stage runs again, also routing the nets of: $pins"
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
# Result, as the fill stage of the ECO revision
# ------------------------------------------------------------------------------

write_db $::env(DFU_ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(DFU_ECO_DIR)/6_1_fill.sdc
