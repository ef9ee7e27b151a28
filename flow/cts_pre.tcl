# ==============================================================================
# cts_pre.tcl  Macro clock gates off the tree build
# ==============================================================================

# The tree builder would give the gated macro clocks a branch of their own,
# clocked apart from the registers. The gates' clock pins leave the net here,
# and cts_post.tcl hangs each gate on a leaf level of the register tree.

global dfu_macro_gates
set dfu_macro_gates {}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 943 "cts_pre.tcl: [$inst getName]/$pin is not driven by a clock gate"
    }
    if {[lsearch -exact $dfu_macro_gates $gate] < 0} {
      lappend dfu_macro_gates $gate
    }
  }
}

foreach gate $dfu_macro_gates {
  [$gate findITerm CLK] disconnect
}
utl::info FLW 931 "cts_pre.tcl: [llength $dfu_macro_gates] macro clock gates set aside"
