# Detailed routing, capped at ROUTE_END_ITER passes. The markers left at the
# cap and the antennas are repaired by flow/detail_repair.tcl on the saved
# database.

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_1_grt.odb

# Every clock net at twice the default spacing on M1 to M9, the rule that
# the tree builder gives its root and trunk nets (218 nets). The other
# 1,268 clock nets, the leaves among them, are routed as signals on M2 to
# M7 (the -clock layers bind only clock nets that drive no register), and
# in run F16 one leaf of 30 registers, 92 um of M2 to M4, gave 63.1 ps of
# clock slew at TT against 60 (F15: 43.8 ps worst). The rule takes the
# coupling to the neighbouring wires off the clock wires. Twice the
# default width would lower their resistance too, but it is not among the
# widths that the technology allows on M2 to M7 (LEF58_WIDTHTABLE). The
# rule is given here, after the global routes: given before them (run
# F17), the global router took the clock nets round the extra tracks:
# ck_lane insertion on the global-route estimates at SS after the first
# repair session rose from 392.6 ps (F16) to 415.0 ps, and setup after
# the repair rounds fell from -6.3 ps to -41.0 ps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set clock_rule [odb::dbTechNonDefaultRule_create $block clock_double_spacing]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set routing_layer [$tech findLayer $layer]
  set layer_rule [odb::dbTechLayerRule_create $clock_rule $routing_layer]
  $layer_rule setWidth [$routing_layer getWidth]
  $layer_rule setSpacing [expr {2 * [$routing_layer getSpacing]}]
}
set assigned 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $clock_rule
    incr assigned
  }
}
puts "detail: clock spacing rule given to $assigned clock nets"

# On run D2 the router reached one marker (an M3 metal spacing) in its 14th
# pass and then spent over two hours of passes on it without a change.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1
write_db $build/5_2_1_route.odb
