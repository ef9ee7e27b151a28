name,figure,value
dfu,bench_cycles,3384
dfu,bench_cycles_per_multiply,6
dfu,bench_grant_to_writeback_cycles,19
dfu,bench_multiplier_groups,2
dfu,cell_area_um2,6946.1
dfu,core_area_um2,18703.2
dfu,cycles_per_multiply_times_groups,12
dfu,die_area_um2,19980.3
dfu,excepted_endpoints,12918
dfu,exceptions,11
dfu,hold_slack_ns,0.003493
dfu,max_delays_ns,11.111
dfu,period_ns,1.111
dfu,power_mw,47.5347
dfu,setup_slack_ns,0.019602
dfu,synth_cells,48197
dfu,timed_endpoints,32039
dfu,wire_length_um,346464
dfu,writeback_latency_less_passes,13
dfu-rounding,bench_cycles,3384
dfu-rounding,bench_cycles_per_multiply,6
dfu-rounding,bench_grant_to_writeback_cycles,19
dfu-rounding,bench_multiplier_groups,2
dfu-rounding,cell_area_um2,6946.51
dfu-rounding,core_area_um2,18703.2
dfu-rounding,cycles_per_multiply_times_groups,12
dfu-rounding,die_area_um2,19980.3
dfu-rounding,eco_instances,20
dfu-rounding,excepted_endpoints,12918
dfu-rounding,exceptions,11
dfu-rounding,hold_slack_ns,0.003012
dfu-rounding,max_delays_ns,11.111
dfu-rounding,period_ns,1.111
dfu-rounding,power_mw,47.5348
dfu-rounding,setup_slack_ns,0.019778
dfu-rounding,synth_cells,48280
dfu-rounding,timed_endpoints,32039
dfu-rounding,wire_length_um,346498
dfu-rounding,writeback_latency_less_passes,13
