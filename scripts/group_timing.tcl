# Worst paths by group of the routed block under one grade's functional constraints
# Run in openroad with PLATFORM_DIR, DEF_FILE, SPEF_FILE, SDC_FILE, CORNER
# (slow for setup, fast for hold) and REPORT_FILE. Exits 2 when a group is
# empty; slack is recorded, not judged.

source [file join [file dirname [info script]] kit_timing.tcl]

set processes {slow SS fast FF}
set corner $::env(CORNER)
if {![dict exists $processes $corner]} {
  puts "group timing: no corner $corner, only [dict keys $processes]"
  exit 2
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set out_dir [file dirname [file normalize $::env(REPORT_FILE)]]
file mkdir $out_dir

# The grade's functional constraints, read as they stand
set sdc $::env(SDC_FILE)

# Design as sign-off reads the functional mode
set platform $::env(PLATFORM_DIR)
set macros {fakeregfile_128x64 fakeram7_64x256}
read_kit_lef $platform $macros
foreach file [kit_liberty $platform [dict get $processes $corner] $macros $out_dir/liberty_[dict get $processes $corner]] {
  read_liberty $file
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF_FILE)

set report [open $::env(REPORT_FILE) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Groups
# The port groups take the data ports. Clocks, resets and scan pins have bounds of their own.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_|rst_|scan_|test_mode)}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set groups [list \
  "S3 s3_flagged" [list -to [get_cells -quiet u_checker/s3_flagged*]] \
  "commit phase" [list -to [get_cells -quiet u_checker/u_commit/phase*]] \
  "responder" [list -to [get_cells -quiet u_responder/*]] \
  "register file" [list -to [get_cells -quiet u_reg_file/*]] \
  "input ports" [list -from [get_ports $inputs]] \
  "output ports" [list -to [get_ports $outputs]] \
  "shadow macros" [list -to [get_cells -quiet u_shadow_*/u_macro]]]

# The paths between clk_core and clk_msg have a bound and no hold check.
if {$delay eq "max"} {
  lappend groups \
    "msg to core" [list -from [get_clocks clk_msg] -to [get_clocks clk_core]] \
    "core to msg" [list -from [get_clocks clk_core] -to [get_clocks clk_msg]]
}

# The worst path over every path group, as {slack startpoint endpoint}, and
# the number of endpoints with negative slack
proc worst {selection} {
  global delay
  set found {}
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {![llength $found]} {
    return {}
  }
  set failing [find_timing_paths {*}$selection -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  lappend found [llength $failing]
}

# A group is empty when one of its object lists matches nothing.
proc matched {selection} {
  foreach {option objects} $selection {
    if {![llength $objects]} {
      return 0
    }
  }
  return 1
}

set periods [lmap clock {clk_core clk_axi clk_msg} {
  if {[llength [get_clocks -quiet $clock]]} {format "%s %.0f ps" $clock [get_property [get_clocks $clock] period]} else {continue}
}]
say "group timing at $corner ($check), [file tail $sdc]: [join $periods {, }]"
say [format "%-14s %-6s %10s %9s  %s" group check "slack ps" failing "startpoint -> endpoint"]
set failures 0
foreach {name selection} $groups {
  set found {}
  if {[matched $selection]} {
    set found [worst $selection]
  }
  if {![llength $found]} {
    say "FAIL $name: no path"
    incr failures
    continue
  }
  lassign $found slack start end failing
  say [format "%-14s %-6s %+10.1f %9d  %s -> %s" $name $check $slack $failing $start $end]
}
set found [worst {}]
if {[llength $found]} {
  lassign $found slack start end failing
  say [format "%-14s %-6s %+10.1f %9d  %s -> %s" "whole block" $check $slack $failing $start $end]
} else {
  say "FAIL whole block: no path"
  incr failures
}

# Full reports of the worst path of each group
set details [file rootname $::env(REPORT_FILE)]_paths.rpt
file delete $details
foreach {name selection} $groups {
  if {![matched $selection]} continue
  report_checks {*}$selection -path_delay $delay -fields {slew capacitance} -digits 1 >> $details
}
close $report

if {$failures} {
  exit 2
}
