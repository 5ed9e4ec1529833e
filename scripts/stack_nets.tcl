# Signal nets over each macro stack on M6, and the cells that put them there
# Run in openroad, or the layout tool, with PLATFORM_DIR, DEF_FILE and
# REPORT_FILE set, and GUIDE_FILE for the global-route guides. STACK_GAP
# (um, 4 unless given) joins macros into stacks.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {![file readable $::env(DEF_FILE)]} {
  puts "stack nets: cannot read $::env(DEF_FILE)"
  exit 2
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set gap [expr {round([expr {[info exists ::env(STACK_GAP)] ? $::env(STACK_GAP) : 4}] * $dbu)}]

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# Stacks
# Macros whose outlines stand within the gap of each other form one stack.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "stack nets: $::env(DEF_FILE) places no macro"
  exit 2
}
set group {}
foreach inst $macros {
  dict set group $inst $inst
}
proc root {inst} {
  upvar group group
  while {[dict get $group $inst] ne $inst} {
    set inst [dict get $group $inst]
  }
  return $inst
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] <= [$b xMax] + $gap && [$b xMin] <= [$a xMax] + $gap
        && [$a yMin] <= [$b yMax] + $gap && [$b yMin] <= [$a yMax] + $gap} {
      dict set group [root $first] [root $second]
    }
  }
}
set stacks {}
foreach inst $macros {
  dict lappend stacks [root $inst] $inst
}
set outlines {}
set names {}
set members {}
foreach {key insts} $stacks {
  set boxes [lmap inst $insts {$inst getBBox}]
  set outline [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
  set name [join [lsort [lmap inst $insts {string map {\\/ /} [$inst getName]}]] " + "]
  lappend names $name
  dict set outlines $name $outline
  foreach inst $insts {
    dict set members $inst $name
  }
}
set names [lsort -command {apply {{a b} {
  upvar outlines outlines
  expr {[lindex [dict get $outlines $a] 0] - [lindex [dict get $outlines $b] 0]}
}}} $names]

# M6 over each stack
# For each net over a stack, the x spans of its M6 inside the outline, to
# tell a net that crosses the whole stack from one that turns over it.
set over {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      dict for {name outline} $outlines {
        lassign $outline left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
          dict lappend over $name $net [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
        }
      }
    }
  }
}

proc covers {spans left right} {
  set reach $left
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      return 0
    }
    set reach [expr {max($reach, $high)}]
  }
  expr {$reach >= $right}
}

# Global-route guides across each stack, where a guide file is given
# Earlier records counted the nets with an M6 guide across the whole width,
# so that count is given too.
set guided {}
if {[info exists ::env(GUIDE_FILE)]} {
  if {[catch {open $::env(GUIDE_FILE)} guides]} {
    puts "stack nets: cannot read $::env(GUIDE_FILE)"
    exit 2
  }
  set name ""
  set boxes {}
  while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 5} {
      if {[lindex $fields 4] eq "M6"} {
        lappend boxes [lrange $fields 0 3]
      }
    } elseif {$line eq ")"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "stack nets: net $name of the guides is not in the DEF"
        exit 2
      }
      dict for {stack outline} $outlines {
        lassign $outline left bottom right top
        set spans {}
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            lappend spans [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
          }
        }
        if {[llength $spans] && [covers $spans $left $right]} {
          dict lappend guided $stack $net
        }
      }
      set boxes {}
    } elseif {$line ne "("} {
      set name [string trim $line]
    }
  }
  close $guides
}

# Module of a cell
# Synthesis flattened the logic, so only registers, macros and a few cells
# keep their path. For a cell without one we look through the unnamed cells
# behind it (driver) or after it (loads), up to five levels, and take the
# modules, or the ports, found at the first level that has any.
proc own_module {inst} {
  if {[regexp {^([^/\\]+)\\?/} [$inst getName] -> module]} {
    return $module
  }
  return ""
}

proc port_bus {bterm} {
  regsub {\[\d+\]$} [$bterm getName] "" bus
  return "port $bus"
}

proc module_of {inst direction} {
  set module [own_module $inst]
  if {$module ne ""} {
    return $module
  }
  set level [list $inst]
  set seen [dict create $inst 1]
  for {set depth 1} {$depth <= 5} {incr depth} {
    set next {}
    set found {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$direction eq "back" && [$iterm isInputSignal]} {
          set pins [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
          set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          set pins [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
          set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
        } else {
          continue
        }
        foreach bterm $ports {
          dict set found [port_bus $bterm] 1
        }
        foreach other $pins {
          lappend next [$other getInst]
        }
      }
    }
    set level {}
    foreach cell $next {
      if {[dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      lappend level $cell
      set module [own_module $cell]
      if {$module ne ""} {
        dict set found $module 1
      }
    }
    if {[dict size $found]} {
      return [join [lsort [dict keys $found]] +]
    }
  }
  return "(unnamed)"
}

proc pin_on {net stack} {
  upvar #0 members members
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $members $inst] && [dict get $members $inst] eq $stack} {
      return 1
    }
  }
  return 0
}

