# Timing ECO on the routed database by threshold-voltage swaps. The L, R
# and SL flavours of a cell share one footprint and one set of pin shapes
# and differ only in their implant layers, so a swap leaves every wire and
# via in place and needs no routing. Each detailed route of this block
# takes two hours or more, so the last hold misses are repaired this way.
#
# ECO_PART=extract: extract the routed wires once (a swap changes no wire),
#   and note each cell's worst setup slack at SS in func mode as its guard
# ECO_PART=hold:    one corner and one mode; slow the cells on each path that
#   misses hold by ECO_HOLD_MARGIN (SL to L, L to R), taking the cells with
#   the most setup slack first and none whose guard is under ECO_SETUP_GUARD;
#   a register only while hold at its own data inputs keeps the margin; then,
#   for a path that its data cells leave under the margin, the clock buffer
#   that drives its launching register (a later launch), while every cell on
#   that leaf keeps its guard and the hold margin at its data inputs
#   At FF each round also notes each cell's worst hold slack as its hold guard.
# ECO_PART=check:   SS in func mode; speed up the cells on each path under
#   ECO_SETUP_TARGET (R to L, L to SL) whose hold guard at FF is at least
#   ECO_HOLD_GUARD in both modes, put back the swaps on any path that still
#   misses setup, its launching clock leaf too, fill again (a filler takes
#   its neighbours' implant), and write the ECO's database

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set part $::env(ECO_PART)
set corner [expr {$part eq "hold" ? $::env(ECO_CORNER) : "SS"}]
set mode [expr {$part eq "hold" ? $::env(ECO_MODE) : "func"}]
set step $corner-$mode

# The rounds read the register libraries without the clock gates' arc
# condition (gate_arcs_unconditioned). Read as they are, sign-off found 66
# hold misses in shift mode at FF (-12.5 ps) behind the gates that the
# rounds had not seen.
source $platform/liberty_suppressions.tcl
define_corners $corner
read_corner_libraries $corner $build/liberty
read_db $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
foreach file [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}] {
  source $file
}
set block [ord::get_db_block]

# Rename each net that shares its name with a cell, as flow/final.tcl does:
# a SPEF reader takes such a net's nodes (clock_macro_5:24) for the cell's
# pins and drops its parasitics
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# Read the wires as sign-off reads them: from a written SPEF. Timed on the
# extraction in memory, hold at FF read -28.0 ps on run C2, and -45.0 ps
# from the same extraction written and read back.
set spef $build/eco.spef
if {$part eq "extract"} {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Recompute every arrival before the figures, because OpenSTA's running
# worst slack and TNS keep stale endpoint entries after the swaps. In run F2
# at FF in shift mode they read -484.1 ps of setup, where path search and
# sign-off found no setup miss.
proc report_step {label} {
  sta::arrivals_invalid
  puts "eco: $::step $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# The slower twin of a master, or nothing: SL to L, L to R
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"
      || [get_lib_cells -quiet $stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

# The faster twin of a master, or nothing: R to L, L to SL
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"
      || [get_lib_cells -quiet $stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

# Each cell's worst slack over its output pins, min or max, as a list of
# name and slack lines
proc write_cell_slacks {file property} {
  set channel [open $file w]
  set count 0
  foreach inst [get_cells *] {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin $property]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $channel "[list [[sta::sta_to_db_inst $inst] getName] $worst]"
      incr count
    }
  }
  close $channel
  return $count
}

proc read_cell_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set slacks [lindex $line 0] [lindex $line 1]
    } elseif {$line ne ""} {
      error "eco: unparsed line in $file: $line"
    }
  }
  close $channel
  return $slacks
}

# The cells on a path's data part, from the endpoint back to the launching
# register or port: the drivers of its output pins, with the clock network
# and the macros left out. Cells go by their database names.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells [$inst getName]
  }
  return $cells
}

# The clock buffer that drives the launching register's clock pin, or
# nothing: a buffer or inverter whose loads are all clock pins. A slower
# flavour of it launches every register on that leaf later, which helps
# hold on the paths that they launch and costs hold on the paths that they
# capture. Run F4 left one path at -0.9 ps at FF whose data cells were all
# of the slowest flavour already.
proc launch_leaf {path_end} {
  # The path starts at the register's output; its clock pin is the input
  # of that cell that lies on the clock network
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return ""
  }
  set clocks {}
  foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend clocks $pin
    }
  }
  if {[llength $clocks] != 1} {
    return ""
  }
  set net [get_nets -quiet -of_objects [lindex $clocks 0]]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![sta::is_clock $load]} {
      return ""
    }
  }
  return [$inst getName]
}

