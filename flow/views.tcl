# Hand-off views

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# Load one corner only. With several loaded, the fast view would take the
# slow corner's clock-to-output delays and hide hold misses at the top.
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build/final.odb
puts "views: $corner"

# Read the functional constraints without the driving cells, which the
# timing model would otherwise count into every arc from the clock port
set ::clock_tree_built 1
foreach file $::env(FUNC_SDC) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $text "" text
  eval $text
}

# Extract the parasitics of the routed wires
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rx_lane_allocator_$corner.spef

# Time the model on the written SPEF, because the extraction held in
# memory gave hold 17 ps better than the same wires read back (run C2, FF)
read_spef $views/rx_lane_allocator_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name rx_lane_allocator_$corner $views/rx_lane_allocator_$corner.lib

# Write the corner-free views once, with the slow corner. The abstract is
# written with whole layers blocked and the keep-out then cut out of every
# layer, so that the chip can place the PLL and route to it there.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  write_abstract_lef -bloat_occupied_layers $views/rx_lane_allocator.raw.lef
  exec python3 scripts/lef_keepout.py --keepout \
    [expr {[$keepout xMin] / double($dbu)}] [expr {[$keepout yMin] / double($dbu)}] \
    [expr {[$keepout xMax] / double($dbu)}] [expr {[$keepout yMax] / double($dbu)}] \
    $views/rx_lane_allocator.raw.lef $views/rx_lane_allocator.lef >@ stdout
  file delete $views/rx_lane_allocator.raw.lef

  # Write the netlist without and with the supply pins
  write_verilog $views/rx_lane_allocator.v
  write_verilog -include_pwr_gnd $views/rx_lane_allocator_power.v
}
