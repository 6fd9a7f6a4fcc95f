# Read a detailed-router report: count its markers, and collect in
# ::marker_nets the signal nets that they name. A line that is neither a
# marker header nor one of its fields, or a net that the block does not
# have, stops the stage.
proc count_markers {report} {
  set block [ord::get_db_block]
  set ::marker_nets {}
  if {![file exists $report]} {
    error "markers: no router report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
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
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "markers: $report names an unknown net $name"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend ::marker_nets $name
        }
      }
    } elseif {![regexp {^bbox = } $line]} {
      error "markers: unparsed line in $report: $line"
    }
  }
  set ::marker_nets [lsort -unique $::marker_nets]
  puts "markers: $report has $count markers on [llength $::marker_nets] signal nets"
  return $count
}
