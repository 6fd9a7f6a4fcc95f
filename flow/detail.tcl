# Detailed routing, capped at ROUTE_END_ITER passes. The markers left at the
# cap and the antennas are repaired by flow/detail_repair.tcl on the saved
# database.

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_1_grt.odb

# On run D2 the router reached one marker (an M3 metal spacing) in its 14th
# pass and then spent over two hours of passes on it without a change.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1
write_db $build/5_2_1_route.odb
