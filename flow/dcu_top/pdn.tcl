add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# partition column
set partition [lindex [find_macros $blocks] 0]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set partition_left [microns [lindex [$partition getLocation] 0]]
set partition_middle [expr {[microns [[$partition getMaster] getWidth]] / 2}]

# The drop analysis draws each partition's current at the middle of its M6
# pins, so the M7 and M9 straps of both rails stand at about equal distances
# from that line, one rail on each side, and the bumps sit on those M9 straps.
set m6_pair_middle [expr {1.08 + (0.288 + 0.096) / 2}]
set m8_width 0.96
set m8_spacing 0.5
set m8_offset [expr {$m6_pair_middle - ($m8_width + $m8_spacing) / 2}]
set m9_width 3.2
set m9_spacing 1.0
set m9_pitch 8.64
set m9_offset [expr {fmod($partition_left + $partition_middle - $core_left - ($m9_width + $m9_spacing) / 2, $m9_pitch)}]

# the partitions' grid in the top's own area, M7 for the top's routing, and
# M8 and M9 over the whole die
# M8 follows the M6 pin pairs at the M6 pitch, so each M7 strap steps from a
# partition pin to M8 within half a micron.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at their default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# store supply pins are M4 bars under the M5 straps; partition pins are its M6 straps
define_pdn_grid -name stores -macro -cells {fakeram_256x128} -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid stores -layers {M4 M5}

# M7 over the partitions
# The partition is fed only where M7 crosses its M6 pins, and its own drop is
# set by the M6 run between crossings. Straps alternate every 1.28 um, 2.56 um
# per rail, and replace the top's 5.4 um straps over the partitions only, so
# the top keeps its M7 tracks in the channel and the east. VSS stands 0.576 um
# west of the middle line and VDD 0.704 um east of it.
# The partition's drop analysis keeps a feed point only where its M6 pins hold
# a node, every 0.64 um from 0.22 um off the partition's west edge, so every
# crossing is put on that grid (0.24 um is the nearest M7 track). A phase off
# that grid lost most feed points and read 12% on the partition. M7 takes no
# strap wider than 0.544 um.
set m7_step 1.28
set m7_pitch 2.56
set node_step 0.64
set node_phase 0.24
set m7_vss [expr {$node_phase + $node_step * round(($partition_middle - $m7_step / 2 - $node_phase) / $node_step)}]
define_pdn_grid -name partitions -macro -cells $blocks -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing [expr {$m7_step - 0.544}] -pitch $m7_pitch \
  -offset [expr {fmod($m7_vss, $m7_pitch)}] -starts_with GROUND
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
