# Final database, DEF and netlist

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build/$::env(FINAL_INPUT).odb

# Rename each net that shares its name with a cell, which a netlist reader
# rejects (the clock-tree step names a macro's clock buffer and its net alike)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"
report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
