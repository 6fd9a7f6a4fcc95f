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
# the macros' clock pins, through its repeaters and delay stages. Other
# loads of its nets are passed over: the tree stage may hang a register
# branch on a repeater's net (speed_far_tree_loads), though not on a delay
# stage's. Returns the net that feeds the pin buffers, the buffers' names
# and the macros' clock pins.
proc bank_branch {bank} {
  set block [ord::get_db_block]
  set first [$block findInst clock_macro_${bank}_0]
  if {$first eq "NULL"} {
    error "clock_branches: no branch for the $bank bank"
  }
  set net [[$first findITerm Y] getNet]
  while {1} {
    set chain {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[string match clock_macro_pin_* $name]} {
        lappend loads [$iterm getInst]
      } elseif {[string match clock_macro_${bank}_* $name]} {
        lappend chain [$iterm getInst]
      }
    }
    if {[llength $chain] > 1} {
      error "clock_branches: the $bank branch forks at [$net getName]"
    }
    if {[llength $chain] == 1} {
      if {[llength $loads]} {
        error "clock_branches: the $bank branch feeds macro pin buffers and goes on at [$net getName]"
      }
      set net [[[lindex $chain 0] findITerm Y] getNet]
      continue
    }
    break
  }
  if {![llength $loads]} {
    error "clock_branches: the $bank branch ends at [$net getName] without a macro pin buffer"
  }
  set buffers {}
  set pins {}
  set macros {}
  foreach buffer $loads {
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

# Clock gates of a domain, reached from its root through buffers only, and
# the nets of that walk whose loads are all buffers: the ungated upper
# levels of the tree, which can feed a gate without slowing a register leaf
proc ungated_tree {root_net} {
  set pending [list $root_net]
  set taps {}
  set gates {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers_only 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set buffers_only 0
        if {[string match ICG* $master] && ![string match u_clock_reset.u_*_gate.u_icg [$inst getName]]} {
          lappend gates $inst
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$buffers_only && $loads && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![string match clock_root_* [[$driver getInst] getName]]} {
      lappend taps $net
    }
  }
  return [list $taps $gates]
}

# Late arrivals at SS of the registers behind a clock gate, when all are on
# the given clock
proc gate_cone_times {gate clock arrivals} {
  set times {}
  foreach pin [cone_clock_pins [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $arrivals $pin]} {
      lassign [dict get $arrivals $pin] pin_clock time
      if {$pin_clock ne $clock} {
        return {}
      }
      lappend times $time
    }
  }
  return $times
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Speed up the branches behind a domain's clock gates whose registers are
# later than the window's top. The tree builder gives each gate's branch a
# tree of its own with a single buffer at its top, right beside the gate,
# and feeds the gate from a sparse tree of the gates alone, whose long nets
# made the coarse-deskew read registers the latest of ck_lane (380 ps at SS
# on F10's placement, against 292 to 346 ps for the ungated registers).
# First the single top buffer of the gate's branch goes, where that branch
# has at most two buffers close by, and the gate becomes ICGx5 SLVT to drive
# them (a lone removal, with the LVT ICGx2 driving, gained 6 ps of the
# buffer's 21). Taking out the buffer that feeds a gate alone as well gave
# the read gates clock slews of 146 to 246 ps at SS on trial Q4, since those
# buffers end long wires.
# Then each gate still late is fed, through a buffer of its own beside the
# net's driver, from the ungated tree net nearby whose
# arrival puts its registers closest to the target, at least 5 ps earlier
# than now and no more than 15 ps before the target (on trial Q2 gates fed
# from any net under the target came out up to 47 ps early, where they set
# the domain's skew and took 54 ps of setup from the candidate path's staged
# registers). A move that does not
# take 3 ps off, that makes the net's own registers more than 2 ps later
# and later than the target, or that gives the gate a clock slew over 60 ps
# at SS (the limit at TT; the read gate of lane 6 had 71.9 ps at SS and
# 68.2 ps at TT on trial Q3), is put back. Both keep each register's earliest arrival
# above the window's bottom.
proc speed_late_gates {clock root_net low target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flattened 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [late_clock_arrivals]
    lassign [ungated_tree $root_net] taps gates
    set taken 0
    foreach gate $gates {
      lassign [centre_of $gate] gate_x gate_y
      set output [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      set top [lindex $loads 0]
      if {![string match BUF* [[$top getMaster] getName]] || ![string match clkbuf_* [$top getName]]} {
        continue
      }
      lassign [centre_of $top] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > 15 * $dbu} {
        continue
      }
      set below [[$top findITerm Y] getNet]
      set xs [list $x]
      set ys [list $y]
      set count 0
      foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
          incr count
          lassign [centre_of [$iterm getInst]] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$count > 2 || $span > 20 * $dbu} {
        continue
      }
      set times [gate_cone_times $gate $clock $arrivals]
      if {![llength $times]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      set name [string map {\\ {}} [$top getName]]
      set delay [expr {[late_pin_arrival $name/Y] - [late_pin_arrival $name/A]}]
      if {$latest <= $target || $earliest - $delay < $low} {
        continue
      }
      foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      odb::dbInst_destroy $top
      odb::dbNet_destroy $below
      $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
      puts [format "cts: %s out (%.1f ps) below %s, %d registers at %.1f to %.1f ps" $name $delay \
        [$gate getName] [llength $times] $earliest $latest]
      incr taken
    }
    incr flattened $taken
    if {$taken == 0} {
      break
    }
  }
  puts "cts: $flattened gate branches lose their top buffer"

  # Feed the late gates from nearby ungated nets, first within 40 um, then
  # within 70 um for the gates that found none. A net takes one new gate in
  # a round: on trial Q1 eight context-store gates moved onto one net
  # together and all came out 15 to 20 ps later than before.
  set moved 0
  set tried {}
  if {![info exists ::gate_feeds]} {
    set ::gate_feeds 0
  }
  foreach radius {40 70 70} {
    estimate_parasitics -placement
    set arrivals [late_clock_arrivals]
    lassign [ungated_tree $root_net] taps gates
    set moves {}
    set used {}
    foreach gate $gates {
      set times [gate_cone_times $gate $clock $arrivals]
      if {![llength $times]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      if {$latest <= $target + 5.0} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set old [$clock_pin getNet]
      set gate_name [string map {\\ {}} [$gate getName]]
      set at_gate [late_pin_arrival $gate_name/CLK]
      lassign [centre_of $gate] gate_x gate_y
      set best ""
      foreach tap $taps {
        if {$tap eq $old || [dict exists $tried "$gate_name [$tap getName]"] || [dict exists $used [$tap getName]]} {
          continue
        }
        set driver [[$tap getFirstOutput] getInst]
        lassign [centre_of $driver] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $radius * $dbu} {
          continue
        }
        set at_tap [late_pin_arrival [string map {\\ {}} [$driver getName]]/Y]
        if {$at_tap eq ""} {
          continue
        }
        # 22 ps for the new buffer, 0.25 ps a um of wire to the gate and 2 ps
        # for the tap's added load
        set predicted [expr {$latest - ($at_gate - $at_tap) + 22.0 + 0.25 * $distance / $dbu + 2.0}]
        if {$predicted > $latest - 5.0 || $predicted < $target - 15.0 || $earliest - ($latest - $predicted) < $low} {
          continue
        }
        set score [expr {abs($predicted - $target)}]
        if {$best eq "" || $score < $best_score} {
          set best $tap
          set best_score $score
          set best_predicted $predicted
        }
      }
      if {$best eq ""} {
        continue
      }
      dict set tried "$gate_name [$best getName]" 1
      dict set used [$best getName] 1
      # The registers that the net fed before, which its new load must not
      # make late
      set tap_pins {}
      set tap_times {}
      foreach pin [cone_clock_pins $best] {
        if {[dict exists $arrivals $pin]} {
          lappend tap_pins $pin
          lappend tap_times [lindex [dict get $arrivals $pin] 1]
        }
      }
      set tap_latest [expr {[llength $tap_times] ? [tcl::mathfunc::max {*}$tap_times] : 0.0}]
      # A buffer beside the net's driver carries the clock to the gate, so
      # that the net takes no long wire and the gate gets a sharp edge
      set driver [[$best getFirstOutput] getInst]
      set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
      set buffer [odb::dbInst_create $block $master clock_gate_feed_$::gate_feeds]
      set feed [odb::dbNet_create $block clock_gate_feed_$::gate_feeds]
      incr ::gate_feeds
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $feed
      $buffer setLocation [[$driver getBBox] xMin] [expr {[[$driver getBBox] yMax]}]
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      $clock_pin connect $feed
      lappend moves [list $gate $old $best $latest $best_predicted $tap_pins $tap_latest $buffer $feed]
    }
    if {![llength $moves]} {
      break
    }
    estimate_parasitics -placement
    set arrivals [late_clock_arrivals]
    set back 0
    foreach move $moves {
      lassign $move gate old new latest predicted tap_pins tap_latest buffer feed
      set times [gate_cone_times $gate $clock $arrivals]
      set now [tcl::mathfunc::max {*}$times]
      set tap_now 0.0
      foreach pin $tap_pins {
        set tap_now [expr {max($tap_now, [lindex [dict get $arrivals $pin] 1])}]
      }
      set slew [get_property [get_pins [string map {\\ {}} [$gate getName]]/CLK] slew_max]
      if {$now > $latest - 3.0 || ($tap_now > $tap_latest + 2.0 && $tap_now > $target + 5.0) || $slew > 60.0} {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
        incr back
        puts [format "cts: %s stays on %s (%.1f ps on %s, whose registers went from %.1f to %.1f ps; clock slew %.1f ps)" \
          [$gate getName] [$old getName] $now [$new getName] $tap_latest $tap_now $slew]
      } else {
        incr moved
        puts [format "cts: %s from %s to %s, registers %.1f to %.1f ps (%.1f predicted)" [$gate getName] \
          [$old getName] [$new getName] $latest $now $predicted]
      }
    }
    puts "cts: [expr {[llength $moves] - $back}] gates fed anew within $radius um, $back put back"
  }
  puts "cts: $moved clock gates fed from the ungated tree"
}

