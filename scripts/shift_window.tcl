# scan_en and the chain 14 hop in the shift mode, with clk_msg at the edges of its window
# Run in openroad with PLATFORM_DIR, DEF_FILE, SPEF_FILE, SDC_FILE (the shift
# constraints), CORNER (slow or fast), REPORT_FILE, and SCAN_EN_MIN and
# SCAN_EN_MAX, the top's budget for scan_en after clk_core. Exits 1 on a
# negative slack at either edge, 2 when the timing can't be read.

source [file join [file dirname [info script]] kit_timing.tcl]

set processes {slow SS fast FF}
set corner $::env(CORNER)
if {![dict exists $processes $corner]} {
  puts "shift window: no corner $corner, only [dict keys $processes]"
  exit 2
}
set platform $::env(PLATFORM_DIR)
set macros {fakeregfile_128x64 fakeram7_64x256}
set copies [file join [file dirname $::env(REPORT_FILE)] liberty_[dict get $processes $corner]]

# Design as sign-off reads the shift mode
read_kit_lef $platform $macros
foreach file [kit_liberty $platform [dict get $processes $corner] $macros $copies] {
  read_liberty $file
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# The shift constraints time scan_en against clk_core themselves. This
# second reading times it from a tester clock of its own (below), so the
# constraints are read without scan_en in their clk_core input delays.
set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set found [regsub -all { \[get_ports scan_en\]\]} $text {]} text]
if {$found != 2} {
  puts "shift window: scan_en stands in $found of the constraints' input delays, not in the two clk_core ones"
  exit 2
}
set sdc [file join [file dirname [file normalize $::env(REPORT_FILE)]] shift_without_scan_en_$corner.sdc]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $sdc
read_spef $::env(SPEF_FILE)

# Window and budget
# The window comes from the constraints unless MSG_EARLY or MSG_LATE moves
# an edge. clk_axi stands at the edge of its own window on the same side.
foreach {name variable} {MSG_EARLY msg_early MSG_LATE msg_late} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::$variable $::env($name)
  }
  if {![info exists ::$variable]} {
    puts "shift window: the constraints set no $variable"
    exit 2
  }
}
foreach variable {axi_early axi_late} {
  if {![info exists ::$variable]} {
    puts "shift window: the constraints set no $variable"
    exit 2
  }
}
set budget_min $::env(SCAN_EN_MIN)
set budget_max $::env(SCAN_EN_MAX)

# The edges are placed by source latency, so the window's own share of the
# uncertainty between the clocks comes out again.
foreach from {clk_core clk_axi clk_msg} {
  foreach to {clk_core clk_axi clk_msg} {
    if {$from eq $to} continue
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 35
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 8
  }
}

# scan_en from the top
# The tester launches scan_en with clk_core, counted like every port budget
# from the register nearest the mean clk_core arrival. A virtual clock with
# that register's early and late arrival stands in for it, so that the bounds
# from clk_core to clk_msg, which the constraints put on the scan flops' D
# inputs, don't take in scan_en too.
set reference [lindex [at_mean_arrival clk_core] 3]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
create_clock -name tester -period 10000
set_clock_latency -source -early $early [get_clocks tester]
set_clock_latency -source -late $late [get_clocks tester]
foreach clock {clk_core clk_axi clk_msg} {
  set_clock_uncertainty -from [get_clocks tester] -to [get_clocks $clock] -setup 35
  set_clock_uncertainty -from [get_clocks tester] -to [get_clocks $clock] -hold 8
}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock tester -max $budget_max [get_ports scan_en]
set_input_delay -clock tester -min $budget_min [get_ports scan_en]

# The hop's latch: clocked by clk_core, with a clk_msg flop behind it
set hop ""
foreach latch [get_cells -quiet scan_lockup_*] {
  set paths [find_timing_paths -through [get_pins [get_full_name $latch]/Q] -to [get_clocks clk_msg] -path_delay max]
  if {[llength $paths]} {
    set hop [get_full_name $latch]
  }
}
if {$hop eq ""} {
  puts "shift window: no lockup latch drives a clk_msg flop"
  exit 2
}

set report [open $::env(REPORT_FILE) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Worst path over the path groups, or a failure when there is none
set failures 0
proc worst {label delay args} {
  global failures corner edge
  set slack ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    if {$slack eq "" || [$path slack] * 1e12 < $slack} {
      set slack [expr {[$path slack] * 1e12}]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    say "FAIL $label $delay at $corner, $edge: no path"
    incr failures
    return
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  say [format "%-6s %-6s %-16s %-6s %+10.1f  %s" $corner $edge $label $check $slack $endpoint]
  if {$slack < 0} {
    say "FAIL $label $check at $corner, $edge: [format %.1f $slack] ps"
    incr failures
  }
}

say "shift window at $corner: clk_msg $msg_early ps early to $msg_late ps late, scan_en $budget_min to $budget_max ps after clk_core\
 (from [get_full_name $reference], [format "%.1f to %.1f" $early $late] ps), hop through $hop"
say [format "%-6s %-6s %-16s %-6s %10s  %s" corner edge paths check "slack ps" endpoint]
foreach {edge msg axi} [list aligned 0 0 early [expr {-$msg_early}] [expr {-$axi_early}] late $msg_late $axi_late] {
  set_clock_latency -source $msg [get_clocks clk_msg]
  set_clock_latency -source $axi [get_clocks clk_axi]
  foreach clock {clk_core clk_axi clk_msg} {
    foreach delay {max min} {
      worst "scan_en $clock" $delay -from [get_ports scan_en] -to [get_clocks $clock]
    }
  }
  foreach delay {max min} {
    worst "hop" $delay -through [get_pins $hop/Q] -to [get_clocks clk_msg]
  }
}
close $report

if {$failures} {
  exit 1
}
