# Placement reports

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# Load the placed design at both corners
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build/3_place.odb
foreach file $::env(FUNC_SDC) {
  source $file
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack per clock: setup and hold, worst and total negative, at each corner
set summary [open $reports/timing.txt w]
puts $summary [format "%-14s %-6s %-6s %10s %12s %10s" clock corner check wns_ps tns_ps failing]
foreach corner {SS FF} {
  foreach side {max min} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group $name -group_path_count 1] {
        set worst [get_property $path slack]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group $name \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      if {$worst eq ""} {
        continue
      }
      puts $summary [format "%-14s %-6s %-6s %10.1f %12.1f %10d" $name $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
    }
  }
}
close $summary
puts [exec cat $reports/timing.txt]

# Worst setup paths at SS, one per clock
report_checks -path_delay max -scenes SS -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} > $reports/worst_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/worst_hold_ff.txt

# Utilization outside the keep-out and the share of SLVT cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  incr slvt [string match *_SL [$master getName]]
}
set free [expr {([$core dx] * [$core dy] - [$keepout getDX] * ([$keepout yMax] - [$core yMin])) / double($dbu * $dbu)}]
set area_report [open $reports/area.txt w]
puts $area_report [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $area_report [format "utilization outside the keep-out %.1f%% of %.1f um2" [expr {100 * ($cell_area + $macro_area) / $free}] $free]
puts $area_report [format "SLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $area_report
puts [exec cat $reports/area.txt]

# Draw the placement as a density map in 2 um bins: cells from white to
# blue by the share of the bin they fill, macros grey, the keep-out red
set bin [expr {2 * $dbu}]
set scale 4
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]
array set density {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box yMin] + [$box yMax]) / 2 / $bin}],[expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set density($key) [expr {[info exists density($key)] ? $density($key) : 0.0}]
  set density($key) [expr {$density($key) + [$master getWidth] * [$master getHeight] / double($bin * $bin)}]
}
proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set overfull 0
set image ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$column * $bin + $bin / 2}]
    set y [expr {$row * $bin + $bin / 2}]
    set colour {255 255 255}
    if {[inside $keepout $x $y]} {
      set colour {230 120 120}
    } elseif {[llength [lsearch -all -inline -not [lmap box $macro_boxes {inside $box $x $y}] 0]]} {
      set colour {150 150 150}
    } elseif {[info exists density($row,$column)]} {
      set fill [expr {min(1.0, $density($row,$column))}]
      incr overfull [expr {$fill > 0.9}]
      set colour [list [expr {int(255 * (1 - $fill))}] [expr {int(255 * (1 - 0.7 * $fill))}] 255]
    }
    append line [string repeat [binary format c3 $colour] $scale]
  }
  append image [string repeat "\x00$line" $scale]
}
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [open $reports/placement.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $image]]
puts -nonewline $png [png_chunk IEND ""]
close $png
puts "report: $overfull bins above 90% cell density, picture in $reports/placement.png"
