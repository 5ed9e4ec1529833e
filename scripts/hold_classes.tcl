# Hold buffers and hold-critical ends of a saved stage, by class of path

source $::env(SCRIPTS_DIR)/util.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set margin [expr {[info exists ::env(HOLD_CLASS_MARGIN)] ? $::env(HOLD_CLASS_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set strip [expr {[info exists ::env(HOLD_CLASS_STRIP)] && $::env(HOLD_CLASS_STRIP)}]
set stage_order {4_cts 5_1_grt 5_route 6_final}
set classes {scan register crossing macro_input macro_output port synchronizer clock_gate}

if {[lsearch $stage_order $stage] < 0} {
  utl::error FLW 962 "stage $stage is none of [join $stage_order {, }]"
}
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
  utl::error FLW 960 "no database $stage.odb in $::env(RESULTS_DIR)"
}

# Design, constraints against the built tree, parasitics
# The flow's constraints leave scan_en free, so scan and functional paths
# are timed together, as the repairs saw them.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(RESULTS_DIR)/$stage.spef
if {!$strip && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(RESULTS_DIR)/$stage.odb]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# An edit of the loaded design, for the check's own bad case, whose
# reports go under names of their own
set suffix ""
if {[info exists ::env(HOLD_CLASS_EDIT)]} {
  source $::env(HOLD_CLASS_EDIT)
  set suffix _edited
}

set block [ord::get_db_block]

# Synchroniser stages, by the rule of the scan swap: a stage1 register with
# a stage2 register of the same parent, and that stage2
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set synchronisers {}
foreach name [dict keys $names] {
  if {[regexp {^(.*\W)stage1(\W.*)?$} $name -> parent tail] && [dict exists $names "${parent}stage2$tail"]} {
    dict set synchronisers $name 1
    dict set synchronisers "${parent}stage2$tail" 1
  }
}

proc db_inst {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

proc is_port {pin} {
  set name [get_full_name $pin]
  expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] == 1}
}

# Class of a path from its start and end pins and its two clocks, or nothing
proc path_class {start end launch capture} {
  global synchronisers
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  set end_inst [db_inst $end]
  set start_inst [db_inst $start]
  set end_master [[$end_inst getMaster] getName]
  set start_master [[$start_inst getMaster] getName]
  set end_pin [get_property $end lib_pin_name]
  if {[[$end_inst getMaster] isBlock]} {
    return macro_input
  }
  if {[[$start_inst getMaster] isBlock]} {
    return macro_output
  }
  if {[dict exists $synchronisers [$end_inst getName]] || [dict exists $synchronisers [$start_inst getName]]} {
    return synchronizer
  }
  if {![regexp {^(SDF|DFF|DLL|DHL)} $start_master]} {
    return ""
  }
  if {[regexp {^SDF[HL]x} $end_master] && $end_pin eq "SI"} {
    return scan
  }
  if {[regexp {^DLL} $end_master] && [string match scan_lockup_* [$end_inst getName]]} {
    return scan
  }
  if {[regexp {^ICG} $end_master]} {
    return clock_gate
  }
  if {[regexp {^(SDF|DFF)} $end_master] && $end_pin eq "D"} {
    return [expr {$launch eq $capture ? "register" : "crossing"}]
  }
  return ""
}

proc path_clock {path side} {
  set clock [get_property $path $side]
  expr {$clock eq "" ? "" : [get_name $clock]}
}

# Whether launch and capture clock pins hang on one clock net
proc one_leaf {start end} {
  if {[is_port $start] || [is_port $end]} {
    return 0
  }
  set start_clock [[db_inst $start] findITerm CLK]
  set end_clock [[db_inst $end] findITerm CLK]
  if {$start_clock eq "NULL" || $end_clock eq "NULL"} {
    return 0
  }
  expr {[$start_clock getNet] eq [$end_clock getNet]}
}

# The output pin of a buffer, or nothing where its net has no load
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        return ""
      }
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Stage of origin of each buffer, from the listings of earlier stages that
# are newer than their databases
set origin {}
set columns {}
foreach earlier [lrange $stage_order 0 [expr {[lsearch $stage_order $stage] - 1}]] {
  set listing $::env(REPORTS_DIR)/hold_classes_$earlier.txt
  if {![file exists $listing] || ![file exists $::env(RESULTS_DIR)/$earlier.odb]
      || [file mtime $listing] < [file mtime $::env(RESULTS_DIR)/$earlier.odb]} {
    continue
  }
  lappend columns $earlier
  set file [open $listing]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^buffer (\S+)} $line -> name] && ![dict exists $origin $name]} {
      dict set origin $name $earlier
    }
  }
  close $file
}
lappend columns $stage

set buffers {}
set own_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
    if {![dict exists $origin [$inst getName]]} {
      lappend own_buffers [$inst getName]
    }
  }
}

# Before repair
# With HOLD_CLASS_STRIP the buffers that this stage added are taken out
# again, so the ends under the margin are those that its repair mended.
if {$strip} {
  if {[llength $own_buffers] == 0} {
    utl::error FLW 963 "$stage has no hold buffers of its own to take out"
  }
  remove_buffers {*}$own_buffers
  estimate_parasitics -placement
  append suffix _before
  set buffers {}
  utl::info FLW 964 "[llength $own_buffers] hold buffers of $stage taken out"
}

# A path found is read at once, since the next search frees it.
set listing [open $::env(REPORTS_DIR)/hold_classes_$stage$suffix.txt w]
set failures {}
set buffer_counts {}
set buffered_ends {}
set leaf_counts {}
set worst_ends {}

