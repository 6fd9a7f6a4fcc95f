# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on the rows, wide-pitch straps on M5 to M7 to leave the
# crossbar its tracks, and dense top straps on M8 and M9 as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place the M5 pairs just outside the lane RAM halos (x 35.4 and 305.9), because
# the rows there are fed from one end only and drop most where that end is far.
# The offset is to the first (VSS) strap's centre from the core edge. It and
# the 0.216 um between centres (six M3 tracks) put both straps' M2 to M5
# stacks on M3 track centres, so that each 90 nm M3 landing blocks three
# tracks and keeps 18 nm to the next wire. Off-track landings blocked four
# and left 7 nm, under the M3 spacing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 10.8 -offset 2.061
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0

# Add an M5 pair inside each row end beside the centre column's macros. The
# pitch leaves those ends up to 7.7 um from the nearest pair, and in run F14
# the ck_lane root buffer at one of them drew the static drop to 3.23% (22.6
# mV against 21), 12 mV of it along the last 6 um of rail. Each pair stays on
# the M3 track grid of the pairs above.
set strap_grid 0.036
set pdn_block [ord::get_db_block]
set dbu [$pdn_block getDbUnitsPerMicron]
set core_left [expr {[[$pdn_block getCoreArea] xMin] / double($dbu)}]
set end_straps {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_32x46 fakeregfile_64x64}} {
    continue
  }
  set box [$inst getBBox]
  set row_end [expr {[$box xMin] / double($dbu) - 1.08}]
  set row_start [expr {[$box xMax] / double($dbu) + 1.08}]
  set left [expr {2.061 + $strap_grid * floor(($row_end - 1.0 - $core_left - 2.061) / $strap_grid)}]
  set right [expr {2.061 + $strap_grid * ceil(($row_start + 0.6 - $core_left - 2.061) / $strap_grid)}]
  foreach offset [list $left $right] {
    set offset [format %.3f $offset]
    if {$offset ni $end_straps} {
      lappend end_straps $offset
    }
  }
}
foreach offset $end_straps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 10.8 -offset $offset -number_of_straps 1
}
puts "pdn: M5 pairs at the centre column's row ends, offsets $end_straps"

# Keep M8 and M9 on the 43.2 um bump grid, with every eighth pair under a bump
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0

# Connect the layers
# Connect the M1 and M2 rails every 0.54 um, not with a cut at every via
# pitch. The full arrays put 4.3 million V1 cuts on the rails, and each
# detailed-route worker holds the cuts of its region: the router's first
# pass held 14.1 GB at 10% with them (run F2) and 9.5 GB with these (run M1).
# The static drop is the same, because it peaks at the context macros.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stack vias from M5 straight up to M8, so the cells do not depend on the sparse
# M6 and M7 straps. Space their cuts like the M6 to M7 vias below, and keep each
# stack to four cuts so that its M6 landing blocks few crossbar tracks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
# Space the M6 to M7 and M8 to M9 cuts apart, because the default arrays break the kit's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps across each macro reach its M4 supply pins and stack up
# to M8. The halo is half the placement halo, so that the core M5 straps at the
# row ends are not trimmed.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
# Keep these stacks to four cuts as well: with full arrays their M6 landings
# were as tall as the M8 straps (1.6 um) and broke the M6 width limit
# (M6.W.2, 172 markers in run D1), and their M7 landings the V7 enclosure
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
