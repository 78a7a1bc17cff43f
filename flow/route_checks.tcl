# Route checks

# Count the violations that the last detailed route left in its report
# The router writes one "violation type:" line for each, and an empty file
# when it ends clean, so a missing file is an error rather than zero.
proc route_violations {report_file} {
  if {![file exists $report_file]} {
    utl::error FLW 25 "$report_file was not written by the detailed route."
  }
  set file [open $report_file]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