# Each buffer is classed by the worst hold path through its output.
proc class_buffers {buffers mode} {
  global stage origin listing failures buffer_counts buffered_ends leaf_counts
  set pending {}
  foreach inst $buffers {
    set pin [output_pin $inst]
    set path ""
    if {$pin ne ""} {
      # One path a path group comes back; the worst of them is taken.
      foreach candidate [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
    }
    if {$path eq ""} {
      lappend pending $inst
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end [path_clock $path startpoint_clock] [path_clock $path endpoint_clock]]
    if {$class eq ""} {
      lappend failures "[$inst getName]: [get_full_name $start] to [get_full_name $end] fits no class"
      continue
    }
    set name [$inst getName]
    set from [expr {[dict exists $origin $name] ? [dict get $origin $name] : $stage}]
    dict incr buffer_counts "$class $from"
    dict incr buffer_counts "$class total"
    dict incr buffer_counts "mode $mode"
    if {![dict exists $buffered_ends [get_full_name $end]]} {
      dict set buffered_ends [get_full_name $end] $class
      if {[one_leaf $start $end]} {
        dict incr leaf_counts $class
      }
    }
    puts $listing [format "buffer %s %s %s %s %s %.1f" $name $class $mode \
      [get_full_name $start] [get_full_name $end] [get_property $path slack]]
  }
  return $pending
}

# Ends under the margin
set end_counts {}
set end_leaf_counts {}
proc class_ends {mode} {
  global margin listing failures end_counts end_leaf_counts worst_ends
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $ends {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end [path_clock $path startpoint_clock] [path_clock $path endpoint_clock]]
    if {$class eq ""} {
      lappend failures "end [get_full_name $end] from [get_full_name $start] fits no class"
      continue
    }
    dict incr end_counts "$class $mode"
    if {[one_leaf $start $end]} {
      dict incr end_leaf_counts "$class $mode"
    }
    if {![dict exists $worst_ends "$class $mode"]} {
      dict set worst_ends "$class $mode" $end
    }
    puts $listing [format "end %s %s %s %s %.1f" $class $mode [get_full_name $start] [get_full_name $end] \
      [get_property $path slack]]
  }
}

# Worst path of each class, clocks expanded
set paths_report $::env(REPORTS_DIR)/hold_classes_$stage${suffix}_paths.rpt
file delete $paths_report
proc report_worst_paths {mode} {
  global worst_ends paths_report
  dict for {key end} $worst_ends {
    lassign $key class path_mode
    if {$path_mode ne $mode} {
      continue
    }
    with_output_to_variable text {
      report_checks -path_delay min -to $end -format full_clock_expanded -fields {slew capacitance} -digits 1
    }
    set file [open $paths_report a]
    puts $file "### $class, $mode mode\n$text"
    close $file
  }
}

set pending [class_buffers $buffers flow]
class_ends flow
report_worst_paths flow

# Shift mode
# The paths that the flow's constraints leave out (scan_in and scan_out,
# crossings into synchroniser first stages) are timed here. The mode
# replaces the flow's constraints, so it comes last.
set_mode shift
read_sdc $::env(SHIFT_SDC)
foreach inst [class_buffers $pending shift] {
  lappend failures "[$inst getName]: no hold path through it in either mode"
}
class_ends shift
report_worst_paths shift
close $listing

# Scan hops
# Each scan input is traced back through buffers and lockup latches to the
# flop before it.
proc through_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|DLL)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [expr {[regexp {^DLL} [[$driver getMaster] getName]] ? "D" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}
set hops 0
set leaf_hops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set previous [through_buffers [[$inst findITerm SI] getNet]]
  if {$previous eq "" || ![regexp {^SDF[HL]x} [[$previous getMaster] getName]]} {
    continue
  }
  incr hops
  if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    incr leaf_hops
  }
}

# Summary
proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set end_totals {}
dict for {end class} $buffered_ends {
  dict incr end_totals $class
}
puts ""
puts "hold classes of $stage[expr {$strip ? ", its own hold buffers taken out" : ""}], $parasitics,\
  margin $margin ps"
set header [format "%-14s" class]
foreach column $columns {
  append header [format " %9s" $column]
}
append header [format " %9s %9s %9s %11s %11s" buffers ends "one leaf" "flow <$margin" "shift <$margin"]
puts $header
set totals {}
foreach class [concat $classes total] {
  if {$class eq "total"} {
    set values $totals
  } else {
    set values {}
    foreach column $columns {
      lappend values [count $buffer_counts "$class $column"]
    }
    lappend values [count $buffer_counts "$class total"] [count $end_totals $class] [count $leaf_counts $class] \
      [count $end_counts "$class flow"] [count $end_counts "$class shift"]
    set totals [expr {[llength $totals] ? [lmap total $totals value $values {expr {$total + $value}}] : $values}]
  }
  set line [format "%-14s" $class]
  foreach value [lrange $values 0 end-2] {
    append line [format " %9d" $value]
  }
  puts "$line[format { %11d %11d} {*}[lrange $values end-1 end]]"
}
puts "hold buffers: [llength $buffers], classed by a path of the flow's constraints [count $buffer_counts {mode flow}],\
  of the shift mode [count $buffer_counts {mode shift}]"
puts "scan ends under the margin on one clock leaf with their flop before: [count $end_leaf_counts {scan flow}]\
  of [count $end_counts {scan flow}]"
puts "scan hops from flop to flop: $hops, on one clock leaf: $leaf_hops"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "unclassified: $failure"
  }
  utl::error FLW 961 "[llength $failures] hold buffers or ends of $stage fit no class"
}
