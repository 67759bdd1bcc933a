# ============================================================================
# pdn.tcl : strip supply grid from rails to the M9 bump straps
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
platform_read SS $::env(PLACE_VTS)
read_lef $::env(TILE_LEF)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/top/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- tile pitch
# The straps that feed the rows repeat with the tiles, so every channel
# gets the same pair in the same place.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_0 [lindex $tiles 0 1]
set tile_1 [lindex $tiles 1 1]
set tile_pitch [expr {double([[$tile_1 getBBox] xMin] - [[$tile_0 getBBox] xMin]) / $dbu}]
set tile_width [expr {double([[$tile_0 getBBox] getDX]) / $dbu}]
set channel_x  [expr {double([[$tile_0 getBBox] xMin]) / $dbu - ($tile_pitch - $tile_width)}]

# ---------------------------------------------------------------- grid
# Rows have M1 and M2 rails. M7 straps come down to the rails by stacked
# vias, four pairs a tile pitch with one pair in the west third of each
# channel, which leaves the channel's middle to the clock and repeaters.
# M8 and M9 carry the bump supply: their straps stand 4.375 um apart,
# centred on each bump's row and column, so that every 16 um bump covers
# two straps of its own rail on each layer. pdngen's offsets give the
# centre of the first strap.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set m7_pitch [expr {$tile_pitch / 4}]
set m7_offset [expr {fmod($channel_x + 0.7 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.306 -pitch $m7_pitch -offset $m7_offset

set m8_offset [expr {fmod([lindex $bump_rows 0] - 1.5 * $bump_strap_pitch / 2 - $core_y + 10 * $bump_strap_pitch, $bump_strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.775 -pitch $bump_strap_pitch -offset $m8_offset
set m9_offset [expr {fmod([lindex $bump_columns 0] - 1.5 * $bump_strap_pitch / 2 - $core_x + 10 * $bump_strap_pitch, $bump_strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.775 -pitch $bump_strap_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
# The stacked vias from the M2 rails to the M7 straps are drawn at a 78 nm
# cut pitch, since pdngen's default V6 arrays put their cuts 34 nm apart
# and the deck wants 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V8 arrays break the wide-metal rule, so the connection
# gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- tiles
# M6 straps run over the tiles only, across the tiles' M5 supply pins and
# under the M7 straps. Between the tiles they would stand in the way of the
# stacked vias down to the rails.
define_pdn_grid -macro -cells [[$tile_0 getMaster] getName] -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.384 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tile -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------- check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
