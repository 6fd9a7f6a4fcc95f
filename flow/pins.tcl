# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge_margin 2.0
suppress_message PPL 70

# Find the keep-out and the top of the deskew banks
set keepout [lindex [$block getBlockages] 0]
set keepout_west [expr {[[$keepout getBBox] xMin] / double($dbu)}]
set keepout_east [expr {[[$keepout getBBox] xMax] / double($dbu)}]
set bank_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Spread pins evenly over a stretch of one edge, on the layer's tracks
proc spread {edge names from to} {
  global pin_order die_width die_height
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $die_height]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    set size [expr {$edge in {north south} ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend pin_order [list $edge [llength $pin_order] $name $layer \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    incr index
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set pin_order {}

# PMA lanes on the south edge, 0 to 3 west of the keep-out and 4 to 7 east,
# each lane's pins in bit order under its front end. ck_lane stands just
# west of the keep-out.
set west_end [expr {$keepout_west - 3.0}]
set east_start [expr {$keepout_east + 1.0}]
set lane_width [expr {($west_end - $edge_margin) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set from [expr {$edge_margin + $lane * $lane_width}]
  spread south [concat [bits pma_data [expr {100 * $lane}] [expr {100 * $lane + 99}]] [list "pma_signal_ok\[$lane\]"]] \
    $from [expr {$from + $lane_width}]
}
spread south {ck_lane} $west_end [expr {$keepout_west - 1.0}]
set lane_width [expr {($die_width - $edge_margin - $east_start) / 4.0}]
for {set lane 4} {$lane < 8} {incr lane} {
  set from [expr {$east_start + ($lane - 4) * $lane_width}]
  spread south [concat [bits pma_data [expr {100 * $lane}] [expr {100 * $lane + 99}]] [list "pma_signal_ok\[$lane\]"]] \
    $from [expr {$from + $lane_width}]
}

# FEC bus on the north edge, interleaved by bit: bit b of output lanes 0 to
# 7 side by side, so that each crossbar bit slice sits under its own pins.
# The per-lane tags and fec_ck_half take the middle.
set north {}
for {set bit 0} {$bit < 200} {incr bit} {
  if {$bit == 100} {
    foreach tag {fec_valid fec_marker} {
      set north [concat $north [bits $tag 0 7]]
    }
    foreach tag {fec_port fec_marker_pos} {
      for {set field 0} {$field < 3} {incr field} {
        for {set lane 0} {$lane < 8} {incr lane} {
          lappend north "$tag\[[expr {3 * $lane + $field}]\]"
        }
      }
    }
    lappend north fec_ck_half
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend north "fec_data\[[expr {200 * $lane + $bit}]\]"
  }
}
spread north $north $edge_margin [expr {$die_width - $edge_margin}]

# Clocks, resets, the AXI slave and scan on the west edge, above the bank
set axi {}
foreach port [$block getBTerms] {
  if {[string match axi_* [$port getName]]} {
    lappend axi [$port getName]
  }
}
set west [concat {aclk aresetn lane_rst_n} [lsort -dictionary $axi] {scan_clk scan_mode scan_en} \
  [bits scan_in 0 15] [bits scan_out 0 15]]
spread west $west [expr {$bank_top + 1.0}] [expr {$die_height - $edge_margin}]

# Link status on the east edge, above the bank
set east [concat [bits link_up 0 7] [bits link_fault 0 7] {link_ck_half}]
spread east $east [expr {$bank_top + 1.0}] [expr {$die_height - $edge_margin}]

# Check that every port has its place
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$port getName] has no place"
  }
}

# Write the pin order as a hand-off view
set file [open $::env(FLOW_BUILD)/pin_order.csv w]
puts $file "edge,index,pin,layer,x_um,y_um"
foreach row $pin_order {
  puts $file [join $row ,]
}
close $file
puts "pins: [llength $pin_order] placed, order written to $::env(FLOW_BUILD)/pin_order.csv"
