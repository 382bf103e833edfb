# Top grid: rails and M5 in the top region, M6/M7 over the partitions, M8/M9 mesh for the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps on a layer that a partition occupies stop at its outline.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the lanes, and the links from lanes 0 to 2 cross the lanes
# east of them on it. Straps at twice the M5 pitch leave it 6% more tracks for them.
# A strap pair over the gcell row of the lanes' north pins left that row without horizontal tracks, and
# pins under an M7 strap could not be reached (eighteenth route). Pairs halfway up the channel above the
# lanes took tracks from the links there, and the top's global route kept overflow (nineteenth route).
# So each pair ends 1 um below the lanes' north edge, 1.1 um from where a fixed offset had put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pfd_lane" } {
    set lane_top [expr { max($lane_top, [[$inst getBBox] yMax]) }]
  }
}
set core_bottom [[$block getCoreArea] yMin]
set m6_pitch 10.8
set m6_clearance 1.0
set m6_half_pair 0.336
set m6_pair_centre 0.192
set m6_offset [expr { fmod(($lane_top - $core_bottom) / double($dbu) - $m6_clearance - $m6_half_pair - $m6_pair_centre, $m6_pitch) }]
utl::info FLW 924 "M6 straps at offset [format %.3f $m6_offset] um, lanes' north edge at [expr { $lane_top / double($dbu) }] um"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [format %.3f $m6_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
# M8 is at half the M9 pitch, which costs no signal tracks. The strip west of the first VSS bump
# column and the extractor are fed sideways on it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions and FIFO SRAMs
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pfd_lane
add_pdn_connect -grid lanes -layers {M5 M6}

define_pdn_grid -name extractor -voltage_domains CORE -macro -cells pfd_extractor
add_pdn_connect -grid extractor -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid fifo -layers {M4 M5}
