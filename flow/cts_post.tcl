# ==============================================================================
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ==============================================================================

global dfu_macro_clock_pins

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaves are nets driven by a tree buffer that clock scan flops and reach clk
# through buffers alone, so that no clock gate stops the macros
set block  [ord::get_db_block]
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
    set input [$upstream findITerm A]
    set source [$input getNet]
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
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "cts_post.tcl: no ungated leaf of the clk tree"
}

foreach entry $dfu_macro_clock_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 933 [format "cts_post.tcl: %s/%s on %s, %.1f um away" [$inst getName] $pin \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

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

repair_timing_helper
detailed_placement
check_placement -verbose
report_metrics 4 "cts after repair"
