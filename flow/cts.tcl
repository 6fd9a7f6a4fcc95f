# Clock trees

source flow/libraries.tcl
set build $::env(FLOW_BUILD)

# Load one corner: SS to build the tree and repair setup, FF to repair
# hold. With both in one session the divided clocks take the slow latency
# up to their root at the fast corner too, and hold repair then chased
# misses that do not exist (21,324 buffers in run C1). The register
# libraries are read without the clock gates' arc condition, so that the
# registers behind the gates are timed in shift mode too.
set part $::env(CTS_PART)
set corner [dict get {tree SS shift SS shift_ff FF setup SS hold FF shift_hold FF} $part]
source $platform/liberty_suppressions.tcl
define_corners $corner
read_corner_libraries $corner $build/liberty
read_db $build/[dict get {tree 3_place shift 4_1_cts_tree shift_ff 4_1_cts_shift_ss setup 4_1_cts_shift hold 4_2_cts_setup shift_hold 4_3_cts_hold} $part].odb

# Time the scan clock parts in shift mode and the rest in functional mode
set sdc_files [expr {$part in {shift shift_ff shift_hold} ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
if {$part eq "tree"} {
  foreach file $sdc_files {
    source $file
  }
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Estimate clock wires on M5, where the trees are routed. The platform's
# average clock resistance is that of M2 to M4.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Domain roots: the clock mux of ck_lane and aclk, and the divider gate of
# ck_half and ck_quarter
set divider_gates {half u_clock_reset.u_half_gate.u_icg quarter u_clock_reset.u_quarter_gate.u_icg}
proc domain_root {domain} {
  set block [ord::get_db_block]
  if {[dict exists $::divider_gates $domain]} {
    set inst [$block findInst [dict get $::divider_gates $domain]]
    set pin GCLK
  } else {
    set inst [$block findInst u_clock_reset.u_${domain}_mux.u_mux]
    set pin Y
  }
  if {$inst eq "NULL"} {
    error "cts: no clock root for $domain"
  }
  return [list $inst [[$inst findITerm $pin] getNet]]
}

# Put a root buffer beside a domain's root cell, driving every load of its
# net but the divider gates
proc add_root_buffer {domain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [domain_root $domain] root net
  set net_name [$net getName]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![string match u_clock_reset.u_*_gate.u_icg/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  set box [$root getBBox]
  insert_buffer -net [get_nets $net_name] -load_pins $loads \
    -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 0.27}]] \
    -buffer_name clock_root_$domain -net_name clock_trunk_$domain
  puts "cts: root buffer for $domain drives [llength $loads] pins"
}

if {$part eq "tree"} {
  # Take the macros' clock pins off the nets. The tree builder would otherwise
  # give them a tree of their own, clocked well before the flops that they
  # exchange data with.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $macro_clocks] macro clock pins taken off the clock nets"

  # Take the forwarded clocks' port buffers off as well. The tree builder
  # counts them with the clock gates and gave them a chain of 46 delay
  # buffers (1.1 ns at SS), far behind the data that they clock out.
  # Placement repair may have put a buffer ahead of a port buffer, so walk
  # back to the one on the ck_half root net.
  set half_root [lindex [domain_root half] 1]
  foreach port {fec_ck_half link_ck_half} {
    set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    while {[[[$buffer findITerm A] getNet] getName] ne [$half_root getName]} {
      set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "cts: $port is not buffered from the ck_half root"
      }
    }
    set input [$buffer findITerm A]
    lappend macro_clocks [list $input [$half_root getName]]
    $input disconnect
  }

  # Remove the forwarded clocks while the trees are built. They share the
  # ck_half root net, which stops the tree builder (CTS-0114), and they come
  # back when the constraints are read again below.
  delete_generated_clock [get_clocks {fec_ck_half link_ck_half}]

  # Take the clock muxes and the divider gates to SLVT. The LVT mux took
  # 41 ps of the ck_lane insertion at SS (run D2), ahead of every register.
  foreach domain {lane axi} {
    [$block findInst u_clock_reset.u_${domain}_mux.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }
  foreach {domain gate} $divider_gates {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }

  # Copy each clock gate whose gated net is larger than one leaf cluster
  # (30 sinks, 40 um) once for each further cluster, at that cluster's
  # centre. A trial setting, CTS_GATE_CLONE=1; off by default.
  if {[info exists ::env(CTS_GATE_CLONE)] && $::env(CTS_GATE_CLONE)} {
    source flow/clock_gates.tcl
    clone_clock_gates 30 40.0
  }

  # Build the trees with SLVT buffers, which take about an eighth off the
  # insertion delay, and clusters of up to 30 sinks to save a level. The
  # trunks get double width and spacing.
  clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr root_only \
    -repair_clock_nets

  # Split the long nets of the trees. The tree builder clusters by sink
  # count, and left 57 leaf and 23 upper-level nets of run D1 spanning over
  # 40 um (half-perimeter) and up to 140 um. Routed, such a net had a 255 ps
  # slew at its far loads at SS and added 85 ps there, and the flops on the
  # far end of long leaf nets had clock slews up to 169 ps at TT against 60.
  # Each long net's loads are cut along its longer side into groups about
  # 25 um long; the group nearest the driver stays, and each other group
  # gets a copy of the driver at its centre, fed from the driver's own input
  # net, so that every load keeps its number of buffers from the root.
  proc split_long_clock_nets {limit length {names {}}} {
    set block [ord::get_db_block]
    set nets {}
    if {[llength $names]} {
      set candidates {}
      foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          lappend candidates $net
        }
      }
    } else {
      set candidates [$block getNets]
    }
    foreach net $candidates {
      if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      set pattern [expr {[llength $names] ? {^(clkbuf|delaybuf)_} : {^clkbuf_}}]
      if {[regexp $pattern [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]} {
        lappend nets $net
      } elseif {[llength $names]} {
        puts "cts: [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName]) and is not split"
      }
    }
    set copies 0
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $loads] < 4} {
        continue
      }
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set xs [list $driver_x]
      set ys [list $driver_y]
      foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
      }
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set dbu [$block getDbUnitsPerMicron]
      set span [expr {($width + $height) / double($dbu)}]
      if {$span <= $limit} {
        continue
      }
      # Cut the loads into squares of the given length, so that no group
      # spans more than that on either side. Groups cut by load count along
      # the longer side spanned two clusters of flops 47 um apart in run F2,
      # and that leaf had 95.4 ps clock slews at TT against 60.
      set x_min [tcl::mathfunc::min {*}[lrange $xs 1 end]]
      set y_min [tcl::mathfunc::min {*}[lrange $ys 1 end]]
      set step [expr {$length * $dbu}]
      set bins {}
      foreach load $loads {
        set key [expr {int(([lindex $load 1] - $x_min) / $step)}],[expr {int(([lindex $load 2] - $y_min) / $step)}]
        dict lappend bins $key $load
      }
      if {[dict size $bins] < 2} {
        continue
      }
      set nearest -1
      set centres {}
      set group 0
      dict for {key members} $bins {
        set x 0
        set y 0
        foreach load $members {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $group
          set nearest_distance $distance
        }
        lappend centres [list $members $x $y]
        incr group
      }
      set input [[$driver findITerm A] getNet]
      for {set group 0} {$group < [llength $centres]} {incr group} {
        if {$group == $nearest} {
          continue
        }
        lassign [lindex $centres $group] members x y
        set name clkbuf_split_$::split_copies
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block clknet_split_$::split_copies]
        incr ::split_copies
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach load $members {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        set master [$driver getMaster]
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr copies
      }
      puts [format "cts: %s, %.1f um across, split in %d" [$net getName] $span [llength $centres]]
    }
    puts "cts: $copies tree buffers copied onto long nets"
    return $copies
  }

  # One pass only. The copies lengthen the nets above them (a level 5 net
  # of run D2 spanned 121 um to the copies of its leaves, run A1), but
  # splitting those too in three more passes took the ck_lane flops' mean
  # arrival at SS from 395 to 418 ps on the estimates (trial t6)
  set ::split_copies 0
  split_long_clock_nets 40.0 25.0

  # List the nets below a clock net that drive flops, passing through tree
  # buffers but not through clock gates
  proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set sinks 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[regexp {^S?DFF|^SDFH} [[$inst getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks} {
        lappend leaves $current
      }
    }
    return $leaves
  }

  # Give the flops that the tree builder left on an inner tree net a buffer
  # of their own beside them. Such a net runs between the next level's
  # buffers, and its flops had clock slews up to 155 ps at TT against 60
  # (run C2).
  set inner 0
  foreach domain {lane half quarter axi} {
    set pending [list [lindex [domain_root $domain] 1]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set flops {}
      set buffers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master] && ![string match u_clock_reset.u_*_gate.u_icg [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
              # Count tree buffers only, not clock gates or the tree's
              # unloaded balancing cells
              if {[string match BUF* $master] && [llength [[$output getNet] getITerms]] > 1} {
                incr buffers
              }
            }
          }
        } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $iterm
        }
      }
      if {$buffers == 0 || [llength $flops] == 0} {
        continue
      }
      set x 0
      set y 0
      set pins {}
      foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
      }
      set count [llength $flops]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_cell BUFx8_ASAP7_75t_SL \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
        -buffer_name clock_inner_$inner -net_name clock_inner_$inner
      puts "cts: $count flops on [$net getName] moved to clock_inner_$inner"
      incr inner
    }
  }

  # Find the leaf of a clock's tree whose driver is nearest a pin
  proc nearest_leaf {iterm name} {
    set block [ord::get_db_block]
    set pin_box [$iterm getBBox]
    set best ""
    foreach leaf [leaf_nets [$block findNet $name]] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $best $best_distance]
  }

  # Hang each forwarded-clock port buffer on the nearest leaf of ck_half
  foreach entry $macro_clocks {
    lassign $entry iterm name
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [nearest_leaf $iterm $name] leaf distance
    $iterm connect $leaf
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [expr {$distance / double($dbu)}]]
  }

  # Clock the divider gates straight from the lane mux output. The tree
  # builder puts them at the leaves of ck_lane like any sink, and the
  # divided trees would then start a whole ck_lane insertion late.
  set lane_root [lindex [domain_root lane] 1]
  foreach {domain gate} $divider_gates {
    set clock [[$block findInst $gate] findITerm CLK]
    $clock disconnect
    $clock connect $lane_root
    puts "cts: $gate clocked from [$lane_root getName]"
  }

  # Drive each domain's trunk from a root buffer beside its mux or gate, so
  # that the lane mux sees only that buffer and the two divider gates.
  # Without it the muxes drove the trunk wires with 110 to 140 ps slews.
  # The buffer goes in after the tree is built, because the tree builder
  # balances a tree below a buffer against the one above it with long delay
  # chains. The ck_lane root gets no delay stage: the divider gates start
  # ck_half and ck_quarter one gate delay behind it.
  foreach domain {lane half quarter} {
    add_root_buffer $domain
  }
  set ::clock_tree_built 1
  foreach file $::env(FUNC_SDC) {
    source $file
  }
  source /opt/signoff/sdc.tcl
  source flow/clock_branches.tcl
  estimate_parasitics -placement
  puts [format "cts: ck_half trails ck_lane by %.1f ps at SS" \
    [expr {[mean_clock_arrival ck_half SS] - [mean_clock_arrival ck_lane SS]}]]

  # Bring ck_lane and ck_half into their windows at SS (late arrivals on
  # placement estimates), which overlap so that no crossing pair can be more
  # than 70 ps apart
  set ::trimmed_nets {}
  trim_delay_chains {ck_lane {275 340} ck_half {285 345}}

  # Split the nets that took over the loads of the stages taken out. The
  # first split ran before the trim, and in run F7 one such net drove 11
  # pins over 67 um and cost 55 to 61 ps a stage on the global routes.
  split_long_clock_nets 40.0 25.0 $::trimmed_nets

  # Give the registers that a macro separates from their tree buffer a
  # copy of that buffer on their own side. The leaf routes run on M2 and
  # M3, below the macros' obstructions, and in run F7 two leaves around the
  # centre register files detoured about 70 um round them, with clock slews
  # of 95 and 118 ps at TT against 60. A clock gate behind a macro keeps its
  # buffer: a copy for it only moved the long wire to the net above, which
  # took 94 ps at SS on the placement estimates of trial K2.
  proc macro_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lappend boxes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Macros side by side with a gap of under 5 um are one wall. Such a gap
    # keeps no track for a clock wire once the 1.08 um halos and the pins
    # are taken out: in run F11 a leaf of lock engine 2's work gate, driven
    # from the west of the centre register files, reached its registers
    # east of the 2.6 um gap between the lock and skew RAMs by a wire about
    # 40 um round the lock RAM's south end, with a clock slew of 107 ps at
    # TT against 60. Each box was judged alone, and the driver and the
    # registers were each within one RAM's span only.
    set gap [expr {5 * [$block getDbUnitsPerMicron]}]
    set merged 1
    while {$merged} {
      set merged 0
      for {set i 0} {$i < [llength $boxes] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes] && !$merged} {incr j} {
          lassign [lindex $boxes $i] name_a left_a bottom_a right_a top_a
          lassign [lindex $boxes $j] name_b left_b bottom_b right_b top_b
          set apart_x [expr {max($left_a, $left_b) - min($right_a, $right_b)}]
          set apart_y [expr {max($bottom_a, $bottom_b) - min($top_a, $top_b)}]
          if {($apart_x < 0 && $apart_y < $gap) || ($apart_y < 0 && $apart_x < $gap)} {
            set wall [list "$name_a+$name_b" [expr {min($left_a, $left_b)}] [expr {min($bottom_a, $bottom_b)}] \
              [expr {max($right_a, $right_b)}] [expr {max($top_a, $top_b)}]]
            set boxes [lreplace [lreplace $boxes $j $j] $i $i $wall]
            set merged 1
          }
        }
      }
    }
    return $boxes
  }

  # The first box that lies between two points with no straight path
  # round it: the points are on opposite sides of it and both within its
  # span on the other axis
  proc blocking_box {boxes x1 y1 x2 y2} {
    foreach box $boxes {
      lassign $box name left bottom right top
      set across_x [expr {($x1 < $left && $x2 > $right) || ($x2 < $left && $x1 > $right)}]
      set within_y [expr {$y1 >= $bottom && $y1 <= $top && $y2 >= $bottom && $y2 <= $top}]
      set across_y [expr {($y1 < $bottom && $y2 > $top) || ($y2 < $bottom && $y1 > $top)}]
      set within_x [expr {$x1 >= $left && $x1 <= $right && $x2 >= $left && $x2 <= $right}]
      if {($across_x && $within_y) || ($across_y && $within_x)} {
        return $name
      }
    }
    return ""
  }

  proc split_macro_crossings {} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && [$driver findITerm A] ne "NULL"} {
        lappend nets $net
      }
    }
    set copies 0
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      # The tree builder can leave a buffer on a macro, and legalization
      # then puts it beside the nearest edge. In F11 the buffer of lock
      # engine 2's work leaf stood at x = 182.6 um, on the skew RAM's west
      # edge, and went to x = 180.3 um west of it, so no macro was found
      # between it and its registers east of the RAMs
      foreach macro_box $boxes {
        lassign $macro_box name left bottom right top
        if {$driver_x > $left && $driver_x < $right && $driver_y > $bottom && $driver_y < $top} {
          set edges [list [list [expr {$driver_x - $left}] x [expr {$left - 1}]] \
            [list [expr {$right - $driver_x}] x [expr {$right + 1}]] \
            [list [expr {$driver_y - $bottom}] y [expr {$bottom - 1}]] \
            [list [expr {$top - $driver_y}] y [expr {$top + 1}]]]
          lassign [lindex [lsort -real -index 0 $edges] 0] distance axis value
          set driver_$axis $value
          break
        }
      }
      set groups {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro [blocking_box $boxes $driver_x $driver_y $x $y]
        if {$macro ne ""} {
          dict lappend groups $macro [list $iterm $x $y]
        }
      }
      dict for {macro members} $groups {
        set x 0
        set y 0
        foreach load $members {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set master [$driver getMaster]
        set copy [odb::dbInst_create $block $master clkbuf_split_$::split_copies]
        set copy_net [odb::dbNet_create $block clknet_split_$::split_copies]
        incr ::split_copies
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach load $members {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr copies
        puts "cts: [$net getName], [llength $members] loads behind $macro given [$copy getName]"
      }
    }
    puts "cts: $copies tree buffers copied beside macros"
  }
  split_macro_crossings

  # Bring the late branches behind ck_lane's clock gates into its window
  speed_late_gates ck_lane [lindex [domain_root lane] 1] 275.0 335.0
  puts [format "cts: ck_half trails ck_lane by %.1f ps at SS after trimming" \
    [expr {[mean_clock_arrival ck_half SS] - [mean_clock_arrival ck_lane SS]}]]

  # Clock the macros from branches of their own off the ck_lane trunk,
  # ahead of the flops around them. The kit's macro views ask 50 ps of hold
  # at every input, and at the leaves' level (run D2) about 1,640 macro
  # inputs missed hold at FF before repair, and the lane 5 deskew macro was
  # the domain's latest sink. Fed from upper tree nets instead (trial
  # t4a), the stubs to the macros slowed the flops below those nets. Each
  # bank (west, centre, east) gets a chain of repeaters from the root to
  # the middle of its macros' clock pins, and each macro a buffer beside its
  # pin. The branch is then delayed until its macros arrive 10 ps before
  # the mean of the registers that launch into them, at SS. Set
  # 30 ps before the mean of all ck_lane flops in run F2, the macros came
  # out 86 ps ahead of the latest flop on the routed wires (ck_lane skew
  # 86.0 ps, and 98.5 ps from the ck_half address registers). The global
  # route corrects the lead again on the routed clock nets.
  set macro_lead 10.0
  # Tap the branches at the ck_lane root buffer
  set lane_top [get_full_name [get_nets -of_objects [get_pins clock_root_lane*/Y]]]
  set top_driver [[[$block findNet $lane_top] getFirstOutput] getInst]
  lassign [$top_driver getLocation] start_x start_y
  set die_width [[$block getDieArea] dx]
  set banks {}
  foreach entry $macro_clocks {
    lassign $entry iterm name
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set bank [expr {$middle < $die_width / 3 ? "west" : ($middle > 2 * $die_width / 3 ? "east" : "centre")}]
    dict lappend banks $bank $iterm
  }
  set macro_groups {}
  dict for {bank iterms} $banks {
    # Repeaters every 60 um from the trunk to the middle of the bank's pins
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set end_x [expr {$sum_x / [llength $iterms]}]
    set end_y [expr {$sum_y / [llength $iterms]}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    # The first repeater stands beside the root buffer, so that the trunk
    # sees one pin and no wire
    set repeaters [expr {max(1, int(ceil($length / (60.0 * $dbu))))}]
    set feed [$block findNet $lane_top]
    for {set index 0} {$index <= $repeaters} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_macro_${bank}_$index]
      set net [odb::dbNet_create $block clock_macro_${bank}_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$start_x + ($end_x - $start_x) * $index / $repeaters}] \
        [expr {$start_y + ($end_y - $start_y) * $index / $repeaters}]
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    set bank_net $feed
    set pins {}
    set first_buffer ""
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_macro_pin_[llength [dict keys $macro_groups]]_[llength $pins]]
      set net [odb::dbNet_create $block [$buffer getName]]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $bank_net
      [$buffer findITerm Y] connect $net
      set pin_box [$iterm getBBox]
      set macro_box [$inst getBBox]
      set x [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + $dbu}]
      $buffer setLocation $x [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      $iterm connect $net
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$first_buffer eq ""} {
        set first_buffer [$buffer getName]
      }
    }
    dict set macro_groups $bank [list [$bank_net getName] $pins $first_buffer]
    puts [format "cts: %s macro bank, %d clock pins, %d repeaters over %.0f um" $bank [llength $pins] [expr {$repeaters + 1}] [expr {$length / double($dbu)}]]
  }

  source flow/clock_branches.tcl
  estimate_parasitics -placement
  dict for {bank group} $macro_groups {
    lassign $group bank_net pins first_buffer
    set macros {}
    foreach pin $pins {
      lappend macros [file dirname $pin]
    }
    set launch [bank_launch_pins [lsort -unique $macros]]
    set macro_target [expr {[mean_pin_arrival $launch] - $macro_lead}]
    puts [format "cts: %s macros, %d launch registers at %.1f ps at SS" $bank [llength $launch] [expr {$macro_target + $macro_lead}]]
    set delays_here 0
    while {1} {
      estimate_parasitics -placement
      set arrival [mean_pin_arrival $pins]
      puts [format "cts: %s macros at %.1f ps at SS against %.1f with %d delay buffers" $bank $arrival $macro_target $delays_here]
      if {$arrival > $macro_target - 10.0 || $delays_here >= 12} {
        break
      }
      incr delays_here
      insert_buffer -net [get_nets $bank_net] \
        -load_pins [get_pins -of_objects [get_nets $bank_net] -filter "direction == input"] \
        -buffer_cell BUFx16f_ASAP7_75t_SL \
        -buffer_name clock_macro_${bank}_delay_$delays_here -net_name clock_macro_${bank}_delay_$delays_here
      set bank_net [[[[$block findInst $first_buffer] findITerm A] getNet] getName]
    }
  }

  # Take the far late loads of ck_lane's ungated tree nets off their long
  # stubs, through a repeater or onto a nearby tree net: the loads whose
  # registers are later than 335 ps, each kept at or after 300 ps, near the
  # domain's earliest (295.9 ps at this point on F16's placement), so that
  # the skew and the crossing spreads to ck_half do not grow
  # (flow/clock_branches.tcl). In run F19 it moved four loads.
  speed_far_tree_loads ck_lane [lindex [domain_root lane] 1] 300.0 335.0 30.0 60.0 {0.15 0.3 0.5} 40.0

  # Delay the ck_quarter trunk until its mean arrival is within 20 ps of
  # ck_lane's. Its tree has about 150 sinks and is much shallower than the
  # others.
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set lead [expr {[mean_clock_arrival ck_lane SS] - [mean_clock_arrival ck_quarter SS]}]
    puts [format "cts: ck_quarter leads ck_lane by %.1f ps at SS with %d delay buffers" $lead $delays]
    if {$lead < 20.0 || $delays >= 12} {
      break
    }
    incr delays
    set trunk [get_full_name [get_nets -of_objects [get_pins clock_root_quarter*/Y]]]
    insert_buffer -net [get_nets $trunk] \
      -load_pins [get_pins -of_objects [get_nets $trunk] -filter "direction == input"] \
      -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name clock_quarter_delay_$delays -net_name clock_quarter_delay_$delays
  }

  # Stitch the chains again by clock leaf, now that the leaves are known
  source flow/scan.tcl
  scan_restitch

  write_db $build/4_1_cts_tree.odb
  exit
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: $corner before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Balance the scan clock's aclk leg. In shift mode every tree hangs on
# scan_clk, but the aclk tree was built for its own clock and is far
# shallower than ck_lane's, so shift paths between domains missed hold by up
# to 276 ps (run C2). A chain of buffers on the aclk mux's scan leg, which
# only scan_clk passes, brings the domain's mean register arrival at SS to
# within 20 ps of ck_lane's. A second session checks the same balance at FF.
# The divided trees hang below the divider gates, which pass scan_clk in
# shift, so they keep their functional offset from ck_lane and have no leg
# of their own. Their offset is reported only.
if {$part in {shift shift_ff}} {
  # List a domain's register clock pins, below its root through buffers,
  # inverters and clock gates other than the divider gates
  proc domain_clock_pins {domain} {
    set block [ord::get_db_block]
    set pending [list [lindex [domain_root $domain] 1]]
    set seen {}
    set pins {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match u_clock_reset.u_*_gate.u_icg [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
      }
    }
    return $pins
  }

  # Mean scan_clk arrival of each domain's registers, in ps
  proc shift_arrivals {domain_pins} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies] scan_clk]
    set means {}
    dict for {domain pins} $domain_pins {
      set sum 0.0
      set count 0
      foreach pin $pins {
        if {[dict exists $latencies $pin]} {
          set sum [expr {$sum + [lindex [dict values [dict get $latencies $pin]] 0]}]
          incr count
        }
      }
      if {$count == 0} {
        error "cts: no timed register below the $domain mux in shift mode"
      }
      dict set means $domain [expr {$sum / $count * 1e12}]
      puts [format "cts: shift, %s registers at %.1f ps at %s (%d of %d timed)" $domain \
        [dict get $means $domain] $::corner $count [llength $pins]]
    }
    return $means
  }

  set domain_pins {}
  foreach domain {lane half quarter axi} {
    dict set domain_pins $domain [domain_clock_pins $domain]
  }
}

