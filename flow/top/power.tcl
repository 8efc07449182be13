# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and top mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 4}]
add_pdn_stripe -grid top -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset [expr {$strap_pitch_m8 / 4}]
add_pdn_stripe -grid top -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset [expr {$strap_pitch_m9 / 4}]
add_pdn_connect -grid top -layers {M1 M2}
# the stack from the rails to M7 holds V6 too, whose cuts need the wider pitch
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
# vias of the default pitch between M8 and M9 break the spacing rules of the kit
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# tiles
# the tiles' M6 supply pins join the M7 straps that cross them, at a wider via pitch than the
# default, which breaks the V6 spacing rule
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
