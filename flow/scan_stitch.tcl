# ==============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ==============================================================================

# Chains 0 to 6 hold the clk flops, chain 7 the hclk flops, so no chain
# crosses domains and no lockup latch is needed. The clk flops are split by
# height into seven bands of equal count, one a chain, and each chain runs
# a serpentine of four rows that starts and ends at the east edge, where
# its ports are. No chain ends on the first stage of a synchronizer.

set clk_chains 7
set serpentine 4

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

# Flops {inst x y} in serpentine order: rows of equal count from south to
# north, the first row run from east to west
proc dfu_serpentine {flops rows} {
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last  [expr {($row + 1) * $count / $rows - 1}]
    set members [lrange $flops $first $last]
    if {$row % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 1 $members]
    } else {
      lappend order {*}[lsort -real -increasing -index 1 $members]
    }
  }
  return $order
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

# A port buffer placed inside the core next to the port's pin
proc dfu_port_buffer {block port name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Join the flops from a scan input port to a scan output port, each port
# behind a buffer
proc dfu_stitch {block chain scan_in scan_out} {
  set label [string map {[ _ ] ""} $scan_in]

  # Input: the port buffer that placement added, else a new one
  set previous [[$block findBTerm $scan_in] getNet]
  set buffered 0
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [dfu_single_input [$iterm getInst]] ne "NULL"} {
      set previous [[dfu_output [$iterm getInst]] getNet]
      set buffered 1
      break
    }
  }
  if {!$buffered} {
    set buffer [dfu_port_buffer $block $scan_in ${label}_buffer]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${label}_buffered]
    [$buffer findITerm Y] connect $previous
  }

  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Output: the RTL ties the port low. The tie goes, and the last flop
  # drives the port through the port buffer or a new one.
  set label  [string map {[ _ ] ""} $scan_out]
  set port   [[$block findBTerm $scan_out] getNet]
  set driver [dfu_driver $port]
  if {$driver ne "NULL" && [dfu_single_input [$driver getInst]] ne "NULL"} {
    set input [dfu_single_input [$driver getInst]]
    set tie   [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie $port
    set port [odb::dbNet_create $block ${label}_port]
    [$block findBTerm $scan_out] disconnect
    [$block findBTerm $scan_out] connect $port
    set buffer [dfu_port_buffer $block $scan_out ${label}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
  }

  set tie_driver [dfu_driver $tie]
  if {[llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
    if {$tie_driver ne "NULL"} {
      odb::dbInst_destroy [$tie_driver getInst]
    }
    odb::dbNet_destroy $tie
  }
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set domains {clk {} hclk {}}
set first_stages {}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [dfu_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 921 "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set domain($inst) $port
}

# A synchronizer's first stage is a flop fed by a flop of the other clock
foreach port {clk hclk} {
  foreach flop [dict get $domains $port] {
    set inst   [lindex $flop 0]
    set source [dfu_register_behind [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && $domain($source) ne $port} {
      dict set first_stages $inst 1
    }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set clk_flops [lsort -real -index 2 [dict get $domains clk]]
set count     [llength $clk_flops]
set chains    {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [dfu_serpentine [lrange $clk_flops $first $last] $serpentine]
}
lappend chains [dfu_serpentine [dict get $domains hclk] $serpentine]

set chain 0
foreach flops $chains {
  set order {}
  foreach flop $flops {
    lappend order [lindex $flop 0]
  }

  # Move a first stage off the end of the chain
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [dict exists $first_stages [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 922 "scan_stitch.tcl: chain $chain holds only synchronizer first stages"
  }
  set last [lindex $order $swap]
  set order [lreplace $order $swap $swap [lindex $order $end]]
  set order [lreplace $order $end $end $last]

  dfu_stitch $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"
  utl::info FLW 923 [format "scan_stitch.tcl: chain %d, %s, %d flops, ends at %s" \
    $chain $domain($last) [llength $order] [$last getName]]
  incr chain
}

utl::info FLW 924 "scan_stitch.tcl: [dict size $first_stages] synchronizer first stages"

# Supplies of the cells that placement and stitching added
global_connect
