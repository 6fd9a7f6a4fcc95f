# Routing

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set part $::env(ROUTE_PART)

# Load the slow corner alone. With both in one session the divided clocks
# take the slow latency up to the divider at the fast corner too.
set corner SS
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
set input [dict get {global 4_cts detail 5_1_grt} $part]
read_db $build/$input.odb
set ::clock_tree_built 1
foreach file $::env(FUNC_SDC) {
  source $file
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Signals on M2 to M7 and clocks on M5 to M7. Reserve a quarter of every
# layer's tracks for the detailed router.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$part eq "global"} {
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/congestion.rpt

  # Repair slew, load and setup at SS on the routed estimates, then route
  # the moved cells again. Hold was repaired at FF after the clock tree, and
  # what routing changes there is left to the ECO stage, because a second
  # global route at FF alone costs as much as the first.
  estimate_parasitics -global_routing
  puts "route: SS after global route"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  # Leave margins, because extracted wires came out slower than these
  # estimates: 990 pins over the slew limit at SS in run C2
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10 -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

  # Add antenna diodes, which moves cells once more
  repair_antennas -iterations 5
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "route: SS after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  write_db $build/5_1_grt.odb
  exit
}

if {$part eq "detail"} {
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

  # Repair the antennas that detailed routing left, and route again
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route \
      -output_drc $reports/route_drc.rpt \
      -verbose 1
    incr rounds
  }
  check_antennas -report_file $reports/antennas.txt
  write_db $build/5_2_route.odb
  exit
}
