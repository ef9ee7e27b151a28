# ==============================================================================
# dfu_shift.sdc  Scan shift mode constraints, times in ps
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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

# Scan mode stays high through shift and capture, so the register clock
# gates are forced open and the macro clock gates are held closed. The scan enable is
# left free, so that its switch between shift and capture and the capture
# cycle's functional paths are timed at the test clock.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# clk ports, half the period
# ------------------------------------------------------------------------------

set core       [at_mean_arrival clk]
set shift_half [expr {0.5 * $shift_period}]

set core_inputs [get_ports {
    rst_n scan_en scan_mode
    iss_valid iss_op iss_rm[*] iss_dst[*] iss_src_a[*] iss_src_b[*]
    iss_src_a_ready iss_src_b_ready iss_store_id[*] wk_valid wk_tag[*]
    ld_valid ld_tag[*] ld_data[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_outputs [get_ports {
    iss_ready gnt_valid gnt_op gnt_dst[*]
    ld_ready res_valid res_tag[*] res_data[*] res_flags[*] res_trap
    st_valid st_id[*] st_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]
}]

set_input_delay  {*}$core -max $shift_half $core_inputs
set_input_delay  {*}$core -min 0           $core_inputs
set_output_delay {*}$core -max $shift_half $core_outputs
set_output_delay {*}$core -min 0           $core_outputs

# ------------------------------------------------------------------------------
# hclk ports, half the period
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set fabric_inputs [get_ports {
    hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*]
    hwdata[*] hready scan_in[7]
}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]

set_input_delay  {*}$fabric -max $shift_half $fabric_inputs
set_input_delay  {*}$fabric -min 0           $fabric_inputs
set_output_delay {*}$fabric -max $shift_half $fabric_outputs
set_output_delay {*}$fabric -min 0           $fabric_outputs

# Chain 7 is on hclk, so the scan enable also takes the hclk budget. Its
# paths into the hclk flops are then timed against hclk, while those that
# count from clk take the crossing bound below.
set_input_delay  {*}$fabric -max $shift_half -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric -min 0           -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# clk and hclk crossings
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings, synchronizers and handshake-held data, and the
# scan enable counted from the other clock are bounded to one shift period
# without clock latency.

# Acknowledge, read data, error bit and scan enable into the hclk side
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Request, address, write flag, write data and scan enable into the clk side
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# No hold check between asynchronous clocks, clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# No hold check between asynchronous clocks, hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