if {$part eq "shift"} {
  # Add one buffer to the aclk leg in the first round, which measures the
  # step, and as many as the gap still allows in later rounds. The chain is
  # SLVT like the trees that it balances, so that it tracks them at FF.
  # Balanced at SS, an RVT chain left the aclk registers 56.6 ps ahead of
  # ck_lane's at FF, and an SLVT chain 18.2 ps (run H1).
  set chain_cell BUFx2_ASAP7_75t_SL
  set added {axi 0}
  set step {}
  set previous {}
  for {set round 0} {$round < 12} {incr round} {
    set means [shift_arrivals $domain_pins]
    dict for {domain count} $previous {
      dict set step $domain [expr {([dict get $means $domain] - [lindex $count 1]) / [lindex $count 0]}]
      puts [format "cts: shift, one buffer on the %s leg adds %.1f ps at SS" $domain [dict get $step $domain]]
    }
    set previous {}
    set target [dict get $means lane]
    foreach domain {half quarter} {
      puts [format "cts: shift, %s leads lane by %.1f ps at SS" $domain [expr {$target - [dict get $means $domain]}]]
    }
    foreach domain {axi} {
      set lead [expr {$target - [dict get $means $domain]}]
      puts [format "cts: shift, %s leads lane by %.1f ps at SS with %d buffers" $domain $lead [dict get $added $domain]]
      # Aim 15 ps behind ck_lane's mean at SS, within half a chain buffer.
      # The trees gain more than the chain from SS to FF, so the aclk leg
      # leads ck_lane by 8 to 20 ps more at FF than at SS: 9.8 and 18.2 ps
      # in run H1, -5.3 and 13.6 in F7, and 6.6 and 26.7 in F8, which
      # stopped F8 at the FF check's 20 ps.
      set gap [expr {$lead + 15.0}]
      set half_step 7.0
      if {[dict exists $step $domain] && [dict get $step $domain] > 1.0} {
        set half_step [expr {[dict get $step $domain] / 2.0}]
      }
      if {$gap < $half_step} {
        continue
      }
      set count 1
      if {[dict exists $step $domain] && [dict get $step $domain] > 1.0} {
        set count [expr {max(1, int(round($gap / [dict get $step $domain])))}]
      }
      dict set previous $domain [list $count [dict get $means $domain]]
      for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins u_clock_reset.u_${domain}_mux.u_mux/B1]
        set number [expr {[dict get $added $domain] + 1}]
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_cell $chain_cell \
          -buffer_name scan_leg_${domain}_$number -net_name scan_leg_${domain}_$number
        dict set added $domain $number
      }
    }
    if {[dict size $previous] == 0} {
      break
    }
  }
  detailed_placement
  check_placement -verbose
  write_db $build/4_1_cts_shift_ss.odb
  exit
}

