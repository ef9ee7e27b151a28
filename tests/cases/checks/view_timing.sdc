# ==============================================================================
# view_timing.sdc  Plain constraints of view_timing.v, times in ps
# ==============================================================================

create_clock -name clk  -period 1111.0 [get_ports clk]
create_clock -name hclk -period 3333.0 [get_ports hclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_operating_conditions -analysis_type on_chip_variation

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# clk
# ------------------------------------------------------------------------------

set_input_delay  720 -clock clk -max -reference_pin [get_pins wakeup_flop/CLK] [get_ports wk_valid]
set_input_delay  600 -clock clk -max -reference_pin [get_pins wakeup_flop/CLK] [get_ports iss_valid]
set_input_delay  560 -clock clk -max -reference_pin [get_pins wakeup_flop/CLK] [get_ports ld_valid]
set_input_delay  555 -clock clk -max -reference_pin [get_pins wakeup_flop/CLK] [get_ports scan_in]
set_input_delay  0   -clock clk -min -reference_pin [get_pins wakeup_flop/CLK] [get_ports {wk_valid iss_valid ld_valid scan_in}]
set_output_delay 500 -clock clk -max -reference_pin [get_pins wakeup_flop/CLK] [get_ports res_valid]
set_output_delay 0   -clock clk -min -reference_pin [get_pins wakeup_flop/CLK] [get_ports res_valid]

# ------------------------------------------------------------------------------
# hclk
# ------------------------------------------------------------------------------

set_input_delay  1300 -clock hclk -max -reference_pin [get_pins select_flop/CLK] [get_ports hsel]
set_input_delay  0    -clock hclk -min -reference_pin [get_pins select_flop/CLK] [get_ports hsel]
set_output_delay 1300 -clock hclk -max -reference_pin [get_pins select_flop/CLK] [get_ports hreadyout]
set_output_delay 0    -clock hclk -min -reference_pin [get_pins select_flop/CLK] [get_ports hreadyout]
