# Routing

source flow/libraries.tcl
source flow/split.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set part $::env(ROUTE_PART)

# Load one corner and one mode. With both corners in one session the
# divided clocks take the slow latency up to the divider at the fast corner
# too. Global routing and its repair run at SS in functional mode; the
# repair rounds on the global routes follow at FF and SS in each mode.
# Every part reads the register libraries without the clock gates' arc
# condition, because hold rounds that read them as they are see none of
# the registers behind the gates in shift mode (run F2).
set corner [expr {[info exists ::env(ROUTE_CORNER)] ? $::env(ROUTE_CORNER) : "SS"}]
set mode [expr {[info exists ::env(ROUTE_MODE)] ? $::env(ROUTE_MODE) : "func"}]
source $platform/liberty_suppressions.tcl
define_corners $corner
read_corner_libraries $corner $build/liberty
set input [dict get {global 4_cts global_repair 5_1_0_grt repair {}} $part]
if {$part eq "repair"} {
  set input $::env(ROUTE_INPUT)
}
read_db $build/$input.odb
set ::clock_tree_built 1
foreach file [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}] {
  source $file
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Signals on M2 to M7 and clocks on M5 to M7. Reserve more of the lower
# layers' tracks for the detailed router than of the upper ones. With a
# quarter reserved on every layer, run F3's global routes used 38% of M2 and
# M3 but 18%, 20% and 2% of M5 to M7, and the router's first pass ended with
# 54,819 markers, 30,676 of them on M2 (end-of-line keep-out, shorts and
# spacing between pins and the wires beside them) and 47 min at 12 threads
# for that pass alone. Moving wiring off M2 and M3 leaves the router room at
# the pins (flow/route_layers.tcl).
source flow/route_layers.tcl

# Slew margins on these estimates. On F2 the extracted routed wires gave
# signal nets up to 29% more slew than the estimates at SS (99th
# percentile of nets estimated at 150 ps or more, worst 38%), so 20% left
# 40 pins over the limit. The capacitance margin stays, because no
# capacitance violation was found after routing.
set slew_margin 30
set cap_margin 10

# List the nets of the scan enable tree, through buffers and inverters
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set seen [dict create]
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}


if {$part eq "global"} {
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/congestion.rpt

  # Repair slew, load and setup at SS on the routed estimates, then route
  # the moved cells again. Hold follows in the repair rounds below.
  estimate_parasitics -global_routing
  puts "route: SS after global route"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  # Set each macro branch again on the routed clock nets, 10 ps ahead of
  # the registers that launch into its macros. Set on placement estimates,
  # the branches of run F2 came out 86 ps ahead of the latest ck_lane flop
  # on the routed wires. A delay stage is added or the last one taken out
  # until the bank's mean arrival is within 8 ps of its target.
  source flow/clock_branches.tcl
  correct_macro_branches 10.0
  write_db $build/5_1_0_grt.odb
  exit
}

# A repair session on the global routes keeps them up to date with the
# incremental router. When a setup move was put back, that router restored
# a net from guides that missed one of its pins (GRT-0304) and then stopped
# on an edge whose usage had wrapped below zero (GRT-0228, runs F6 and N7).
# Holding the named net out of setup repair (the remedy of F6) made the
# retry of N7 stop on ODB-0372, a repair move on the held net, and a retry
# that repaired on placement estimates and routed every net again read
# -85.3 ps of setup and -35.3 ps of hold at SS on N7's routes. So make runs
# a session that stops on a global router error once more with ROUTE_NO_SETUP
# set, and that session leaves setup alone: its hold and slew repairs keep
# the incremental router, and setup is left to the later rounds and the ECO
# (on N7's database the round then kept -58.3 ps and +27.8 ps).
set route_no_setup [expr {[info exists ::env(ROUTE_NO_SETUP)] && $::env(ROUTE_NO_SETUP)}]
if {$route_no_setup} {
  puts "route: setup repair left out in this session"
}

proc repair_setup {} {
  if {$::route_no_setup} {
    return
  }
  repair_timing -setup -setup_margin 10 -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
}

# Route the repaired nets again, incrementally. On the mended RTL the
# incremental router stopped with GRT-0116 (congestion) after the first
# repair round of trial N3, and again with -allow_congestion, where a full
# global route of the same repaired placement with its congestion
# iterations had no overflow on any layer (trial N5, M2 at 52.5%). So a
# failed incremental route is followed by a full one, which still stops
# the flow if it overflows.
proc end_incremental_route {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "route: the incremental global route failed ($message), routing every net again"
    global_route -congestion_iterations 50 -verbose -congestion_report_file $report
  }
}

# Repair the global routes in a session of their own. Taking a delay stage
# out of a macro branch destroys a net, and this OpenROAD leaves the net's
# estimated parasitics behind for the next net that takes its place: the
# repair below then stopped with EST-0104 (trial T2).
if {$part eq "global_repair"} {
  estimate_parasitics -global_routing

  # Leave margins, because extracted wires came out slower than these
  # estimates: 990 pins over the slew limit at SS in run C2
  global_route -start_incremental
  # Buffer the scan enable and test mode nets too, which case analysis holds
  # constant here: 16 scan-enable pins of lane 7 were over the slew limit at
  # FF in run D1
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 $test_ports
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_setup
  detailed_placement
  end_incremental_route $reports/congestion_repair.rpt

  # Add antenna diodes, which moves cells once more
  repair_antennas -iterations 5
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "route: SS after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  write_db $build/5_1_1_grt.odb
  exit
}

# A repair round on the global routes, at one corner in one mode. The
# routes are read back from the database, and the moved cells' nets are
# routed again incrementally. Hold after global route read -73.5 ps at FF
# in run D1, although it had been repaired at FF on placement estimates
# after the tree, and the detailed routes moved it by a few ps only
# (-76.9 ps at sign-off), so hold is repaired here, ahead of the detailed
# router, and not by ECO rounds that each need a detailed route.
if {$part eq "repair"} {
  set step $corner-$mode
  estimate_parasitics -global_routing
  puts "route: $step before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  if {$corner eq "FF"} {
    # Leave a margin for the detailed routes and for flat timing at the top
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    if {$mode eq "shift"} {
      # Slew on the scan enable at FF as well, where the scan flops' SE pins
      # load it 14% more than at SS: two nets of 66 and 86 SE pins were
      # 319 ps at SS and 336 ps at FF against 320 (run D2b)
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin

      # Hold the scan enable tree to 120 ps at FF. On F2 its routed nets had
      # up to 44% more slew than these estimates at FF (all 71 pins over the
      # limit after routing were on three of its nets, 197 to 246 ps
      # estimated, 334 to 343 ps routed). On F15 one net of 97 SE pins in
      # lane 3's front end went from 128.6 ps estimated to 337.6 ps routed,
      # 2.6 times, and 320 / 2.6 is 123 ps.
      set test_ports [get_ports {scan_en scan_mode}]
      unset_case_analysis $test_ports
      split_nets [scan_enable_nets] 120 scan_enable_split
      set_case_analysis 1 $test_ports
    }
  } elseif {$mode eq "shift"} {
    # Shift mode at SS: hold and the reset synchronizers' removal, where
    # the delayed scan-clock legs clock the registers late, then slew on
    # the scan enable, which is active here
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  } else {
    # The last round: functional mode at SS, where the hold buffers of the
    # rounds before may have taken setup slack
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_setup
  }
  detailed_placement
  end_incremental_route $reports/congestion_$step.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "route: $step after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_design_area
  write_db $build/$::env(ROUTE_OUTPUT).odb
  exit
}
