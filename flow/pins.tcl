# ==============================================================================
# pins.tcl  Port placement by edge and interface
# ==============================================================================

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Ports of each bus or scalar name in turn, bits in ascending order
proc dfu_ports {buses} {
  set names {}
  foreach bus $buses {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name  [$bterm getName]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      regsub {\[\d+\]$} $name "" stem
      if {$stem eq $bus} {
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "pins.tcl: no port named $bus"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread ports evenly from first to last (um) along one die edge, each on a
# routing track of its layer
proc dfu_place_edge {side first last names} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count  [llength $names]
  set step   [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]

  switch $side {
    west  { set layer M4; set size {0.240 0.024}; set fixed 0.0 }
    east  { set layer M4; set size {0.240 0.024}; set fixed $width }
    south { set layer M5; set size {0.024 0.240}; set fixed 0.0 }
    north { set layer M5; set size {0.024 0.240}; set fixed $height }
  }

  # M4 tracks run at y = 0.012 + 0.048 k, M5 tracks at x = 0.012 + 0.048 k.
  # The pins are placed FIRM, so that the pin placer of the placement stage,
  # which ORFS runs in any case, leaves them.
  set position $first
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    if {$side in {west east}} {
      set location [list $fixed $track]
    } else {
      set location [list $track $fixed]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core        [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# Macro rows: 28 um high, west 110 um of the core, north and south
set macro_height 28.0
set row_east     [expr {$core_left + 110.0}]

# ------------------------------------------------------------------------------
# West: grant, issue, clock and reset, wakeup
# ------------------------------------------------------------------------------

# Between the two macro rows, north to south. The clock lands within one
# pitch of the middle of the edge.
set west_names [dfu_ports {
  gnt_valid gnt_op gnt_dst
  iss_ready iss_valid iss_op iss_rm iss_dst iss_store_id
  clk rst_n
  iss_src_a iss_src_a_ready iss_src_b iss_src_b_ready
  wk_valid wk_tag
}]
set west_top    [expr {$core_top - $macro_height - 3.0}]
set west_bottom [expr {$core_bottom + $macro_height + 3.0}]
dfu_place_edge west $west_top $west_bottom $west_names

# ------------------------------------------------------------------------------
# North: load return and store data over copy A, result to the east
# ------------------------------------------------------------------------------

set load_names   [dfu_ports {ld_valid ld_ready ld_tag ld_data}]
set store_names  [dfu_ports {st_valid st_id st_data}]
set result_names [dfu_ports {res_valid res_tag res_flags res_trap res_data}]

set north_middle [expr {($core_left + $row_east) / 2.0}]
dfu_place_edge north [expr {$core_left + 2.0}] [expr {$north_middle - 0.5}] $load_names
dfu_place_edge north [expr {$north_middle + 0.5}] [expr {$row_east - 0.5}] $store_names
dfu_place_edge north [expr {$row_east + 2.0}] [expr {$core_right - 2.0}] $result_names

# ------------------------------------------------------------------------------
# South: AHB-Lite east of copy B, hclk in the middle
# ------------------------------------------------------------------------------

set ahb_names [dfu_ports {
  hrdata hreadyout hresp hsel htrans hwrite hsize hburst
  hclk hresetn
  hprot hready haddr hwdata
}]
dfu_place_edge south [expr {$row_east + 4.0}] [expr {$core_right - 2.0}] $ahb_names

# ------------------------------------------------------------------------------
# East: scan
# ------------------------------------------------------------------------------

# Chains 0 to 6 (clk) stitch seven bands of equal flop count from south to
# north, and each band's ports sit at the middle of its share of the edge.
# Chain 7 (hclk) serves the AHB logic in the south-east corner.
for {set chain 0} {$chain < 7} {incr chain} {
  set middle [expr {$core_bottom + ($chain + 0.5) * $core_height / 7.0}]
  dfu_place_edge east [expr {$middle - 0.5}] [expr {$middle + 0.5}] \
    [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
dfu_place_edge east [expr {$core_bottom + 2.0}] [expr {$core_bottom + 3.0}] \
  {scan_in[7] scan_out[7]}

set control_bottom [expr {$core_bottom + 0.5 * $core_height + 4.0}]
dfu_place_edge east $control_bottom [expr {$control_bottom + 1.0}] {scan_en scan_mode}
