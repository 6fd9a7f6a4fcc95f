# Flow checks after global placement

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Load the placed design at the slow corner
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

# Read the functional constraints, catching every pattern that matches nothing
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {[regexp {not found|no valid objects} $message]} {
    fail "sdc: $message"
  }
  ::sta::sta_warn_reported $id $message
}
foreach file $::env(FUNC_SDC) {
  source $file
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
puts "checks: read [llength $::env(FUNC_SDC)] constraint files"

proc fed_by_scan_in {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Look for unconstrained endpoints. Ports that carry a forwarded clock are
# clock sources, and the chains' scan inputs are timed in shift mode.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set endpoints 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {$name in $clock_sources || [fed_by_scan_in $name]} {
      continue
    }
    fail "unconstrained endpoint $name"
    incr endpoints
  }
}
puts "checks: $endpoints unconstrained endpoints"

# Check that every path between aclk and the lane clocks has its bound
set unbounded 0
set pairs {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name ne "aclk"} {
    lappend pairs aclk $name $name aclk
  }
}
foreach {from to} $pairs {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path is_path_delay]} {
      fail "crossing [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]] has no set_max_delay"
      incr unbounded
    }
  }
}
puts "checks: $unbounded unbounded crossings between aclk and the lane clocks"

# Check that every macro is placed inside the core, on the grid, and alone
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
    fail "macro $name overlaps the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# Check that every supply pin is on its net and every net reaches the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr unconnected
    }
  }
}
# Legalize a copy in memory first, so that every cell stands on its rails
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}
puts "checks: $unconnected unconnected supply pins"

if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: passed"
