# Slew and load repair on the routed wires

source flow/libraries.tcl
source flow/markers.tcl
source flow/split.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set corner $::env(ROUTE_SLEW_CORNER)
set part $::env(ROUTE_SLEW_PART)

# One corner per session, as in the other repair rounds
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
set output $build/$::env(ROUTE_SLEW_OUTPUT)
read_db [expr {$part eq "repair" ? "$build/$::env(ROUTE_SLEW_INPUT).odb" : "$output.repair.odb"}]
set ::clock_tree_built 1
foreach file $::env(FUNC_SDC) {
  source $file
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/route_layers.tcl
set block [ord::get_db_block]

# Rename each net that shares its name with a cell, as flow/eco.tcl does,
# because a SPEF reader takes such a net's nodes for the cell's pins
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Check the scan enable and test mode trees as well, which case analysis
# holds constant in functional mode. Sign-off's worst pins at TT and FF were
# scan-enable pins.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports

proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extract the routed wires and time them from a written SPEF, as sign-off
# does. The timer does not see the extraction in memory. The placement
# estimates come first, so that the resizer estimates the nets it changes.
# The global-route estimates cannot serve here: a net that took an antenna
# diode after the global route stops the resizer (RSZ-0074, found route to
# 7 pins, expected 8).
proc extract {spef} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
set markers_file $reports/route_slew_markers_$corner.rpt
if {$part eq "repair"} {
  file delete -force $output.repair.odb
  estimate_parasitics -placement
  extract $build/route_slew_$corner.spef
  puts "route_slew: $corner before repair"
  report_check_types -max_slew -max_capacitance -violators
  lassign [violations] slews loads
  puts "route_slew: $corner $slews slew and $loads capacitance violations before repair"
  set_case_analysis 0 $test_ports
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis $test_ports

  # A round with nothing to repair routes nothing, so its marker list is empty
  if {$slews + $loads == 0} {
    puts "route_slew: $corner nothing to repair"
    close [open $markers_file w]
    write_db $output.odb
    exit
  }

  # Note each cell's master and place, to find what the repair touched
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair with small margins, because these are the extracted wires. The
  # resizer tries a larger driver before it adds buffers.
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose

  # Split the nets that are still over the libraries' 320 ps less the
  # margin. At TT in run R1 repair_design found the 28 pins' nets and left
  # them, being under the limit on its own estimate.
  split_nets [$block getNets] [expr {320.0 * (100 - $::env(ROUTE_SLEW_MARGIN)) / 100.0}] route_slew_split_$corner

  # Lock the cells that the repair left alone while the new and resized ones
  # are legalized, and free them after. Without the lock, legalization moved
  # 740 neighbours in the SS round of run R1, whose nets all had to be
  # routed again.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [violations] slews loads
  puts "route_slew: $corner $slews slew and $loads capacitance violations after repair, before routing"

  # List the cells that were resized, added or moved, and clear the wires of
  # their nets. The router keeps a net's old wires otherwise, and those no
  # longer reach a moved pin.
  set resized 0
  set added 0
  set moved 0
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq $now} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    } else {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_slew: $corner $resized cells resized, $added added, $moved moved, [dict size $dirty] nets to route again"
  if {[dict size $dirty] == 0} {
    close [open $markers_file w]
    write_db $output.odb
    exit
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_slew_$corner.rpt
  write_db $output.repair.odb
  exit
}

# Route in a session of its own, without the extraction in memory. Routed
# in the repair session, the router had grown to 22.4 GB before track
# assignment in run R1. Note that detailed_route takes up every net again,
# not only the cleared ones: in run R1 its track assignment covered as many
# wires as the first detailed route, so each round costs a whole detailed
# route in time and memory.
if {$part ne "route"} {
  error "route_slew: unknown ROUTE_SLEW_PART $part"
}

# Route the cleared nets, then repair any antennas that they bring, as
# flow/detail_repair.tcl does. Every router marker stops the stage.
set last $reports/route_slew_drc_$corner.rpt
detailed_route -output_drc $last -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  incr rounds
  set last $reports/route_slew_drc_${corner}_antenna_$rounds.rpt
  detailed_route -output_drc $last -verbose 1
}
set markers [count_markers $last]
if {$markers > 0} {
  error "route_slew: $corner left $markers router markers in $last"
}
if {[check_antennas]} {
  error "route_slew: $corner left antenna violations"
}
file copy -force $last $markers_file

# Extract again and count what is left
extract $build/route_slew_${corner}_after.spef
puts "route_slew: $corner after repair"
report_check_types -max_slew -max_capacitance -violators
lassign [violations] slews loads
puts "route_slew: $corner $slews slew and $loads capacitance violations after repair"
set_case_analysis 0 $test_ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $output.odb
file delete $output.repair.odb
