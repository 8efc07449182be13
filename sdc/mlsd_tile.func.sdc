# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in functional mode, so the scan muxes pass D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# spine side, against the mean clock arrival
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$spine -max 700 $inputs
set_input_delay {*}$spine -min 0 $inputs
set_output_delay {*}$spine -max 700 [all_outputs]
set_output_delay {*}$spine -min 0 [all_outputs]
