# Macro clocks and the clk_core register tree of a routed layout, one corner
# Run in openroad with PLATFORM_DIR, DEF_FILE, SPEF_FILE, SDC_FILE and CORNER
# (slow or fast). REPORT_FILE takes a copy, TREE_FILE a table of every tree
# cell. RESIZE ("instance cell" pairs) swaps cells and DETACH (buffers) takes
# buffers' inputs off their nets, in the timer only, to see what a change
# would give; nothing is written back.

set platform $::env(PLATFORM_DIR)
set processes {slow SS fast FF}
set corner $::env(CORNER)
if {![dict exists $processes $corner]} {
  puts "macro clocks: no corner $corner, only [dict keys $processes]"
  exit 2
}
set process [dict get $processes $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    # The platform holds a second SIMPLE RVT FF file (250407); the flow and
    # sign-off read the oldest of each family.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Constraints after the parasitics, and the parasitics again after them, as
# sign-off reads a mode: the port budgets pick their register by arrival.
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
if {[info exists ::env(DETACH)] && $::env(DETACH) ne ""} {
  foreach name $::env(DETACH) {
    set pin [get_pins $name/A]
    set net [get_nets -of_objects $pin]
    set before [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    disconnect_pin $net $pin
    puts [format "taken off the tree in the timer: %s, %s %.2f fF before, %.2f after" $name [get_full_name $net] \
      $before [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
  }
}
if {[info exists ::env(RESIZE)] && $::env(RESIZE) ne ""} {
  foreach {name cell} $::env(RESIZE) {
    set before [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [get_lib_cells */$cell]
    puts "resized in the timer: $name $before -> $cell"
  }
}

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc is_macro {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# Rising edge at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc slew {pin} {
  get_property $pin slew_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Register tree
set clock [get_clocks clk_core]
set register_times {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if {[is_macro [$pin instance]]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    dict set register_times [get_full_name $pin] $time
  }
}
set values [dict values $register_times]
set register_mean [mean $values]
set register_min [tcl::mathfunc::min {*}$values]
set register_max [tcl::mathfunc::max {*}$values]
set register_slews [lmap pin [dict keys $register_times] {slew [get_pins $pin]}]
say [format "clk_core %s: %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f, slew up to %.1f ps" \
  $process [llength $values] $register_min $register_max $register_mean [expr {$register_max - $register_min}] \
  [tcl::mathfunc::max {*}$register_slews]]

# Tree cells from the port down
# Every buffer, inverter and clock gate on the way to a register or macro
# clock pin, with its level (the port's first cell is level 1), its parent
# and the registers and macros below it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every register and clock gate of the kit clocks on CLK
proc is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK"}
}

set tree {}
set children {}
set sinks_of {}
set macros_of {}
set root [[$block findBTerm clk_core] getNet]
set queue [list [list $root "" 1]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parent level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {$parent ne ""} {
        dict lappend macros_of $parent [$inst getName]
      }
      continue
    }
    set master [[$inst getMaster] getName]
    set follow [expr {[regexp {^(BUF|INV|CKINV)} $master] || [regexp {^ICG} $master] && [is_clock_pin $iterm]}]
    if {!$follow} {
      if {$parent ne "" && [is_clock_pin $iterm]} {
        dict lappend sinks_of $parent [$inst getName]/[[$iterm getMTerm] getName]
      }
      continue
    }
    set out ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set out [$other getNet]
      }
    }
    if {$out eq ""} {
      continue
    }
    set name [$inst getName]
    dict set tree $name [list level $level parent $parent cell [[$inst getMaster] getName] \
      input_pin [[$iterm getMTerm] getName] \
      input [$inst getName]/[[$iterm getMTerm] getName] output $name/[[[driver_of $out] getMTerm] getName] \
      net [$out getName]]
    dict lappend children $parent $name
    lappend queue [list $out $name [expr {$level + 1}]]
  }
}

# Timing of each tree cell, and the earliest and latest register below it
proc subtree_span {name} {
  global tree children sinks_of register_times span
  if {[info exists span($name)]} {
    return $span($name)
  }
  set low ""
  set high ""
  set count 0
  if {[dict exists $sinks_of $name]} {
    foreach pin [dict get $sinks_of $name] {
      set pin [string map {\\ {}} $pin]
      if {[dict exists $register_times $pin]} {
        set time [dict get $register_times $pin]
        set low [expr {$low eq "" ? $time : min($low, $time)}]
        set high [expr {$high eq "" ? $time : max($high, $time)}]
        incr count
      }
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lassign [subtree_span $child] child_low child_high child_count
      if {$child_count} {
        set low [expr {$low eq "" ? $child_low : min($low, $child_low)}]
        set high [expr {$high eq "" ? $child_high : max($high, $child_high)}]
        incr count $child_count
      }
    }
  }
  set span($name) [list $low $high $count]
}

dict for {name info} $tree {
  set in_pin [get_pins [string map {\\ {}} [dict get $info input]]]
  set out_pin [get_pins [string map {\\ {}} [dict get $info output]]]
  set in_time [arrival $in_pin]
  set out_time [arrival $out_pin]
  set fanout [expr {[llength [[$block findNet [dict get $info net]] getITerms]] - 1}]
  lassign [subtree_span $name] low high count
  set hung [expr {[dict exists $macros_of $name] ? [join [dict get $macros_of $name] ,] : "-"}]
  dict set tree $name timing [list $in_time $out_time [slew $out_pin] $fanout $low $high $count \
    [expr {[[get_nets [string map {\\ {}} [dict get $info net]]] capacitance [sta::cmd_scene] max] * 1e15}] $hung]
}

if {[info exists ::env(TREE_FILE)]} {
  set out [open $::env(TREE_FILE) w]
  puts $out [join {cell level parent type in_ps out_ps delay_ps slew_ps fanout load_ff registers first_ps last_ps macros} \t]
  dict for {name info} $tree {
    lassign [dict get $info timing] in_time out_time out_slew fanout low high count load hung
    puts $out [join [list $name [dict get $info level] [dict get $info parent] [dict get $info cell] \
      [format %.1f $in_time] [format %.1f $out_time] [format %.1f [expr {$out_time - $in_time}]] \
      [format %.1f $out_slew] $fanout [format %.2f $load] $count \
      [expr {$count ? [format %.1f $low] : "-"}] [expr {$count ? [format %.1f $high] : "-"}] $hung] \t]
  }
  close $out
}

# Earliest and latest registers and their paths
proc tree_path {pin} {
  global tree block
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $tree $name]} {
      break
    }
    set path [linsert $path 0 $name]
    set net [[$inst findITerm [dict get $tree $name input_pin]] getNet]
  }
  return $path
}

