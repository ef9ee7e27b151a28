# ==============================================================================
# macro_place.tcl  Register file rows along the north and south edges
# ==============================================================================

# Copy A (read copy 0) is one row of eight macros flush with the north core
# edge, copy B (read copy 1) the same along the south edge. Each bank is a cell
# of two macros, bits 63:0 west and 127:64 east, mirrored so that their pin
# edges face a channel between them. The rows fill the west 110 um.

set channel_width 10.0
set bank_gap      1.0

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set width  [ord::dbu_to_microns [$master getWidth]]

# ------------------------------------------------------------------------------
# Macros by copy, bank and half
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {read_copy\\?\[(\d+)\\?\].*bank_pair\\?\[(\d+)\\?\].*(lower|upper)} $name -> copy bank half]} {
    utl::error FLW 902 "macro_place.tcl: $name is no register file macro of a known bank"
  }
  dict set macros $copy $bank $half $name
}
if {[dict size $macros] != 2} {
  utl::error FLW 903 "macro_place.tcl: expected two read copies, found [dict size $macros]"
}

# ------------------------------------------------------------------------------
# Row heights
# ------------------------------------------------------------------------------

# The macro pins must sit on M4 tracks, so each row moves inwards from its
# core edge to the first height that puts them there (in dbu)
set tracks   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set pattern  [$tracks getGridPatternY 0]
set origin   [lindex $pattern 0]
set pitch    [lindex $pattern 2]
set pin_box  [[lindex [[$master findMTerm "rdata_out\[0\]"] getMPins] 0] getBBox]
set pin_low  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_high [expr {[$master getHeight] - $pin_low}]

set north [expr {[$core yMax] - [$master getHeight]}]
set north [expr {$north - (($north + $pin_low - $origin) % $pitch)}]
set south [$core yMin]
set south [expr {$south + ($pitch - ($south + $pin_high - $origin) % $pitch) % $pitch}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pins are on the west edge of an unflipped macro and read data at its
# bottom. Copy A keeps read data at the bottom, facing the core, and copy B
# is flipped so that its read data faces north.
set rows [list \
  0 [list y $north lower MY   upper R0] \
  1 [list y $south lower R180 upper MX]]

set left       [ord::dbu_to_microns [$core xMin]]
set bank_width [expr {2 * $width + $channel_width}]

dict for {copy row} $rows {
  set y [ord::dbu_to_microns [dict get $row y]]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$left + $bank * ($bank_width + $bank_gap)}]
    foreach half {lower upper} location [list $x [expr {$x + $width + $channel_width}]] {
      place_macro -macro_name [dict get $macros $copy $bank $half] \
        -location [list $location $y] -orientation [dict get $row $half] -exact
    }
  }
}

# Each macro must sit inside the core
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set box [$inst getBBox]
  puts [format "macro %-52s %-5s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin]} {
    utl::error FLW 904 "macro_place.tcl: [$inst getName] lies outside the core"
  }
}
