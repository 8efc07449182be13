# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# scan shift
# the tester holds shift and the reset synchronizer bypass on for the whole load and unload
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clock domain crossings
# both clocks come from the tester at the same period but with no fixed phase, so the
# functional crossings keep their bound here too
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning, since the synchronizers resolve the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core side of the tester
# chains 0 to 33 are the tiles' and the top's core chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports [list core_rst_n {eq_data[*]} eq_valid {*}$core_scan_in]]
set core_outputs [get_ports [list {fec_data[*]} fec_valid {*}$core_scan_out]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric side of the tester
# chain 34 is the fabric chain
set fabric_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {fab_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[34]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[34]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
