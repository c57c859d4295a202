# Slow and fast corners in one session

# Read the cells at the slow corner for setup and at the fast one for hold
proc read_corner_views {vt_list macro_libs {corners {slow SS fast FF}}} {
  global lib_dir
  define_corners {*}[dict keys $corners]
  dict for {corner code} $corners {
    foreach vt $vt_list {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list _slow _$corner] $lib]
    }
  }
}

# Write the mean, earliest and latest clock arrival at the registers and their skew, one line a corner
proc write_clock_latency {clock path} {
  set file [open $path w]
  puts $file "# corner mean_ps min_ps max_ps skew_ps registers"
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%s %.1f %.1f %.1f %.1f %d" $corner $mean $low $high [expr {$high - $low}] [llength $times]]
    puts $file $line
    puts "clock: $clock at $line"
  }
  close $file
  puts "flow: wrote $path"
}
