# Setup slack by path group at the slow corner, after detailed placement
# The groups are the capture clocks, and "path delay" for the paths that a
# set_max_delay bounds.

estimate_parasitics -placement

with_output_to_variable ends {
  report_checks -path_delay max -corner slow -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 1
}
set groups {}
set group ""
foreach line [split $ends "\n"] {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set groups $group {worst "" total 0.0 failing 0 endpoints 0}
  } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
    dict with groups $group {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      incr endpoints
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_timing_by_clock.rpt w]
puts $report [format "%-12s %10s %12s %8s %9s" group "wns (ps)" "tns (ps)" failing endpoints]
dict for {group figures} $groups {
  dict with figures {
    puts $report [format "%-12s %10s %12.1f %8d %9d" $group $worst $total $failing $endpoints]
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_worst_paths.rpt
