add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# m6 straps
# one VDD and VSS pair in every band period, centred between the reserved bands
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set strap_pitch [expr {$::env(SAWYER_M6_PERIOD) * $track_pitch}]
set strap_width 0.288
set strap_spacing 0.096
set free_middle [expr {([lindex $tracks $::env(SAWYER_M6_BAND)] + [lindex $tracks [expr {$::env(SAWYER_M6_PERIOD) - 1}]]) / 2 / $dbu}]
set strap_offset [expr {$free_middle - $strap_width - $strap_spacing / 2 - [[$block getCoreArea] yMin] / $dbu}]
while {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}

# core grid, supply pins on the m6 straps
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# m5 at a quarter of the platform's pitch, since the drop along the thin m2 rails set the partition's ir
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.35} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# srams, joined from their m4 pins to the m5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
