# Final database, DEF and netlist

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build/$::env(FINAL_INPUT).odb
report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
