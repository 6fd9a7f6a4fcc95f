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