# The cells whose clock pins a leaf drives
proc leaf_loads {name} {
  set net [get_nets -of_objects [get_pins $name/Y]]
  return [lsort -unique [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    [sta::sta_to_db_inst [$pin instance]] getName
  }]]
}

# A slower register has a longer hold time at its own inputs, so a register
# is swapped only while hold at each of its data inputs keeps the margin
proc is_register {name} {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [[[$::block findInst $name] getMaster] getName]]
}

proc input_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

if {$part eq "extract"} {
  # Each cell's worst setup slack at SS in func mode, over its output pins
  report_step "routed"
  puts "eco: setup guards for [write_cell_slacks $build/eco_guard.txt slack_max] cells"
  exit
}

# The setup guards
set guard [read_cell_slacks $build/eco_guard.txt]

# Slew and capacitance violations at this corner. A slower flavour drives
# its net more weakly, so a swap that adds a violation is put back.
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

if {$part eq "hold"} {
  set margin $::env(ECO_HOLD_MARGIN)
  set limit $::env(ECO_SETUP_GUARD)
  report_step "before"
  set electrical [electrical_violations]
  set electrical_reverts 0
  puts "eco: $step $electrical slew and capacitance violations before the swaps"
  set log [open $build/eco_swaps_$step.txt w]
  set swaps 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Take each path's endpoint and cells before the first swap: a swap
    # updates the timing graph, and the paths found before it are then stale
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      lappend misses [list [get_property $path_end endpoint] [lsort -unique [path_cells $path_end]]]
    }
    set missing [llength $misses]
    set mended 0
    set before_pass $swaps
    foreach miss $misses {
      lassign $miss endpoint cells
      if {[get_property $endpoint slack_min] >= $margin} {
        incr mended
        continue
      }
      # The cells with the most setup slack first
      set candidates {}
      foreach name $cells {
        if {[dict exists $guard $name] && [dict get $guard $name] >= $limit} {
          lappend candidates [list $name [dict get $guard $name]]
        }
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        set from [[[$block findInst $name] getMaster] getName]
        set to [slower_twin $from]
        if {$to eq ""} {
          continue
        }
        set register [is_register $name]
        if {$register && [input_hold_slack $name] < $margin} {
          continue
        }
        swap $name $to
        if {$register && [input_hold_slack $name] < $margin} {
          swap $name $from
          continue
        }
        if {[electrical_violations] > $electrical} {
          swap $name $from
          incr electrical_reverts
          continue
        }
        puts $log [list $name $from $to]
        incr swaps
        if {[get_property $endpoint slack_min] >= $margin} {
          incr mended
          break
        }
      }
    }
    puts "eco: $step pass $pass: $missing endpoints under the margin, $mended mended, $swaps swaps in all"
    if {$swaps == $before_pass} {
      break
    }
  }
  # What the data paths could not mend: slow the launching register's clock
  # leaf, while every cell on that leaf keeps its setup guard and the hold
  # margin at its own data inputs
  set leaf_swaps 0
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend misses [list [get_property $path_end endpoint] [launch_leaf $path_end]]
  }
  foreach miss $misses {
    lassign $miss endpoint leaf
    if {$leaf eq ""} {
      continue
    }
    set loads [leaf_loads $leaf]
    set guarded 1
    foreach name $loads {
      if {![dict exists $guard $name] || [dict get $guard $name] < $limit} {
        set guarded 0
        puts "eco: $step clock leaf $leaf left alone: $name has no setup guard of $limit ps"
        break
      }
    }
    while {$guarded && [get_property $endpoint slack_min] < $margin} {
      set from [[[$block findInst $leaf] getMaster] getName]
      set to [slower_twin $from]
      if {$to eq ""} {
        break
      }
      set before_slack [get_property $endpoint slack_min]
      swap $leaf $to
      set reason ""
      foreach name $loads {
        set load_slack [input_hold_slack $name]
        if {$load_slack < $margin} {
          set reason [format "hold at the inputs of %s %.1f ps" $name $load_slack]
          break
        }
      }
      if {$reason eq "" && [electrical_violations] > $electrical} {
        set reason "[electrical_violations] electrical violations against $electrical"
      }
      if {$reason eq "" && [get_property $endpoint slack_min] <= $before_slack} {
        set reason [format "endpoint hold %.1f ps, no better than %.1f" [get_property $endpoint slack_min] $before_slack]
      }
      if {$reason ne ""} {
        swap $leaf $from
        puts "eco: $step clock leaf $leaf $to put back to $from: $reason"
        break
      }
      puts $log [list $leaf $from $to]
      puts "eco: $step clock leaf $leaf $from to $to ([llength $loads] clock pins): [format %.1f $before_slack] to [format %.1f [get_property $endpoint slack_min]] at [get_full_name $endpoint]"
      incr swaps
      incr leaf_swaps
    }
  }
  puts "eco: $step $leaf_swaps clock leaf swaps"
  close $log
  puts "eco: $step $electrical_reverts swaps put back for slew or capacitance, [electrical_violations] violations after the swaps"
  report_step "after"
  set left [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $left {
    puts "eco: $step left [format %.1f [get_property $path_end slack]] at [get_full_name [get_property $path_end endpoint]]"
  }

  # Note the hold guards at FF, after this round's swaps, for the setup
  # step of the check
  if {$corner eq "FF"} {
    puts "eco: $step hold guards for [write_cell_slacks $build/eco_hold_guard_$step.txt slack_min] cells"
  }
  write_db $build/$::env(ECO_OUTPUT).odb
  exit
}

