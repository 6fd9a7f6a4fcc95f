# Kit and macro views

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}

# List the Liberty files of one corner (SS or FF), all three flavours and the macros
proc corner_libraries {corner} {
  set dir $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files $dir/$macro.lib
  }
  return $files
}

# Give the cut layers the platform's via resistances before extraction.
# The technology LEF has none, so extract_parasitics would count every via
# as a short.
proc set_cut_resistances {} {
  set channel [open $::platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set count 0
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "set_cut_resistances: no via resistance in setRC.tcl"
  }
}
