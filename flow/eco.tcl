# Timing ECO on the routed database

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set corner $::env(ECO_CORNER)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# Load one corner: FF to repair hold, SS to repair setup
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $build/$input.odb
set ::clock_tree_built 1
foreach file $::env(FUNC_SDC) {
  source $file
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: $corner before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's master and place, and lock them, so that only new and
# resized cells move when the repairs are legalized
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair on the extracted parasitics
global_route -start_incremental
if {$corner eq "FF"} {
  repair_timing -hold -hold_margin 2
} else {
  repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
}
detailed_placement

# Release the locks, and tear up the wires of every net whose pins are
# new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$corner.rpt

# Route the changed nets, fill and connect the supplies
detailed_route \
  -output_drc $reports/route_drc_eco_$corner.rpt \
  -verbose 1
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${name}_ASAP7_75t_L
}
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: $corner after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/$output.odb
