# ==============================================================================
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ==============================================================================

global dfu_macro_gates

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops back to their nearest leaf
# ------------------------------------------------------------------------------

# The tree builder moves leaf buffers that land on a macro out to the nearest
# free rows, which can be the next channel of copy A. Their flops then hang
# 25 um away behind a detour around the macro, with clock-pin slews of 145 ps
# once routed, while another leaf of the same gated clock and level stands
# beside them. Such flops move to that leaf.
set leaf_reach    [expr {12.0 * [$block getDbUnitsPerMicron]}]
set leaf_gain     [expr {8.0 * [$block getDbUnitsPerMicron]}]
set leaf_fanout   16

proc dfu_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc dfu_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc dfu_flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Leaf nets by the gated clock above their buffers and by depth
set leaf_groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [dfu_flop_clock_pins $net]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set depth 0
  set source [[$driver findITerm A] getNet]
  while {1} {
    set upstream NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq "NULL" || ![string match BUF* [[$upstream getMaster] getName]]} {
      break
    }
    set source [[$upstream findITerm A] getNet]
    incr depth
  }
  dict lappend leaf_groups "[$source getName] $depth" [list $net $driver]
}

# Each flop farther than the reach from its leaf buffer goes to the nearest
# leaf of its group, if that is nearer by the gain and not full
proc dfu_nearest_leaves {leaf_groups leaf_reach leaf_gain leaf_fanout} {
  set block [ord::get_db_block]
  set moved 0
  dict for {group leaves} $leaf_groups {
    if {[llength $leaves] < 2} {
      continue
    }
    set fanout [dict create]
    foreach leaf $leaves {
      dict set fanout [[lindex $leaf 0] getName] [llength [[lindex $leaf 0] getITerms]]
    }

    set far {}
    foreach leaf $leaves {
      lassign $leaf net driver
      set origin [dfu_center $driver]
      foreach iterm [dfu_flop_clock_pins $net] {
        set distance [dfu_distance [dfu_center [$iterm getInst]] $origin]
        if {$distance > $leaf_reach} {
          lappend far [list $iterm $net $distance]
        }
      }
    }

    foreach entry [lsort -integer -decreasing -index 2 $far] {
      lassign $entry iterm net distance
      set location [dfu_center [$iterm getInst]]
      set best NULL
      set best_distance $distance
      foreach leaf $leaves {
        lassign $leaf other driver
        if {$other eq $net || [dict get $fanout [$other getName]] >= $leaf_fanout} {
          continue
        }
        set other_distance [dfu_distance $location [dfu_center $driver]]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "NULL" || $distance - $best_distance < $leaf_gain} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict incr fanout [$net getName] -1
      dict incr fanout [$best getName]
      utl::info FLW 937 [format "cts_post.tcl: %s from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  return $moved
}

set moved [dfu_nearest_leaves $leaf_groups $leaf_reach $leaf_gain $leaf_fanout]
utl::info FLW 938 "cts_post.tcl: $moved flops moved to a nearer leaf"

# Where every leaf of a gated clock was pushed into the wrong channel, the
# leaf buffer itself goes to the flop nearest the middle of its flops, and
# legalization puts it beside that flop
set moved 0
dict for {group leaves} $leaf_groups {
  foreach leaf $leaves {
    lassign $leaf net driver
    set pins [dfu_flop_clock_pins $net]
    set origin [dfu_center $driver]
    set distances [lsort -integer [lmap iterm $pins {dfu_distance [dfu_center [$iterm getInst]] $origin}]]
    if {[lindex $distances [expr {[llength $distances] / 2}]] <= $leaf_reach} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [dfu_center [$iterm getInst]] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set middle [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set target [lindex $pins 0]
    foreach iterm $pins {
      if {[dfu_distance [dfu_center [$iterm getInst]] $middle] <
          [dfu_distance [dfu_center [$target getInst]] $middle]} {
        set target $iterm
      }
    }
    $driver setLocation {*}[[$target getInst] getLocation]
    $driver setPlacementStatus PLACED
    utl::info FLW 939 [format "cts_post.tcl: %s moved %.1f um to its %d flops" [$driver getName] \
      [expr {[dfu_distance $origin [dfu_center $driver]] / double([$block getDbUnitsPerMicron])}] [llength $pins]]
    incr moved
  }
}
utl::info FLW 940 "cts_post.tcl: $moved leaf buffers moved to their flops"

# A moved leaf buffer leaves behind the odd flop that sat in the old channel
set moved [dfu_nearest_leaves $leaf_groups $leaf_reach $leaf_gain $leaf_fanout]
utl::info FLW 941 "cts_post.tcl: $moved more flops moved to a nearer leaf"

# The tree's dummy loads stay where the leaf buffer was. Left in the other
# channel, one put 22 um of detour on a moved leaf and its flops over 50 ps
# of clock slew once routed, so each goes beside its leaf buffer.
set moved 0
dict for {group leaves} $leaf_groups {
  foreach leaf $leaves {
    lassign $leaf net driver
    set origin [dfu_center $driver]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkload* [$load getName]] ||
          [dfu_distance [dfu_center $load] $origin] <= $leaf_reach} {
        continue
      }
      $load setLocation {*}[$driver getLocation]
      $load setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 942 "cts_post.tcl: $moved dummy loads moved beside their leaf buffer"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock gates on the register tree
# ------------------------------------------------------------------------------

# Leaves are tree buffers that clock scan flops and reach clk through buffers
# alone, so that the macro gates sit at the level of those registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
              [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
    }
  }
  if {$driver eq "NULL" || !$clocks_flops ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  set upstream [$driver getInst]
  set root ""
  while {$upstream ne "NULL"} {
    set master [[$upstream getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set source [[$upstream findITerm A] getNet]
    if {[llength [$source getBTerms]]} {
      set root [[lindex [$source getBTerms] 0] getName]
      break
    }
    set upstream NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
  }
  if {$root eq "clk"} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "cts_post.tcl: no ungated leaf of the clk tree"
}

# Each macro clock gate goes into its bank channel, between the clock pins of
# the two macros that it clocks, and drives a buffer of the leaf level beside
# it, which drives the two pins. Driving the 52 fF of the pins itself, the
# gate gave them 320 ps of slew and clocked them 170 ps after the registers.
# Hung on a leaf, a macro clock pin sat at the end of up to 45 um of clock
# wire, and hold repair on the macro inputs then broke the select loop.
set core  [$block getCoreArea]
set count 0
foreach gate $dfu_macro_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Read gates and their buffers left of the middle, write gates right of it
  set master      [$nearest getMaster]
  set gate_width  [[$gate getMaster] getWidth]
  set row_y       [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {[string match *read_gate* [$gate getName]]} {
    set buffer_x [expr {$x - [$master getWidth]}]
    set gate_x   [expr {$buffer_x - $gate_width}]
  } else {
    set buffer_x $x
    set gate_x   [expr {$x + [$master getWidth]}]
  }

  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
  $buffer setLocation $buffer_x $row_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $row_y
  $gate setPlacementStatus PLACED

  set net [odb::dbNet_create $block "macro_gate_clock_$count"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gated_net
  $gated_net setSigType CLOCK
  # Fed one level above the nearest leaf, gate and buffer stand in for two
  # tree buffers. Fed at the leaf's level, they clocked the macros 35 ps late
  # and hold repair put buffers into the select loop.
  set tap [[$nearest findITerm A] getNet]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tap [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $tap
  utl::info FLW 933 [format "cts_post.tcl: %s and %s beside %d macro clock pins, fed from %s" \
    [$gate getName] [$buffer getName] [llength $pins] [$tap getName]]
  incr count
}
global_connect

# ------------------------------------------------------------------------------
# Ungated register branch against the mean
# ------------------------------------------------------------------------------

# The tree builder delays the branch of the ungated registers by a chain of
# buffers to match the gated branches, and overshoots. That branch holds the
# port registers, which sign-off wants near the mean arrival of all
# registers, and whose lateness made hold repair slow down the wakeup path.
# Chain buffers are taken out one at a time while the branch stays later
# than the mean by more than half the next buffer's delay.
proc dfu_clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc dfu_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc dfu_branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [dfu_branch_sinks [[$inst findITerm Y] getNet]]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set branch_root [$block findInst clkbuf_regs_0_clk]
if {$branch_root eq "NULL"} {
  utl::error FLW 934 "cts_post.tcl: no root buffer of the ungated clk branch"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set all_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
    lappend all_pins $pin
  }
}
set branch_pins [dfu_branch_sinks [[$branch_root findITerm Y] getNet]]

while {1} {
  set all_mean    [dfu_mean [lmap pin $all_pins {dfu_clock_arrival $pin}]]
  set branch_mean [dfu_mean [lmap pin $branch_pins {dfu_clock_arrival $pin}]]

  set input_net [[$branch_root findITerm A] getNet]
  set chain_buffer NULL
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set chain_buffer [$iterm getInst]
    }
  }
  utl::info FLW 935 [format "cts_post.tcl: ungated branch at %.1f ps, mean of all registers %.1f ps" \
    $branch_mean $all_mean]
  if {$chain_buffer eq "NULL"} {
    break
  }

  set buffer_name [$chain_buffer getName]
  set delay [expr {[dfu_clock_arrival [sta::find_pin $buffer_name/Y]] - [dfu_clock_arrival [sta::find_pin $buffer_name/A]]}]
  if {$branch_mean - $all_mean <= $delay / 2} {
    break
  }

  set upstream [[$chain_buffer findITerm A] getNet]
  [$branch_root findITerm A] disconnect
  [$branch_root findITerm A] connect $upstream
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $input_net
  utl::info FLW 936 [format "cts_post.tcl: removed %s (%.1f ps) from the ungated branch" \
    $buffer_name $delay]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

source $::env(DFU_SCAN_REORDER_TCL)

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now
set ::clock_tree_built 1
read_sdc $::env(DFU_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The macro inputs need about 50 ps of hold at every corner. The platform bars
# the delay cells with its *xp* pattern, which leaves hold repair chains of
# buffers there, so they are freed for this step.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose
report_metrics 4 "cts after repair"
