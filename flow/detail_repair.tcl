# The routed database: antennas repaired, and the markers left at the
# router's cap counted and listed in reports/route_markers.rpt. A repair of
# those markers needs another detailed route of the whole block (two hours
# or more), so they stay listed for sign-off's DRC to judge.

source flow/libraries.tcl
source flow/markers.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_2_1_route.odb
set last $reports/route_drc.rpt
# A report older than the route's input is left from an earlier run
if {[file exists $last] && [file mtime $last] < [file mtime $build/5_1_grt.odb]} {
  error "detail_repair: $last is older than 5_1_grt.odb"
}
set markers [count_markers $last]

# Repair the antennas that detailed routing left, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  incr rounds
  detailed_route -output_drc $reports/route_drc_antenna_$rounds.rpt -verbose 1
  set last $reports/route_drc_antenna_$rounds.rpt
  set markers [count_markers $last]
}
check_antennas -report_file $reports/antennas.txt
file copy -force $last $reports/route_markers.rpt
puts "detail_repair: $markers router markers left"
write_db $build/5_2_route.odb
