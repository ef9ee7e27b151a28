# ==============================================================================
# dfu_func.sdc  Functional mode constraints, times in ps
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period   1111.0
set fabric_period 3333.0

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so its arcs carry twice
# the derate of the kit cells. Its setup and hold checks are both scaled up,
# because a smaller hold requirement would help the early paths.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Scan mode is off in functional operation. It opens the register clock gates
# and holds the macro write enables and the 16 macro clock gates closed, none
# of which is a functional path.
# The scan enable stays free, so that shift paths get their hold checks here.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# clk: issue and wakeup, west edge
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set issue_inputs [get_ports {
    iss_valid iss_op iss_rm[*] iss_dst[*] iss_src_a[*] iss_src_b[*]
    iss_src_a_ready iss_src_b_ready iss_store_id[*] wk_valid wk_tag[*]
}]
set issue_outputs [get_ports {iss_ready gnt_valid gnt_op gnt_dst[*]}]

set_input_delay  {*}$core -max 720 $issue_inputs
set_input_delay  {*}$core -min 0   $issue_inputs
set_output_delay {*}$core -max 720 $issue_outputs
set_output_delay {*}$core -min 0   $issue_outputs

# ------------------------------------------------------------------------------
# clk: load return, result and store data, north edge
# ------------------------------------------------------------------------------

set load_inputs  [get_ports {ld_valid ld_tag[*] ld_data[*]}]
set north_outputs [get_ports {
    ld_ready res_valid res_tag[*] res_data[*] res_flags[*] res_trap
    st_valid st_id[*] st_data[*]
}]

set_input_delay  {*}$core -max 560 $load_inputs
set_input_delay  {*}$core -min 0   $load_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0   $north_outputs

# ------------------------------------------------------------------------------
# clk: reset and scan, half the period
# ------------------------------------------------------------------------------

set core_half [expr {0.5 * $core_period}]

set core_controls [get_ports {
    rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]
}]

set_input_delay  {*}$core -max $core_half $core_controls
set_input_delay  {*}$core -min 0          $core_controls
set_output_delay {*}$core -max $core_half $core_scan_outputs
set_output_delay {*}$core -min 0          $core_scan_outputs

# ------------------------------------------------------------------------------
# hclk: AHB-Lite, south edge
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set ahb_inputs [get_ports {
    hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*]
    hwdata[*] hready
}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$fabric -max 1300 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1300 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# hclk: scan, half the period
# ------------------------------------------------------------------------------

set fabric_half [expr {0.5 * $fabric_period}]

set_input_delay  {*}$fabric -max $fabric_half [get_ports scan_in[7]]
set_input_delay  {*}$fabric -min 0            [get_ports scan_in[7]]
set_output_delay {*}$fabric -max $fabric_half [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0            [get_ports scan_out[7]]

# ------------------------------------------------------------------------------
# clk and hclk crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them enters a two-flop
# synchronizer, carries address, data or status that the request and
# acknowledge handshake holds stable, or is the scan enable (timed against
# clk) reaching the hclk flops, which is static in functional operation.
# Each is bounded to one core period without clock latency, so that held
# data settles before the synchronized handshake is seen.

# Acknowledge, read data, error bit and scan enable into the hclk side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Request, address, write flag and write data into the clk side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# No hold check between asynchronous clocks, clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# No hold check between asynchronous clocks, hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
