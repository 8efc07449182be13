# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# functional mode
# scan shift and the reset synchronizer bypass are held off, as the tester does outside scan
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# the clocks are asynchronous and every crossing is a two-flop synchronizer on a level, with data
# held while it is sampled, so the bound keeps the held data and the level within one core cycle
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning, since the synchronizers resolve the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core reset
# core_rst_n is asynchronous and clears the reset synchronizer at once, so only a bound applies,
# and its zero input delay only gives the bounded paths a start
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# its release is synchronized, so hold and removal against core_clk do not apply
set_false_path -hold -from [get_ports core_rst_n]

# samples from the equalizer
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {eq_data[*] eq_valid}]

# decisions to the fec
set_output_delay {*}$core_outside -max 600 [get_ports {fec_data[*] fec_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {fec_data[*] fec_valid}]

# ahb-lite slave and fabric reset
set fabric_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {fab_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1100 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1100 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan ports
# scan_in and scan_out carry no function in this mode, and a token budget of 100 ps against the
# clock of their chain keeps their paths timed
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[34]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[34]}]
