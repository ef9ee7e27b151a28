# ==============================================================================
# scan_reorder.tcl  Scan chains restitched by clock tree leaf
# ==============================================================================

# Placement stitched the chains before the tree existed, so most neighbours
# on a chain hang on different leaves, whose arrivals differ, and hold repair
# buffered those links. Here each domain is walked leaf by leaf instead. The
# leaves are split by height into bands and run in a serpentine of four rows
# from the east edge, as placement did with the flops, and the flops of a
# leaf follow their nearest neighbour. The ports, port buffers, domains and
# chain count stay as placement left them.

set scan_clk_chains 7
set scan_serpentine 4

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# The single driver of a net, or NULL
proc dfu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The signal input of a buffer or inverter, or NULL for any other cell
proc dfu_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set function [[$inst getMaster] getName]
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $function]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The signal output of an instance
proc dfu_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc dfu_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [dfu_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [dfu_single_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The register that drives a net through buffers and inverters, or NULL
proc dfu_register_behind {net} {
  while {$net ne "NULL"} {
    set driver [dfu_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [dfu_single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Items {name x y ...} in serpentine order: rows of equal count from south
# to north, the first row run from east to west
proc dfu_serpentine {items rows} {
  set items [lsort -real -index 2 $items]
  set count [llength $items]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last  [expr {($row + 1) * $count / $rows - 1}]
    set members [lrange $items $first $last]
    if {$row % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 1 $members]
    } else {
      lappend order {*}[lsort -real -increasing -index 1 $members]
    }
  }
  return $order
}

# Flops {inst x y} in nearest-neighbour order from the point x y
proc dfu_nearest_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# A domain's flops {inst x y} leaf by leaf: leaves in bands of equal flop
# count by height, each band a serpentine of leaf centres
proc dfu_leaf_order {flops bands rows} {
  set members {}
  foreach flop $flops {
    dict lappend members [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set leaves {}
  dict for {net leaf_flops} $members {
    set x 0.0
    set y 0.0
    foreach flop $leaf_flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $leaf_flops]
    lappend leaves [list $net [expr {$x / $count}] [expr {$y / $count}] $count]
  }

  set total [llength $flops]
  set band_leaves {}
  set seen 0
  foreach leaf [lsort -real -index 2 $leaves] {
    set count [lindex $leaf 3]
    set band  [expr {min($bands - 1, int(($seen + $count / 2.0) * $bands / $total))}]
    dict lappend band_leaves $band $leaf
    incr seen $count
  }

  set order {}
  set x 1e9
  set y 0.0
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $band_leaves $band]} {
      continue
    }
    foreach leaf [dfu_serpentine [dict get $band_leaves $band] $rows] {
      if {![llength $order]} {
        set y [lindex $leaf 2]
      }
      set walk [dfu_nearest_walk [dict get $members [lindex $leaf 0]] $x $y]
      lappend order {*}$walk
      set x [lindex $walk end 1]
      set y [lindex $walk end 2]
    }
  }
  return $order
}

# Flops whose clock net differs from that of the flop behind their scan input
proc dfu_leaf_changes {insts} {
  set changes 0
  foreach inst $insts {
    set source [dfu_register_behind [[$inst findITerm SI] getNet]]
    if {$source ne "NULL" &&
        [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# Join the flops between the port buffers that placement left. The scan
# input follows buffers from the port to the net that feeds scan inputs, and
# the scan output goes back through buffers to the pin that a flop drives.
proc dfu_restitch {block chain scan_in scan_out} {
  set previous [[$block findBTerm $scan_in] getNet]
  while {1} {
    set next NULL
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next NULL
        break
      }
      if {[$iterm isInputSignal] && [dfu_single_input [$iterm getInst]] ne "NULL"} {
        set next [[dfu_output [$iterm getInst]] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set previous $next
  }
  if {[dfu_driver $previous] eq "NULL"} {
    utl::error FLW 925 "scan_reorder.tcl: no port buffer behind $scan_in"
  }

  set tail NULL
  set net [[$block findBTerm $scan_out] getNet]
  while {$net ne "NULL"} {
    set driver [dfu_driver $net]
    if {$driver eq "NULL" || [dfu_single_input [$driver getInst]] eq "NULL"} {
      break
    }
    set tail [dfu_single_input [$driver getInst]]
    set net  [$tail getNet]
    if {[dfu_register_behind $net] eq "NULL" ||
        [string match SDFH* [[[[dfu_driver $net] getInst] getMaster] getName]]} {
      break
    }
  }
  if {$tail eq "NULL"} {
    utl::error FLW 926 "scan_reorder.tcl: no port buffer before $scan_out"
  }

  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_domains {clk {} hclk {}}
set scan_first_stages {}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [dfu_clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $port]} {
    utl::error FLW 927 "scan_reorder.tcl: [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend scan_domains $port [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set scan_domain($inst) $port
}

# A synchronizer's first stage is a flop fed by a flop of the other clock,
# or one named as such
foreach port {clk hclk} {
  foreach flop [dict get $scan_domains $port] {
    set inst   [lindex $flop 0]
    set source [dfu_register_behind [[$inst findITerm D] getNet]]
    if {($source ne "NULL" && $scan_domain($source) ne $port) ||
        [regexp {(acknowledge_sync|request_sync).*stage1} [$inst getName]]} {
      dict set scan_first_stages $inst 1
    }
  }
}

set scan_flops {}
foreach port {clk hclk} {
  foreach flop [dict get $scan_domains $port] {
    lappend scan_flops [lindex $flop 0]
  }
}
set scan_changes_before [dfu_leaf_changes $scan_flops]

# ------------------------------------------------------------------------------
# Chain cuts
# ------------------------------------------------------------------------------

# The clk order is cut into seven chains that differ by at most one flop.
# Where the plain cut ends a chain on a first stage, another choice of the
# longer chains is tried.
set clk_order [lmap flop [dfu_leaf_order [dict get $scan_domains clk] $scan_clk_chains $scan_serpentine] {
  lindex $flop 0
}]
set count   [llength $clk_order]
set shorter [expr {$count / $scan_clk_chains}]
set longer  [expr {$count % $scan_clk_chains}]

set plain 0
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
  if {($chain + 1) * $count / $scan_clk_chains - $chain * $count / $scan_clk_chains > $shorter} {
    set plain [expr {$plain | (1 << $chain)}]
  }
}

set cut_choice $plain
for {set choice -1} {$choice < (1 << $scan_clk_chains)} {incr choice} {
  set pattern [expr {$choice < 0 ? $plain : $choice}]
  set extra 0
  for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    incr extra [expr {($pattern >> $chain) & 1}]
  }
  if {$extra != $longer} {
    continue
  }
  set end -1
  set clean 1
  for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    incr end [expr {$shorter + (($pattern >> $chain) & 1)}]
    if {[dict exists $scan_first_stages [lindex $clk_order $end]]} {
      set clean 0
    }
  }
  if {$clean} {
    set cut_choice $pattern
    break
  }
}

set scan_chains {}
set first 0
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
  set length [expr {$shorter + (($cut_choice >> $chain) & 1)}]
  lappend scan_chains [lrange $clk_order $first [expr {$first + $length - 1}]]
  incr first $length
}
lappend scan_chains [lmap flop [dfu_leaf_order [dict get $scan_domains hclk] 1 $scan_serpentine] {
  lindex $flop 0
}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set chain 0
foreach order $scan_chains {

  # The last chain ends where the order ends, so a first stage there is
  # swapped with the nearest flop before it
  set end  [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [dict exists $scan_first_stages [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 928 "scan_reorder.tcl: chain $chain holds only synchronizer first stages"
  }
  set last  [lindex $order $swap]
  set order [lreplace $order $swap $swap [lindex $order $end]]
  set order [lreplace $order $end $end $last]

  dfu_restitch $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"
  utl::info FLW 929 [format "scan_reorder.tcl: chain %d, %s, %d flops, ends at %s" \
    $chain $scan_domain($last) [llength $order] [$last getName]]
  incr chain
}

set leaf_count [llength [lsort -unique [lmap inst $scan_flops {[$inst findITerm CLK] getNet}]]]
utl::info FLW 930 [format "scan_reorder.tcl: %d flops on %d leaves, %d leaf changes along the chains before, %d after" \
  [llength $scan_flops] $leaf_count $scan_changes_before [dfu_leaf_changes $scan_flops]]
