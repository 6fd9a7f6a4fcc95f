# Timing ECO on the routed database

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step $corner-$mode

# Drop a stale router report from an earlier run of this round
file delete -force $reports/route_drc_eco_$step.rpt

# Load one corner and one mode: FF to repair hold, SS to repair slew,
# load and setup
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $build/$input.odb
set ::clock_tree_built 1
foreach file [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}] {
  source $file
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Time the routed wires from a written SPEF. Timed on the extraction in
# memory, hold at FF read -28.0 ps on run C2, and -45.0 ps from the same
# extraction written and read back, as sign-off reads it.
proc extract_and_read {name} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}
extract_and_read eco_$step
puts "eco: $step before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, and lock them, so that only new and
# resized cells move when the repairs are legalized
remove_fillers
array set before {}
set statuses {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  dict incr statuses [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: placement status of the cells: $statuses"

# Repair on the extracted parasitics
global_route -start_incremental
if {$corner eq "FF"} {
  repair_timing -hold -hold_margin 3
} else {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 2 -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
}
detailed_placement

# Release the locks, and tear up the wires of every net whose pins are
# new, resized or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $step changed $changed cells, [dict size $touched] nets to route again"

# Route the changed nets. The global router counts the routed wires as
# full, and stopped on congestion (GRT-0116, run E1), so it may leave
# overflow for the detailed router to settle.
if {$changed > 0} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/congestion_eco_$step.rpt
  detailed_route \
    -output_drc $reports/route_drc_eco_$step.rpt \
    -verbose 1
} else {
  global_route -end_incremental
}

# Fill and connect the supplies
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_and_read eco_${step}_after
puts "eco: $step after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $build/$output.odb
