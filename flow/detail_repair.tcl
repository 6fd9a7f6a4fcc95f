# Repair of the detailed router's last markers and of the antennas, on the
# routed database of flow/detail.tcl

source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_2_1_route.odb
set block [ord::get_db_block]

# Count the markers of a router report, and collect the signal nets that
# they name. A line that is neither a marker header nor one of its fields
# stops the stage.
proc count_markers {report} {
  set ::marker_nets {}
  if {![file exists $report]} {
    error "detail_repair: no router report $report"
  }
  set channel [open $report]
  set count 0
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {![string match "net:*" $token]} {
          continue
        }
        set name [string range $token 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          close $channel
          error "detail_repair: $report names an unknown net $name"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend ::marker_nets $name
        }
      }
    } elseif {![regexp {^bbox = } $line]} {
      close $channel
      error "detail_repair: unparsed line in $report: $line"
    }
  }
  close $channel
  set ::marker_nets [lsort -unique $::marker_nets]
  puts "detail_repair: $report has $count markers on [llength $::marker_nets] signal nets"
  return $count
}

proc route_and_count {report} {
  detailed_route -output_drc $report -verbose 1
  return [count_markers $report]
}

# The markers at the router's cap: tear up the wires of every signal net
# that a marker names, and route them again on their guides, up to three
# rounds
set markers [count_markers $reports/route_drc.rpt]
set rounds 0
while {$markers > 0 && $rounds < 3} {
  incr rounds
  if {[llength $::marker_nets] == 0} {
    error "detail_repair: $markers markers name no signal net"
  }
  puts "detail_repair: round $rounds routes again: $::marker_nets"
  foreach name $::marker_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set markers [route_and_count $reports/route_drc_repair_$rounds.rpt]
}

# Repair the antennas that detailed routing left, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  set markers [route_and_count $reports/route_drc_antenna_[incr rounds].rpt]
}
check_antennas -report_file $reports/antennas.txt
puts "detail_repair: $markers router markers left"
write_db $build/5_2_route.odb
