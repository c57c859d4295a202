# Stage results

# Write the database and its DEF, since the DEF is what other tools read
proc save_stage {name} {
  set path $::stage_dir/$name
  write_db $path.odb
  write_def $path.def
  puts "flow: saved $path.odb and $path.def"
}

# Write the timing and area reports of a stage
proc report_stage {name} {
  set path $::stage_dir/$name
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
  with_output_to_variable hold {report_checks -path_delay min -group_path_count 5 -digits 1}
  with_output_to_variable area {report_design_area}
  set file [open $path.timing.rpt w]
  puts $file $area
  puts $file "setup wns [worst_slack -max] tns [total_negative_slack -max]"
  puts $file "hold wns [worst_slack -min]"
  puts $file $paths
  puts $file $hold
  close $file
  puts "flow: wrote $path.timing.rpt"
}
