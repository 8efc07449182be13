source [file dirname [info script]]/settings.tcl

# libraries and floorplan
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_liberty $tile_liberty
read_db $results/floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
# the kit gives M8 and M9 no resistance, which the drop analysis cannot take
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set_dont_use $dont_use_cells

source [file dirname [info script]]/regions.tcl

# the scan controls are left free in the flow, so that repair builds the scan_en tree and
# times the shift paths too
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

# global placement
# placement by wire length, since the spine's paths have room and timing-driven placement
# added some 3,000 buffers here for no slack that the placed design needed
global_placement -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# scan chains by location
source [file dirname [info script]]/../scan_stitch.tcl

# ports and electrical repair
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
detailed_placement

# timing repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# functional timing with ideal clocks, area, power and drop
set_case_analysis 0 [get_ports $scan_enable]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $results/place_report.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cell_usage >> $report
report_power >> $report
analyze_power_grid -net VDD >> $report
analyze_power_grid -net VSS >> $report

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