proc say_path {label pin time} {
  global tree
  say [format "%s %s at %.1f ps" $label $pin $time]
  foreach name [tree_path $pin] {
    lassign [dict get $tree $name timing] in_time out_time out_slew fanout
    say [format "  L%-2d %-34s %-22s out %6.1f ps  delay %5.1f  slew %5.1f  fanout %d" \
      [dict get $tree $name level] $name [dict get $tree $name cell] $out_time [expr {$out_time - $in_time}] \
      $out_slew $fanout]
  }
}

set by_time [lsort -real -stride 2 -index 1 $register_times]
say ""
say_path earliest [lindex $by_time 0] [lindex $by_time 1]
say_path latest [lindex $by_time end-1] [lindex $by_time end]
say ""
say "Earliest and latest ten registers, by the cell that drives them"
foreach {pin time} [concat [lrange $by_time 0 19] [lrange $by_time end-19 end]] {
  set path [tree_path $pin]
  say [format "  %7.1f ps  %-54s %s" $time $pin [join [lrange $path end-1 end] " > "]]
}

# Macros
say ""
say [format "%-20s %-6s %9s %9s %9s %6s %10s %10s  %s" macro pin "arr (ps)" "lead" "slew" level "setup in" "hold in" "hung on"]
foreach inst [get_cells -hierarchical *] {
  if {![is_macro $inst]} {
    continue
  }
  set name [get_full_name $inst]
  set data_pins [get_pins -of_objects $inst -filter "direction==input&&is_clock==0"]
  set setup 1e30
  set hold 1e30
  foreach pin $data_pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} {
      set hold $value
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    set time [arrival $pin]
    if {$time eq ""} {
      say [format "%-20s %-6s no clock arrival" $name [get_property $pin lib_pin_name]]
      continue
    }
    set path [tree_path [get_full_name $pin]]
    set hang [expr {[llength $path] > 1 ? [lindex $path end-1] : "port"}]
    say [format "%-20s %-6s %9.1f %+9.1f %9.1f %6d %+10.1f %+10.1f  %s (L%d)" $name [get_property $pin lib_pin_name] \
      $time [expr {$register_mean - $time}] [slew $pin] [llength $path] $setup $hold $hang \
      [expr {[llength $path] - 1}]]
  }
}

# Level by level
# For each level the spread of the cells' delays, and the cells whose delay
# stands out from their siblings', with the macro buffers they carry.
say ""
say [format "%-5s %6s %9s %9s %9s" level cells "min (ps)" "mean" "max"]
set levels {}
dict for {name info} $tree {
  lassign [dict get $info timing] in_time out_time
  dict lappend levels [dict get $info level] [expr {$out_time - $in_time}]
}
foreach level [lsort -integer [dict keys $levels]] {
  set delays [dict get $levels $level]
  say [format "L%-4d %6d %9.1f %9.1f %9.1f" $level [llength $delays] [tcl::mathfunc::min {*}$delays] \
    [mean $delays] [tcl::mathfunc::max {*}$delays]]
}
say ""
say "Cells 6 ps or more slower than the mean of their siblings"
dict for {parent names} $children {
  if {[llength $names] < 2} {
    continue
  }
  set delays {}
  foreach name $names {
    lassign [dict get $tree $name timing] in_time out_time
    lappend delays [expr {$out_time - $in_time}]
  }
  foreach name $names delay $delays {
    set others [lmap other $names value $delays {expr {$other eq $name ? [continue] : $value}}]
    set rest [mean $others]
    if {$delay - $rest >= 6.0} {
      lassign [dict get $tree $name timing] in_time out_time out_slew fanout low high count load hung
      say [format "  L%d %-30s %-20s %5.1f ps against %5.1f (siblings %.1f to %.1f), load %.1f fF, %d registers, macros %s" \
        [dict get $tree $name level] $name [dict get $tree $name cell] $delay $rest \
        [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $load $count $hung]
    }
  }
}

if {[info exists ::env(REPORT_FILE)]} {
  set out [open $::env(REPORT_FILE) w]
  puts $out [join $lines \n]
  close $out
}