# Speed up the far late loads of the ungated tree nets. Each copy that the
# long-net split makes is fed from the input net of the buffer that it
# copies, so the nets above the leaves take long stubs to the copies: on
# F16's placement the ck_lane root net of the gated branches spanned
# 256 um with 13 loads and input slews of 150 to 272 ps at SS, and a
# level-3 net of the register tree took 78 ps from its driver's output to
# the output of a copy beyond a macro. A tree buffer on such a net is a
# candidate when it lies more than min_distance from the net's driver, its
# stage (driver output to its own output, late at SS) takes more than
# min_stage, and the latest register below it is later than target.
# Candidates are tried one at a time, latest first, each in two ways: fed
# through a new BUFx16f at each of the given shares of the way from the
# net's driver, and hung directly on each other ungated tree net whose
# driver lies within reach of it, is driven at least 20 ps before the
# candidate's output and is neither below it nor a delay stage of a macro
# branch (trial N10 tried every net within reach, which took 22 min). The
# way that leaves the latest register below the candidate earliest is
# kept, if it takes at least 3 ps off, keeps the earliest register below
# it at or above low, and makes no register below the old net's other
# loads (nor below the new net's) more than 2 ps later. Moving loads of one net together, in a first
# form of this step, changed each other's arrivals, and feeds at the upper
# levels of the register tree, whose stages are not wire-bound, added a
# buffer delay to whole quadrants.
proc speed_far_tree_loads {clock root_net low target min_distance min_stage shares reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes]
  if {![info exists ::tree_feeds]} {
    set ::tree_feeds 0
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set moved 0
  set tried {}
  while {1} {
    estimate_parasitics -placement
    set arrivals [late_clock_arrivals]
    lassign [ungated_tree $root_net] taps gates
    # Candidates, with the latest register below each
    set candidates {}
    foreach tap $taps {
      set driver [[$tap getFirstOutput] getInst]
      set at_driver [late_pin_arrival [string map {\\ {}} [$driver getName]]/Y]
      lassign [centre_of $driver] driver_x driver_y
      foreach iterm [$tap getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]] || [dict exists $tried [$load getName]]} {
          continue
        }
        lassign [centre_of $load] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $min_distance * $dbu} {
          continue
        }
        set at_load [late_pin_arrival [string map {\\ {}} [$load getName]]/Y]
        if {$at_driver eq "" || $at_load eq "" || $at_load - $at_driver < $min_stage} {
          continue
        }
        set times {}
        set only 1
        foreach pin [cone_clock_pins [[$load findITerm Y] getNet]] {
          if {[dict exists $arrivals $pin]} {
            lassign [dict get $arrivals $pin] pin_clock time
            if {$pin_clock ne $clock} {
              set only 0
            }
            lappend times $time
          }
        }
        if {$only && [llength $times] && [tcl::mathfunc::max {*}$times] > $target} {
          lappend candidates [list $iterm $tap [tcl::mathfunc::max {*}$times] [expr {$at_load - $at_driver}]]
        }
      }
    }
    if {![llength $candidates]} {
      break
    }
    lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] iterm tap latest stage
    set load [$iterm getInst]
    set load_name [$load getName]
    dict set tried $load_name 1
    set output [[$load findITerm Y] getNet]
    set pins [cone_clock_pins $output]
    lassign [centre_of $load] load_x load_y
    set driver [[$tap getFirstOutput] getInst]
    lassign [centre_of $driver] driver_x driver_y
    # The nets below the candidate, which cannot feed it
    set below {}
    set pending [list $output]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      dict set below [$net getName] 1
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          set out [[$sink getInst] findITerm Y]
          if {$out eq "NULL"} {
            set out [[$sink getInst] findITerm GCLK]
          }
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    # Ways to try: {share fraction} or {net tap}
    set ways {}
    foreach share $shares {
      set x [expr {round($driver_x + $share * ($load_x - $driver_x))}]
      set y [expr {round($driver_y + $share * ($load_y - $driver_y))}]
      set inside 0
      foreach box $boxes {
        lassign $box name left bottom right top
        if {$x > $left - 2 * $dbu && $x < $right + 2 * $dbu && $y > $bottom - 2 * $dbu && $y < $top + 2 * $dbu} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend ways [list share $share $x $y]
      }
    }
    set at_load [late_pin_arrival [string map {\\ {}} $load_name]/Y]
    foreach other $taps {
      if {$other eq $tap || [dict exists $below [$other getName]]} {
        continue
      }
      set other_driver [[$other getFirstOutput] getInst]
      # Not a delay stage of a macro branch, which the global-route step
      # may take out again (correct_macro_branches), nor a net driven less
      # than 20 ps before the candidate's own output, which cannot make it
      # earlier through another buffer stage and a wire
      if {[string match clock_macro_*_delay_* [$other_driver getName]]} {
        continue
      }
      set at_other [late_pin_arrival [string map {\\ {}} [$other_driver getName]]/Y]
      if {$at_other eq "" || $at_other > $at_load - 20.0} {
        continue
      }
      lassign [centre_of $other_driver] x y
      if {abs($x - $load_x) + abs($y - $load_y) <= $reach * $dbu} {
        lappend ways [list net $other]
      }
    }
    set best ""
    set results {}
    foreach way $ways {
      # Registers whose nets the way loads, which must not be made later
      set watched {}
      foreach pin [cone_clock_pins $tap] {
        if {[lsearch -exact $pins $pin] < 0 && [dict exists $arrivals $pin]} {
          dict set watched $pin [lindex [dict get $arrivals $pin] 1]
        }
      }
      if {[lindex $way 0] eq "net"} {
        set new [lindex $way 1]
        foreach pin [cone_clock_pins $new] {
          if {[dict exists $arrivals $pin]} {
            dict set watched $pin [lindex [dict get $arrivals $pin] 1]
          }
        }
        $iterm disconnect
        $iterm connect $new
        set label "on [$new getName]"
      } else {
        lassign $way kind share x y
        set buffer [odb::dbInst_create $block $master clock_tree_feed_trial]
        set feed [odb::dbNet_create $block clock_tree_feed_trial]
        $feed setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $feed
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $feed
        set label [format "fed at %.2f" $share]
      }
      estimate_parasitics -placement
      set now_arrivals [late_clock_arrivals]
      set times {}
      foreach pin $pins {
        if {[dict exists $now_arrivals $pin]} {
          lappend times [lindex [dict get $now_arrivals $pin] 1]
        }
      }
      set now [tcl::mathfunc::max {*}$times]
      set now_earliest [tcl::mathfunc::min {*}$times]
      set worse 0.0
      dict for {pin time} $watched {
        if {[dict exists $now_arrivals $pin]} {
          set worse [expr {max($worse, [lindex [dict get $now_arrivals $pin] 1] - $time)}]
        }
      }
      lappend results [format "%s: %.1f (earliest %.1f, others +%.1f)" $label $now $now_earliest $worse]
      $iterm disconnect
      $iterm connect $tap
      if {[lindex $way 0] eq "share"} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
      }
      if {$now <= $latest - 3.0 && $now_earliest >= $low && $worse <= 2.0 && ($best eq "" || $now < $best_now)} {
        set best $way
        set best_now $now
        set best_label $label
      }
    }
    if {$best eq ""} {
      puts [format "cts: %s stays on %s (registers %.1f ps, stage %.1f ps; %s)" $load_name [$tap getName] \
        $latest $stage [join $results {, }]]
      continue
    }
    if {[lindex $best 0] eq "net"} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
    } else {
      lassign $best kind share x y
      set name clock_tree_feed_$::tree_feeds
      incr ::tree_feeds
      set buffer [odb::dbInst_create $block $master $name]
      set feed [odb::dbNet_create $block $name]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $tap
      [$buffer findITerm Y] connect $feed
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $feed
      set best_label "fed through $name at [format %.2f $share]"
    }
    incr moved
    puts [format "cts: %s from %s %s, registers %.1f to %.1f ps (stage %.1f ps; %s)" \
      $load_name [$tap getName] $best_label $latest $best_now $stage [join $results {, }]]
  }
  puts "cts: $moved far tree loads moved"
  return $moved
}
