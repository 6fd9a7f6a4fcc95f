# Placement

source flow/libraries.tcl
source flow/scan.tcl
set build $::env(FLOW_BUILD)
set part $::env(PLACE_PART)

# Load the design at the slow corner
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}

if {$part eq "global"} {
  # Spread the cells for wire length and routing, then stitch the chains
  # by where the flops landed
  read_db $build/2_floorplan.odb
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_placement -density 0.60 -routability_driven
  scan_stitch
  write_db $build/3_1_global_place.odb
  exit
}

read_db $build/3_1_global_place.odb
source $platform/setRC.tcl
foreach file $::env(FUNC_SDC) {
  source $file
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)

# Give every tie load its own tie cell
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}

# Buffer every port, the forwarded clocks too, so that their long wires to
# the north and east edges do not load the ck_half root. buffer_ports skips
# the inputs held by case analysis, so those get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach name {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Repair slew, capacitance and setup at SS
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
write_db $build/3_place.odb