proc pin_on_any {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc centre {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc side {point outline} {
  lassign $point x y
  lassign $outline left bottom right top
  if {$x < $left} {
    return W
  } elseif {$x > $right} {
    return E
  } elseif {$y < $bottom} {
    return S
  } elseif {$y > $top} {
    return N
  }
  return over
}

# Report
set report [open $::env(REPORT_FILE) w]
set summary {}
set listing {}
foreach name $names {
  lassign [dict get $outlines $name] left bottom right top
  set nets [expr {[dict exists $over $name] ? [dict get $over $name] : {}}]
  set spans {}
  foreach {net span} $nets {
    dict lappend spans $net $span
  }
  set counts {over 0 pin 0 passing 0 across 0 across_passing 0 across_free 0 clock 0
    guided 0 guided_passing 0 guided_free 0}
  if {[dict exists $guided $name]} {
    foreach net [dict get $guided $name] {
      dict incr counts guided
      dict incr counts guided_passing [expr {![pin_on $net $name]}]
      dict incr counts guided_free [expr {![pin_on_any $net]}]
    }
  }
  set pairs {}
  foreach {net net_spans} $spans {
    set across [covers $net_spans $left $right]
    set pin [pin_on $net $name]
    if {$across && ![pin_on_any $net]} {
      dict incr counts across_free
    }
    dict incr counts over
    dict incr counts across $across
    if {[$net getSigType] eq "CLOCK"} {
      dict incr counts clock
    }
    if {$pin} {
      dict incr counts pin
      continue
    }
    dict incr counts passing
    dict incr counts across_passing $across

    # Driver and loads of a net that only passes
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$driver eq ""} {
      set driver_module "(none)"
      set driver_point [centre [lindex $loads 0]]
      set driver_name "(none)"
    } elseif {[string match "*dbBTerm*" $driver]} {
      set driver_module [port_bus $driver]
      set driver_point [centre $driver]
      set driver_name [$driver getName]
    } else {
      set driver_module [module_of [$driver getInst] back]
      set driver_point [centre $driver]
      set driver_name [[$driver getInst] getName]
    }
    set load_modules {}
    set farthest 0
    set load_sides {}
    foreach load $loads {
      if {[string match "*dbBTerm*" $load]} {
        dict set load_modules [port_bus $load] 1
      } else {
        foreach module [split [module_of [$load getInst] forward] +] {
          dict set load_modules $module 1
        }
      }
      lassign [centre $load] x y
      set farthest [expr {max($farthest, abs($x - [lindex $driver_point 0]) + abs($y - [lindex $driver_point 1]))}]
      dict set load_sides [side [list $x $y] [dict get $outlines $name]] 1
    }
    if {[dict size $load_modules] > 1} {
      dict unset load_modules "(unnamed)"
    }
    set load_module [join [lsort [dict keys $load_modules]] +]
    set sides "[side $driver_point [dict get $outlines $name]]>[join [lsort [dict keys $load_sides]] ,]"
    set key [list $driver_module $load_module $sides]
    dict lappend pairs $key $farthest
    lappend listing [format "%-40s %-4s %-34s %-22s %-22s %-8s %8s %s" $name \
      [expr {$across ? "yes" : "no"}] [$net getName] $driver_module $load_module $sides [microns $farthest] $driver_name]
  }
  lappend summary [list $name [dict get $outlines $name] $counts $pairs]
}

puts $report "Signal and clock nets with M6 over each macro stack (macros within [microns $gap] um joined)"
puts $report ""
puts $report "(pin: a pin on a macro of the stack; passing: none; across: M6 over the whole width;"
puts $report " no macro: no pin on any macro; guided: an M6 guide over the whole width)"
puts $report [format "%-40s %-27s %5s %5s %7s %6s %7s %8s %5s %6s %7s %8s" stack "outline (um)" nets pin \
  passing across passing "no macro" clock guided passing "no macro"]
foreach entry $summary {
  lassign $entry name outline counts pairs
  lassign $outline left bottom right top
  set guide_counts {- - -}
  if {[info exists ::env(GUIDE_FILE)]} {
    set guide_counts [lmap key {guided guided_passing guided_free} {dict get $counts $key}]
  }
  puts $report [format "%-40s %-27s %5d %5d %7d %6d %7d %8d %5d %6s %7s %8s" $name \
    "[microns $left] [microns $bottom] [microns $right] [microns $top]" \
    {*}[lmap key {over pin passing across across_passing across_free clock} {dict get $counts $key}] \
    {*}$guide_counts]
}
puts $report ""
puts $report "Nets that only pass, by driver module, load modules and side of the stack (W, E, S, N or over)"
puts $report "(modules of unnamed cells found through the cells behind or after them; distance is driver to farthest load)"
foreach entry $summary {
  lassign $entry name outline counts pairs
  puts $report ""
  puts $report "$name: [dict get $counts passing] passing"
  puts $report [format "  %5s %9s %9s  %-8s %-24s %s" nets "median um" "max um" sides driver loads]
  set rows {}
  dict for {key distances} $pairs {
    set sorted [lsort -integer $distances]
    lappend rows [list [llength $distances] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] {*}$key]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count median maximum driver loads sides
    puts $report [format "  %5d %9s %9s  %-8s %-24s %s" $count [microns $median] [microns $maximum] $sides $driver $loads]
  }
}
puts $report ""
puts $report "Every net that only passes"
puts $report [format "%-40s %-4s %-34s %-22s %-22s %-8s %8s %s" stack across net driver loads sides "far um" "driver cell"]
foreach line $listing {
  puts $report $line
}
close $report

foreach entry $summary {
  lassign $entry name outline counts
  puts [format "%-32s %4d nets with M6 over it, %3d with a pin on it, %3d passing (%d and %d across the whole width)" \
    $name [dict get $counts over] [dict get $counts pin] [dict get $counts passing] [dict get $counts across] \
    [dict get $counts across_passing]]
}
puts "stack nets: wrote $::env(REPORT_FILE)"
