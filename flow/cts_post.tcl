# ==============================================================================
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ==============================================================================

global dfu_macro_clock_pins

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
    } else {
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
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaves are tree buffers that clock scan flops and reach clk through buffers
# alone, so that no clock gate stops the macros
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

# Each macro gets a buffer of the leaf level beside its clock pins, fed from
# the net that feeds the nearest leaf. Hung on a leaf itself, the pins sat at
# the end of up to 45 um of clock wire, 145 ps after the leaf's registers,
# and hold repair on the macro inputs then broke the select loop.
set macros {}
foreach entry $dfu_macro_clock_pins {
  lassign $entry inst pin
  dict lappend macros $inst $pin
}

set core  [$block getCoreArea]
set count 0
dict for {inst pins} $macros {
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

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

  # The pin edge faces the bank channel, so the buffer goes into it
  set master [$nearest getMaster]
  set step   [expr {[$pin_box xMin] > ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? 1 : -1}]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
  set buffer_x [expr {$x + $step * 2 * [$master getWidth] - ($step < 0 ? [$master getWidth] : 0)}]
  set buffer_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 933 [format "cts_post.tcl: %s clocked by %s beside it, fed as %s" \
    [$inst getName] [$buffer getName] [$nearest getName]]
  incr count
}
global_connect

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
