# Macro clock branches

# Mean clock arrival of a list of pins at the loaded corner, midway
# between early and late, in the session's time unit. A pin takes its
# ck_lane arrival, or the arrival of its own clock where ck_lane does not
# reach it (a lock engine register on ck_quarter, say).
proc mean_pin_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $times ck_lane]} {
      set clock ck_lane
    } elseif {[dict size $times]} {
      set clock [lindex [dict keys $times] 0]
    } else {
      continue
    }
    set sum [expr {$sum + [lindex [dict values [dict get $times $clock]] 0]}]
    incr count
  }
  if {$count == 0} {
    error "clock_branches: no clock arrival at [lindex $pins 0] and the rest"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# List the clock pins of the registers that launch into a bank's macros:
# the write-gather, address and enable registers
proc bank_launch_pins {macros} {
  set inputs {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        lappend inputs $pin
      }
    }
  }
  set clock_pins {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock ne ""} {
      lappend clock_pins [get_full_name $clock]
    }
  }
  return [lsort -unique $clock_pins]
}

# Walk a bank's branch from its first repeater down to the buffers beside
# the macros' clock pins. Returns the net that feeds those buffers, the
# buffers' names and the macros' clock pins.
proc bank_branch {bank} {
  set block [ord::get_db_block]
  set first [$block findInst clock_macro_${bank}_0]
  if {$first eq "NULL"} {
    error "clock_branches: no branch for the $bank bank"
  }
  set net [[$first findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && ![string match clock_macro_pin_* [[lindex $loads 0] getName]]} {
      set net [[[lindex $loads 0] findITerm Y] getNet]
      continue
    }
    break
  }
  set buffers {}
  set pins {}
  set macros {}
  foreach buffer $loads {
    if {![string match clock_macro_pin_* [$buffer getName]]} {
      error "clock_branches: [$buffer getName] on the $bank branch is no macro pin buffer"
    }
    lappend buffers [$buffer getName]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend macros [[$iterm getInst] getName]
      }
    }
  }
  return [list $net $buffers $pins [lsort -unique $macros]]
}

# Set each bank's branch again on the global routes, to within 8 ps of the
# given lead on the registers that launch into its macros, by adding a
# delay stage or taking out the last one
proc correct_macro_branches {macro_lead} {
  set block [ord::get_db_block]

  # Set up the legalizer on the placed design, which moves nothing here.
  # insert_buffer legalizes its buffer while the global routes are
  # incremental, and crashed without it.
  detailed_placement
  foreach bank {west centre east} {
    lassign [bank_branch $bank] feed buffers pins macros
    set launch [bank_launch_pins $macros]
    set target [expr {[mean_pin_arrival $launch] - $macro_lead}]
    for {set round 0} {1} {incr round} {
      set arrival [mean_pin_arrival $pins]
      set driver [[$feed getFirstOutput] getInst]
      puts [format "clock_branches: %s macros at %.1f ps at SS against %.1f (%d launch registers), fed by %s" \
        $bank $arrival $target [llength $launch] [$driver getName]]
      if {abs($arrival - $target) <= 8.0} {
        break
      }
      if {$round >= 8} {
        error "clock_branches: the $bank macro branch did not settle in 8 rounds"
      }
      global_route -start_incremental
      if {$arrival < $target} {
        set loads {}
        foreach buffer $buffers {
          lappend loads [get_pins $buffer/A]
        }
        insert_buffer -net [get_nets [$feed getName]] -load_pins $loads \
          -buffer_cell BUFx16f_ASAP7_75t_SL \
          -buffer_name clock_macro_${bank}_route_delay_$round -net_name clock_macro_${bank}_route_delay_$round
        set feed [[[$block findInst [lindex $buffers 0]] findITerm A] getNet]
      } else {
        if {![string match clock_macro_${bank}_*delay_* [$driver getName]]} {
          global_route -end_incremental
          puts "clock_branches: the $bank macro branch has no delay stage left to take out"
          break
        }
        set upstream [[$driver findITerm A] getNet]
        foreach buffer $buffers {
          set iterm [[$block findInst $buffer] findITerm A]
          $iterm disconnect
          $iterm connect $upstream
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
        set feed $upstream
      }
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
}

# Register clock pins below a clock net, through buffers, inverters and
# clock gates other than the divider gates
proc cone_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_clock_reset.u_*_gate.u_icg [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $pins
}

# Late clock arrival at each register clock pin, in ps: {pin {clock ps}}
proc late_clock_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      set name [get_full_name $pin]
      if {![dict exists $found $name] || $time > [lindex [dict get $found $name] 1]} {
        dict set found $name [list $clock $time]
      }
    }
    $paths finish
  }
  return $found
}

# Late arrival of a rising clock edge at a pin, in ps
proc late_pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Take out the tree builder's delay buffers where they make a tree late.
# The builder balances every branch behind a clock gate, the divided trees
# behind the divider gates among them, against the register leaves with
# chains of delaybuf stages, and on this block it overshoots: it put a
# stage at the top of the ck_lane register tree and up to four more above
# a lock engine's work registers (85 ps at SS), and four at the top of
# ck_half. The last stage of a chain is removed while the latest late
# arrival at SS below it is over its domain's window and the earliest
# stays inside the window without the stage. windows: {clock {low high}}.
proc trim_delay_chains {windows} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [late_clock_arrivals]
    set taken 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set bottom 1
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
          set bottom 0
        }
      }
      if {!$bottom} {
        continue
      }
      set times {}
      set clocks {}
      foreach pin [cone_clock_pins $output] {
        if {[dict exists $arrivals $pin]} {
          lassign [dict get $arrivals $pin] clock time
          lappend times $time
          dict incr clocks $clock
        }
      }
      if {![llength $times]} {
        continue
      }
      set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
      if {![dict exists $windows $clock]} {
        continue
      }
      lassign [dict get $windows $clock] low high
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      set name [string map {\\ {}} [$inst getName]]
      set delay [expr {[late_pin_arrival $name/Y] - [late_pin_arrival $name/A]}]
      if {$latest <= $high || $earliest - $delay < $low} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      lappend ::trimmed_nets [$input getName]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts [format "cts: %s out (%.1f ps), %d %s registers at %.1f to %.1f ps" \
        [$inst getName] $delay [llength $times] $clock $earliest $latest]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr taken
    }
    incr removed $taken
    if {$taken == 0} {
      break
    }
  }
  puts "cts: $removed delay stages taken out"
  return $removed
}
