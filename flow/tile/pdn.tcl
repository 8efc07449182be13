set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set core_bottom [expr {double([$core yMin] - [$die yMin]) / $dbu}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# free M6 bands, one centred in each period so that MX copies keep them in place. Each band
# is two tracks taller than its share, so that its edge tracks, which a wire may not take at
# every offset of the tile, still leave the share free. Straps keep band_gap from a band,
# or pdngen drops them at the blockage.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [expr {double([$m6 getPitch]) / $dbu}]
set band_period [expr {$die_height / $free_band_count}]
set band_height [expr {(ceil($band_period * $free_band_share / $m6_pitch) + 2) * $m6_pitch}]
set band_bottom [expr {($band_period - $band_height) / 2}]
set below_offset [expr {$band_bottom - $core_bottom - $band_gap - 1.5 * $m6_width - $m6_spacing}]
set above_offset [expr {$band_bottom - $core_bottom + $band_height + $band_gap + 0.5 * $m6_width}]
for {set band 0} {$band < $free_band_count} {incr band} {
    set bottom [expr {$band * $band_period + $band_bottom}]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMin] + round($bottom * $dbu)}] \
        [$die xMax] [expr {[$die yMin] + round(($bottom + $band_height) * $dbu)}]
}
puts [format "free M6 bands: %d of %.3f um in periods of %.3f um" $free_band_count $band_height $band_period]

# rails, M5 straps, M6 pairs on both sides of each band; the M6 straps become the supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $band_period -offset $below_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $band_period -offset $above_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