# Check the aclk balance at FF, in a session of its own like every corner.
# An aclk mean 20 ps or more off ck_lane's stops the flow here, because
# hold repair would otherwise pay for the spread with buffers on the paths
# between domains.
if {$part eq "shift_ff"} {
  set means [shift_arrivals $domain_pins]
  set off {}
  foreach domain {half quarter axi} {
    set gap [expr {[dict get $means lane] - [dict get $means $domain]}]
    puts [format "cts: shift, %s leads lane by %.1f ps at FF" $domain $gap]
    if {$domain eq "axi" && abs($gap) >= 20.0} {
      lappend off $domain
    }
  }
  if {[llength $off]} {
    error "cts: shift, [join $off {, }] 20 ps or more off lane at FF"
  }
  write_db $build/4_1_cts_shift.odb
  exit
}

# Repair slew, load and setup at SS
if {$part eq "setup"} {
  # Buffer the scan enable and test mode nets too, which reach every scan
  # flop and clock gate. Case analysis holds them constant in these
  # constraints, so repair_design would leave them alone.
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis 0 $test_ports
  repair_design
  repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
}

# Repair hold at FF, keeping setup at FF
if {$part eq "hold"} {
  repair_timing -hold -hold_margin 5
}

# Repair what is left of shift-mode hold at FF, which the functional
# constraints cannot see: paths between domains clocked apart by the
# balanced legs' remaining spread
if {$part eq "shift_hold"} {
  repair_timing -hold -hold_margin 5
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: $corner after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $build/[dict get {setup 4_2_cts_setup hold 4_3_cts_hold shift_hold 4_cts} $part].odb