if {$part eq "check"} {
  # Put back the swaps on every path that misses setup
  set original [dict create]
  foreach file [lsort [glob -nocomplain $build/eco_swaps_*.txt]] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 3} {
        if {![dict exists $original [lindex $line 0]]} {
          dict set original [lindex $line 0] [lindex $line 1]
        }
      } elseif {$line ne ""} {
        error "eco: unparsed swap line in $file: $line"
      }
    }
    close $channel
  }
  puts "eco: [dict size $original] cells swapped by the rounds"
  report_step "after the swaps"

  # Speed up data cells on the paths under the setup target, each only
  # while its worst hold slack at FF in both modes keeps the hold guard.
  # The routed setup slack at SS and sign-off's differ by about 0.1 ps, so
  # a path just met here can miss there (run F7: -0.1 ps here, -0.09 ps at
  # sign-off). Cells that the hold rounds slowed are left to the put-back
  # below.
  set target $::env(ECO_SETUP_TARGET)
  set hold_limit $::env(ECO_HOLD_GUARD)
  set hold_guard [dict create]
  foreach guard_mode {func shift} {
    set file $build/eco_hold_guard_FF-$guard_mode.txt
    if {![file exists $file]} {
      error "eco: no hold guards at FF in $guard_mode mode ($file)"
    }
    dict for {name slack} [read_cell_slacks $file] {
      if {![dict exists $hold_guard $name] || $slack < [dict get $hold_guard $name]} {
        dict set hold_guard $name $slack
      }
    }
  }
  set electrical [electrical_violations]
  set log [open $build/eco_setup_swaps.txt w]
  set faster 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $target \
                        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      lappend misses [list [get_property $path_end endpoint] [path_cells $path_end]]
    }
    set mended 0
    set before_pass $faster
    foreach miss $misses {
      lassign $miss endpoint cells
      foreach name $cells {
        if {[get_property $endpoint slack_max] >= $target} {
          break
        }
        if {[dict exists $original $name] || [is_register $name]} {
          continue
        }
        if {![dict exists $hold_guard $name] || [dict get $hold_guard $name] < $hold_limit} {
          continue
        }
        set from [[[$block findInst $name] getMaster] getName]
        set to [faster_twin $from]
        if {$to eq ""} {
          continue
        }
        set before_slack [get_property $endpoint slack_max]
        swap $name $to
        if {[electrical_violations] > $electrical || [get_property $endpoint slack_max] <= $before_slack} {
          swap $name $from
          continue
        }
        puts $log [list $name $from $to]
        incr faster
      }
      if {[get_property $endpoint slack_max] >= $target} {
        incr mended
      }
    }
    puts "eco: setup pass $pass: [llength $misses] endpoints under $target ps, $mended mended, $faster faster cells in all"
    if {$faster == $before_pass} {
      break
    }
  }
  close $log
  report_step "after the setup swaps"

  set restored 0
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend failing [concat [path_cells $path_end] [launch_leaf $path_end]]
  }
  foreach cells $failing {
    foreach name $cells {
      if {[dict exists $original $name]} {
        swap $name [dict get $original $name]
        dict unset original $name
        incr restored
      }
    }
  }
  puts "eco: $restored swaps put back on paths that missed setup"
  report_step "final"
  remove_fillers
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  report_design_area
  write_db $build/$::env(ECO_OUTPUT).odb
  exit
}
error "eco: unknown ECO_PART $part"
