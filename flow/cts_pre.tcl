# ==============================================================================
# cts_pre.tcl  Macro clock pins off the tree build
# ==============================================================================

# The tree builder would give the sixteen macros a tree of their own, clocked
# apart from the registers. Their clock pins leave the net here, and
# cts_post.tcl hangs them on leaves of the register tree.

global dfu_macro_clock_pins
set dfu_macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend dfu_macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "cts_pre.tcl: [llength $dfu_macro_clock_pins] macro clock pins set aside"
