# ==============================================================================
# scan_swap.tcl  Every flop to its scan twin
# ==============================================================================

# DFFHQNxN becomes SDFHxN of the same drive and threshold. Both store D and
# drive QN, so the function is kept and each chain inverts at every stage.
# The scan enable joins every SE pin, and the scan inputs stay open until
# the chains are stitched after global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap.tcl: no scan twin for [$master getName]"
  }

  set name    [$inst getName]
  set data    [[$inst findITerm D] getNet]
  set clock   [[$inst findITerm CLK] getNet]
  set output  [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Any other register type would escape the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
    utl::error FLW 912 "scan_swap.tcl: [$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 913 "scan_swap.tcl: $swapped flops swapped to SDFH"
