# Read-back of the hand-off views as a chip top reads them

set block tdisp_engine
set views [file normalize $::env(VIEWS_DIR)]
set platform $::env(PLATFORM_DIR)
set out [file normalize [expr {[info exists ::env(READ_VIEWS_OUT)] ? $::env(READ_VIEWS_OUT) : "read_views"}]]
set modes [expr {[info exists ::env(VIEW_MODES)] ? $::env(VIEW_MODES) : "func shift"}]
set corners [expr {[info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : "slow fast"}]
set processes {slow SS fast FF}
set macros {fakeregfile_128x64 fakeram7_64x256}
set report [expr {[info exists ::env(SIGNOFF_REPORT)] ? [file normalize $::env(SIGNOFF_REPORT)] : ""}]
set failures 0

source [file join [file dirname [info script]] kit_timing.tcl]

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# tdisp_engine_MODE_CORNER.sdc and tdisp_engine_CORNER.spef, unless
# VIEW_SDC_MODE_CORNER or VIEW_SPEF_CORNER names another file, as the bad
# cases do
proc view_file {kind name} {
  global block views
  set key VIEW_[string toupper $kind]_$name
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return [file normalize [file join $views $::env($key)]]
  }
  return [file join $views ${block}_$name.[string tolower $kind]]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "read-back: $failures failed"
    exit 1
  }
  exit 0
}

# Bit names of the block's signal pins in its LEF
proc lef_pins {master} {
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  lsort $names
}

proc compare_names {what left right} {
  set only_left [lmap name $left {expr {$name in $right ? [continue] : $name}}]
  set only_right [lmap name $right {expr {$name in $left ? [continue] : $name}}]
  if {[llength $only_left] || [llength $only_right]} {
    fail "$what: [llength $only_left] only in the first ([lrange $only_left 0 7]), [llength $only_right] only in the\
      second ([lrange $only_right 0 7])"
  } else {
    puts "$what: all [llength $left] match"
  }
}

# Captured output of a command, with the warnings counted
proc run_counted {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING } $text]
  list $status $message $warnings $text
}

# Lines of a written SDC, continuations joined
proc sdc_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  split [regsub -all {\\\n\s*} $text " "] \n
}

# Ports of each input and output delay in an SDC view, {in|out} {clock {port ...}}
proc port_groups {file} {
  set groups {}
  foreach line [sdc_lines $file] {
    if {![regexp {^set_(input|output)_delay\s} $line -> kind]} continue
    if {![regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]} continue
    if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names]
        && ![regexp {\[get_ports (\S+)\]\s*$} $line -> names]} continue
    set kind [expr {$kind eq "input" ? "in" : "out"}]
    set members [expr {[dict exists $groups $kind $clock] ? [dict get $groups $kind $clock] : {}}]
    foreach name $names {
      if {$name ni $members} {
        lappend members $name
      }
    }
    dict set groups $kind $clock $members
  }
  return $groups
}

# Worst setup or hold slack from each input and to each output of the groups, in ps, "" where no path is timed
proc port_slacks {groups check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found {}
  dict for {kind clocks} $groups {
    set side [expr {$kind eq "in" ? "-from" : "-to"}]
    dict for {clock names} $clocks {
      foreach name $names {
        set worst ""
        foreach path [find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1] {
          set slack [sta::time_sta_ui [$path slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set found $kind $clock $name $worst
      }
    }
  }
  return $found
}

# Early and late arrival of the rising clock edge at a register's clock pin, in ps
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

proc write_port_slacks {file check slacks {references {}}} {
  set handle [open $file w]
  puts $handle "check $check"
  dict for {clock times} $references {
    puts $handle [list reference $clock {*}$times]
  }
  dict for {kind clocks} $slacks {
    dict for {clock ports} $clocks {
      dict for {name slack} $ports {
        puts $handle [list port $kind $clock $name $slack]
      }
    }
  }
  close $handle
}

proc read_port_slacks {file} {
  set found {check "" references {} slacks {}}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      check { dict set found check [lindex $line 1] }
      reference { dict set found references [lindex $line 1] [lrange $line 2 3] }
      port { dict set found slacks {*}[lrange $line 1 3] [lindex $line 4] }
    }
  }
  close $handle
  return $found
}

set part [expr {[info exists ::env(READ_VIEWS_PART)] ? $::env(READ_VIEWS_PART) : ""}]

# LEF: outline, pins by edge and layer, supplies, obstructions
if {$part eq "lef"} {
  read_kit_lef $platform $macros
  if {[catch {read_lef [file join $views $block.lef]} message]} {
    fail "LEF does not load: $message"
    finish
  }
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL" || $master eq ""} {
    fail "LEF has no macro $block"
    finish
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "LEF: %s, class %s, %.3f x %.3f um" $block [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  set edges {}
  set supplies {}
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict lappend supplies "[$term getName] $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        if {[$box xMin] == 0} {
          set edge west
          set along [$box yMin]
        } elseif {[$box xMax] == $width} {
          set edge east
          set along [$box yMin]
        } elseif {[$box yMin] == 0} {
          set edge south
          set along [$box xMin]
        } elseif {[$box yMax] == $height} {
          set edge north
          set along [$box xMin]
        } else {
          fail "pin [$term getName] on $layer lies inside the outline"
          continue
        }
        dict lappend edges "$edge $layer" [list $along [$term getName]]
      }
    }
  }

  puts ""
  puts [format "%-6s %-5s %5s %11s %11s  %s" edge layer pins "from (um)" "to (um)" "steps between pins (um x count)"]
  foreach key [lsort [dict keys $edges]] {
    set places [lsort -integer -index 0 [dict get $edges $key]]
    set steps {}
    for {set index 1} {$index < [llength $places]} {incr index} {
      dict incr steps [expr {[lindex $places $index 0] - [lindex $places $index-1 0]}]
    }
    set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $steps] 0 5]
    puts [format "%-6s %-5s %5d %11.3f %11.3f  %s" {*}$key [llength $places] \
      [expr {double([lindex $places 0 0]) / $dbu}] [expr {double([lindex $places end 0]) / $dbu}] \
      [join [lmap {step count} $common {format "%.3f x %d" [expr {double($step) / $dbu}] $count}] ", "]]
  }

  puts ""
  if {![dict size $supplies]} {
    fail "LEF has no supply pin"
  }
  foreach net {VDD VSS} {
    if {![llength [dict filter $supplies key "$net *"]]} {
      fail "LEF has no $net pin"
    }
  }
  puts [format "%-6s %-5s %6s %10s %10s %12s" supply layer shapes "width (um)" "pitch (um)" "length (um)"]
  foreach key [lsort [dict keys $supplies]] {
    set boxes [lsort -integer -index 0 [dict get $supplies $key]]
    set widths [lmap box $boxes {expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}}]
    set lengths [lmap box $boxes {expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}}]
    set steps {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend steps [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 0]}]
    }
    set pitch [expr {[llength $steps] ? [tcl::mathfunc::max {*}$steps] : 0}]
    puts [format "%-6s %-5s %6d %10.3f %10.3f %5.1f to %.1f" {*}$key [llength $boxes] \
      [expr {double([tcl::mathfunc::max {*}$widths]) / $dbu}] [expr {double($pitch) / $dbu}] \
      [expr {double([tcl::mathfunc::min {*}$lengths]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$lengths]) / $dbu}]]
  }

  puts ""
  set blocked {}
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set routing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set whole [list 0 0 $width $height]
  set full {}
  foreach layer [dict keys $blocked] {
    set boxes [dict get $blocked $layer]
    set kind [expr {$whole in $boxes ? "whole outline" : "[llength $boxes] shapes"}]
    if {$whole in $boxes} {
      lappend full $layer
    }
    puts "obstruction $layer: $kind"
  }
  set open [lmap layer $routing {expr {$layer in [dict keys $blocked] ? [continue] : $layer}}]
  puts "routing layers the top may cross: [expr {[llength $open] ? $open : "none"}]"
  foreach key [dict keys $supplies] {
    lassign $key net layer
    if {$layer in $full} {
      puts "WARN $net pins on $layer lie under an obstruction of the whole outline on $layer"
    }
  }

  set names [lef_pins $master]
  set file [open $out/lef_pins.txt w]
  puts $file [join $names \n]
  close $file
  puts "LEF signal pins: [llength $names]"
  finish
}

# Liberty of one corner, and the block in a one-instance top
if {[string match liberty-* $part]} {
  set corner [string range $part 8 end]
  set file [file join $views ${block}_$corner.lib]
  lassign [run_counted [list read_liberty $file]] status message warnings
  if {$status} {
    fail "Liberty $corner does not load: $message"
    finish
  }
  set library ${block}_$corner
  set cell [get_lib_cells -quiet $library/$block]
  if {![llength $cell]} {
    fail "Liberty $corner has no cell $library/$block"
    finish
  }
  set text [read [set handle [open $file]]]
  close $handle
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  puts "Liberty $corner: library $library, $voltage V, $temperature C, $warnings warnings on reading"
  set supplies [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} $text]
  puts "supply pins: [lmap {match name} $supplies {set name}]"
  if {![llength $supplies]} {
    fail "Liberty $corner has no pg_pin"
  }

  set inputs {}
  set outputs {}
  foreach port [get_lib_pins $library/$block/*] {
    if {[$port is_bus] || [$port is_bundle]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lappend inputs [get_name $port]
    } elseif {$direction eq "output"} {
      lappend outputs [get_name $port]
    } else {
      fail "Liberty $corner pin [get_name $port] is $direction"
    }
  }
  puts "pins: [llength $inputs] inputs, [llength $outputs] outputs"

  set arcs {}
  set timed {}
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    set related [expr {$from eq "NULL" ? [[$set to] name] : [$from name]}]
    set role [$set role]
    dict incr arcs "$related {$role}"
    dict set timed [[$set to] name] 1
  }
  puts [format "%-10s %-22s %6s" clock "arc" count]
  foreach key [lsort [dict keys $arcs]] {
    puts [format "%-10s %-22s %6d" [lindex $key 0] [lindex $key 1] [dict get $arcs $key]]
  }
  foreach clock [lsort [dict keys [dict filter $arcs key "* {max clock tree path}"]]] {
    set name [lindex $clock 0]
    set line "clock tree $name (rise, from the lowest input slew up):"
    foreach type {min max} {
      set at [string first "timing_type : ${type}_clock_tree_path;" $text [string first "pin(\"$name\")" $text]]
      regexp -start $at {values\s*\(([^;]*)\)} $text -> table
      set values [lmap value [regexp -all -inline {[-0-9.]+} $table] {expr {double($value)}}]
      append line [format " %s %.1f to %.1f ps" $type [lindex $values 0] [lindex $values end]]
    }
    puts $line
  }
  set untimed [lmap name [concat $inputs $outputs] {expr {[dict exists $timed $name] ? [continue] : $name}}]
  puts "pins with no arc: [llength $untimed] ($untimed)"

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef [file join $views $block.lef]} message]} {
    fail "LEF does not load beside the Liberty: $message"
    finish
  }
  set master [[ord::get_db] findMaster $block]
  compare_names "Liberty $corner pins against LEF pins" [lsort [concat $inputs $outputs]] [lef_pins $master]

  # One-instance top, each port wired straight through
  set buses {}
  foreach name [concat $inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base [expr {max($bit, [expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}])}]
    } else {
      dict set buses $name -1
    }
  }
  set direction {}
  foreach name $inputs { dict set direction [regsub {\[\d+\]$} $name ""] input }
  foreach name $outputs { dict set direction [regsub {\[\d+\]$} $name ""] output }
  set top ${block}_top
  set netlist $out/${top}_$corner.v
  set handle [open $netlist w]
  puts $handle "module $top ([join [dict keys $buses] {, }]);"
  dict for {name high} $buses {
    puts $handle "  [dict get $direction $name] [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
  }
  puts $handle "  $block u_block ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
  puts $handle "endmodule"
  close $handle
  lassign [run_counted {read_verilog $netlist; link_design $top}] status message warnings
  if {$status} {
    fail "one-instance top does not link against the $corner Liberty: $message"
    finish
  }
  if {$warnings} {
    fail "one-instance top: $warnings warnings on linking"
  }
  set instance [get_cells u_block]
  puts "one-instance top: u_block is [get_property $instance ref_name], [llength [get_pins u_block/*]] pins linked"

  # A clock-to-output and a setup arc through the model
  create_clock -name clk_core -period 1111 [get_ports clk_core]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_core [get_ports west_valid]
  set_output_delay 0 -clock clk_core [get_ports east_valid]
  foreach {what pins} {"clock to east_valid" {-to east_valid} "west_valid to its register" {-from west_valid}} {
    set path [lindex [find_timing_paths {*}$pins -path_delay max] 0]
    if {$path eq ""} {
      fail "one-instance top: no timed path $what"
    } else {
      puts [format "one-instance top, %s: arrival %.1f ps, required %.1f ps" $what \
        [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path data_required_time]]]
    }
  }
  finish
}

# Block netlist on the kit's Liberty, with the SDC of one mode and the SPEF of one corner
if {[string match netlist-* $part]} {
  lassign [split [string range $part 8 end] -] corner mode spef
  read_kit_lef $platform $macros
  foreach file [kit_liberty $platform [dict get $processes $corner] $macros $out/liberty] {
    read_liberty $file
  }
  lassign [run_counted [list read_verilog [file join $views $block.v]]] status message
  if {!$status} {
    lassign [run_counted [list link_design $block]] status message warnings
  }
  if {$status} {
    fail "netlist does not load or link: $message"
    finish
  }
  if {$warnings} {
    fail "netlist: $warnings warnings on linking"
  }
  set masters {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict incr masters [[$instance getMaster] getType]
  }
  puts "netlist ($corner): $masters"
  if {![file exists $out/lef_pins.txt]} {
    fail "no LEF pin list to compare the netlist with"
    finish
  }
  set handle [open $out/lef_pins.txt]
  set lef [split [string trim [read $handle]] \n]
  close $handle
  compare_names "netlist ports against LEF pins" [lsort [lmap port [get_ports *] {get_name $port}]] $lef

  if {$mode ni {"" test}} {
    set file [view_file sdc ${mode}_$corner]
    lassign [run_counted [list read_sdc $file]] status message warnings text
    if {$status} {
      fail "SDC $mode does not load: $message"
      finish
    }
    if {$warnings} {
      fail "SDC $mode: $warnings objects or commands not matched on reading"
    }
    puts "SDC $mode ([file tail $file]): read with $warnings warnings"
    foreach clock [all_clocks] {
      set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
      puts [format "clock %-8s period %7.1f ps, source %s, %s" [get_name $clock] [get_property $clock period] \
        $sources [expr {[$clock is_propagated] ? "propagated" : "ideal"}]]
    }
    set handle [open $file]
    set constraints [read $handle]
    close $handle
    # A top has no sign-off helper to source, so the view must stand alone.
    if {[regexp -line {^\s*source\s} $constraints]} {
      fail "SDC $mode at $corner sources another file"
    }
    foreach {line command} [regexp -all -line -inline {^(set_case_analysis .*)$} $constraints] {
      puts "mode: $command"
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      puts "$command: [regexp -all -line "^$command " $constraints] lines"
    }
  }

  if {$spef ne ""} {
    set file [view_file spef $spef]
    lassign [run_counted [list read_spef $file]] status message warnings
    if {$status} {
      fail "SPEF $spef does not load: $message"
      finish
    }
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> missing listed partly]} {
      fail "SPEF $spef: annotation report not understood"
    } else {
      # A spare gate's output is on no net, and an unread input port (the
      # AXI address bits 1:0) drives no pin, so neither has anything to
      # annotate. The router's extraction listed those ports, sign-off's
      # leaves them out.
      set open_outputs 0
      set open_inputs 0
      foreach name [split [string trim $listed] \n] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
          if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open_outputs
          }
        } elseif {$port ne "" && [get_property $port direction] eq "input"} {
          set net [get_nets -quiet $name]
          if {$net ne "" && [llength [get_pins -quiet -of_objects $net]]} {
            fail "SPEF $spef: input $name drives cells but has no parasitics"
          } else {
            incr open_inputs
          }
        } else {
          fail "SPEF $spef: unannotated driver $name not found in the netlist"
        }
      }
      set missing [expr {$missing - $open_outputs - $open_inputs}]
      if {$missing || $partly} {
        fail "SPEF $spef: $missing drivers not annotated, $partly in part"
      }
      puts "SPEF $spef: $open_outputs outputs on no net (spare cells) and $open_inputs unread inputs need no parasitics"
    }
    puts "SPEF $spef ([file tail $file]): $warnings warnings on reading"
  }

  # Test pins
  # Both modes hold scan_en and test_mode by case analysis, so neither the
  # SDC nor the timing model times them. Their spread to the scan flops and
  # clock gates is read here against ideal clocks, with a BUFx2 driving each.
  if {$mode eq "test"} {
    foreach clock {clk_core clk_axi clk_msg} {
      create_clock -name $clock -period 10000 [get_ports $clock]
    }
    set pins [get_ports {scan_en test_mode}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pins
    set_input_delay 0 -clock clk_core $pins
    foreach port {scan_en test_mode} {
      set late {}
      set early {}
      foreach clock {clk_core clk_axi clk_msg} {
        foreach {list delay} {late max early min} {
          set path [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay] 0]
          if {$path ne ""} {
            lappend $list [sta::time_sta_ui [$path data_arrival_time]]
          }
        }
      }
      set count [llength [get_fanout -from [get_ports $port] -endpoints_only -flat]]
      if {![llength $late]} {
        fail "$port reaches no register"
        continue
      }
      puts [format "%s at %s: %d endpoints, arrival %.1f to %.1f ps after the pin" $port $corner $count \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }

  # The views' SDC leaves out the inputs' driving cell, so the ports switch
  # faster here than at sign-off, and a top's own drivers settle it.
  if {$mode ni {"" test}} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "worst slack, %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
    set handle [open $out/slack_${mode}_$corner.txt w]
    puts $handle "$setup $hold"
    close $handle
    if {$setup < 0 || $hold < 0} {
      report_checks -path_delay [expr {$hold < 0 ? "min" : "max"}] -format end -group_path_count 3
      puts "WARN $mode at $corner: negative slack on the views alone"
    }
  }

  # Port slack of the block's own timing, for the timing model's top
  if {$mode eq "func" && $spef ne ""} {
    set sdc [view_file sdc ${mode}_$corner]
    set groups [port_groups $sdc]
    set references {}
    foreach line [sdc_lines $sdc] {
      if {[regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
          && ![dict exists $references $clock]} {
        set times [clock_arrival $pin $clock]
        if {![llength $times]} {
          fail "no arrival of $clock at the reference pin $pin"
          continue
        }
        dict set references $clock $times
      }
    }
    set check [dict get {slow setup fast hold} $corner]
    set slacks [port_slacks $groups $check]
    write_port_slacks $out/ports_block_$corner.txt $check $slacks $references
    dict for {kind clocks} $slacks {
      dict for {clock ports} $clocks {
        puts "port $check slack, $kind $clock: [dict size $ports] ports"
      }
    }
  }
  finish
}

# The timing model of one corner in a one-instance top, under the functional
# SDC view's clocks, boundary, port delays and global derates. Each delay that
# the view counts from a reference register is counted from the clock pin
# instead, with that register's own clock arrival added, because the model has
# no register to refer to. The model's arcs are written without the derates,
# so the top must put the block's 5% on it, as here. The macros' own derates
# and the exceptions are left out, since no exception of the view ends at a
# timed port.
if {[string match model-* $part]} {
  set corner [string range $part 6 end]
  set process [dict get $processes $corner]
  set block_file $out/ports_block_$corner.txt
  set netlist $out/${block}_top_$corner.v
  foreach file [list $block_file $netlist] {
    if {![file isfile $file]} {
      fail "timing model at $corner: no [file tail $file] from the earlier sessions"
      finish
    }
  }
  set block_side [read_port_slacks $block_file]
  set references [dict get $block_side references]

  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib*] 0]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  lassign [run_counted [list read_lef [file join $views $block.lef]]] status message
  if {!$status} {
    lassign [run_counted [list read_liberty [file join $views ${block}_$corner.lib]]] status message
  }
  if {!$status} {
    lassign [run_counted [list read_verilog $netlist]] status message
  }
  if {!$status} {
    lassign [run_counted [list link_design ${block}_top]] status message
  }
  if {$status} {
    fail "timing model at $corner does not load in its top: $message"
    finish
  }

  set sdc [view_file sdc func_$corner]
  set lines {}
  foreach line [sdc_lines $sdc] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load)\s} $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      lappend lines $line
      continue
    }
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> kind value rest]} continue
    if {[regexp -- {-reference_pin \[get_pins \{[^\}]+\}\]} $rest reference]} {
      regexp -- {-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $rest -> clock
      if {![dict exists $references $clock]} {
        fail "timing model at $corner: no reference arrival of $clock from the block's session"
        continue
      }
      lassign [dict get $references $clock] early late
      set side [expr {[string match "* -min *" " $rest "] ? "min" : "max"}]
      # OpenSTA takes the reference register's late edge for a maximum delay
      # and its early edge for a minimum one, on inputs and outputs alike.
      set latency [expr {$side eq "max" ? $late : $early}]
      set value [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
      set rest [string map [list $reference ""] $rest]
    }
    lappend lines "set_${kind}_delay $value $rest"
  }
  set model_sdc $out/model_func_$corner.sdc
  set handle [open $model_sdc w]
  puts $handle [join $lines \n]
  close $handle
  lassign [run_counted [list read_sdc $model_sdc]] status message warnings
  if {$status || $warnings} {
    fail "timing model at $corner: [file tail $model_sdc] reads with $warnings warnings: $message"
    finish
  }

  set check [dict get $block_side check]
  set groups {}
  dict for {kind clocks} [dict get $block_side slacks] {
    dict for {clock ports} $clocks {
      dict set groups $kind $clock [dict keys $ports]
    }
  }
  write_port_slacks $out/ports_model_$corner.txt $check [port_slacks $groups $check]
  puts "timing model at $corner: $check slack of every port written"
  finish
}

if {$part ne ""} {
  fail "unknown part $part"
  finish
}

# Every view present
file mkdir $out
file delete $out/lef_pins.txt {*}[glob -nocomplain $out/slack_*.txt $out/ports_*.txt $out/model_*.sdc]
set expected [lmap name [list $block.gds $block.lef $block.v] {file join $views $name}]
foreach corner $corners {
  lappend expected [file join $views ${block}_$corner.lib] [view_file spef $corner]
}
foreach mode $modes {
  foreach corner $corners {
    lappend expected [view_file sdc ${mode}_$corner]
  }
}
puts "views in $views"
set present {}
foreach path $expected {
  if {[file isfile $path] && [file size $path] > 0} {
    puts [format "  %-40s %12d bytes" [file tail $path] [file size $path]]
    lappend present $path
  } else {
    fail "missing view [file tail $path]"
  }
}

# Each reader in a session of its own, so that modes and corners never mix
proc session {name} {
  global failures
  puts "\n== $name"
  set ::env(READ_VIEWS_PART) $name
  if {[catch {exec [info nameofexecutable] -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
    fail "$name"
  }
}

proc have {args} {
  global present
  foreach path $args {
    if {$path ni $present} {
      return 0
    }
  }
  return 1
}

if {[have [file join $views $block.gds]]} {
  puts "\n== gds"
  if {[catch {exec klayout -b -zz -r [file join [file dirname [info script]] read_gds.py] \
        -rd gds=[file join $views $block.gds] -rd top=$block -rd lef=[file join $views $block.lef] \
        >@ stdout 2>@ stderr}]} {
    fail "gds"
  }
}
if {[have [file join $views $block.lef]]} {
  session lef
  foreach corner $corners {
    if {[have [file join $views ${block}_$corner.lib]]} {
      session liberty-$corner
    }
  }
  if {[have [file join $views $block.v]]} {
    foreach corner $corners {
      set spef [expr {[have [view_file spef $corner]] ? $corner : ""}]
      set timed 0
      foreach mode $modes {
        if {[have [view_file sdc ${mode}_$corner]]} {
          session netlist-$corner-$mode-$spef
          incr timed
        }
      }
      if {!$timed} {
        session netlist-$corner--$spef
      }
    }
    # Without parasitics the test pins' spread would read far too short.
    foreach corner $corners {
      if {[have [view_file spef $corner]]} {
        session netlist-$corner-test-$corner
      }
    }
    if {"func" in $modes} {
      foreach corner $corners {
        if {[have [file join $views ${block}_$corner.lib] [view_file spef $corner] [view_file sdc func_$corner]]} {
          session model-$corner
        }
      }
    }
  }
}

# Timing model against the block
# Setup at the slow corner and hold at the fast one, worst of each group of
# ports by direction and clock, as the block's netlist and SPEF time them
# and as the timing model times them in its top.
puts "\n== timing model against the block"
if {"func" ni $modes} {
  puts "not compared: the functional mode was not read"
} elseif {![info exists ::env(VIEWS_MODEL_TOLERANCE)] || ![string is double -strict $::env(VIEWS_MODEL_TOLERANCE)]} {
  fail "VIEWS_MODEL_TOLERANCE is not set to a number of ps"
} else {
  set model_tolerance $::env(VIEWS_MODEL_TOLERANCE)
  puts [format "%-6s %-5s %-4s %-8s %6s %12s %12s %10s  %s" corner check dir clock ports block model difference     "worst port, block / model"]
  foreach corner $corners {
    set sides {}
    foreach side {block model} {
      set file $out/ports_${side}_$corner.txt
      if {![file isfile $file]} {
        fail "timing model at $corner: no port slack of the $side"
        continue
      }
      dict set sides $side [read_port_slacks $file]
    }
    if {[dict size $sides] != 2} continue
    set check [dict get $sides block check]
    set compared 0
    dict for {kind clocks} [dict get $sides block slacks] {
      dict for {clock ports} $clocks {
        set worst {}
        foreach side {block model} {
          set least ""
          set name ""
          dict for {port slack} [dict get $sides $side slacks $kind $clock] {
            if {$slack ne "" && ($least eq "" || $slack < $least)} {
              set least $slack
              set name $port
            }
          }
          dict set worst $side [list $least $name]
        }
        lassign [dict get $worst block] block_slack block_port
        lassign [dict get $worst model] model_slack model_port
        if {$block_slack eq "" || $model_slack eq ""} {
          fail "timing model at $corner: $check of $kind $clock timed on one side only\
            (block '$block_slack', model '$model_slack')"
          continue
        }
        set apart [expr {$model_slack - $block_slack}]
        puts [format "%-6s %-5s %-4s %-8s %6d %12.2f %12.2f %+10.2f  %s / %s" $corner $check $kind $clock \
          [dict size $ports] $block_slack $model_slack $apart $block_port $model_port]
        incr compared
        if {abs($apart) > $model_tolerance} {
          fail [format "timing model %s %s %s at %s: %.2f ps against the block's %.2f ps, %.2f ps apart,\
            beyond the %s ps tolerance" $check $kind $clock $corner $model_slack $block_slack $apart $model_tolerance]
        }
      }
    }
    if {!$compared} {
      fail "timing model at $corner: no port group compared"
    }
  }
}

# Slack against sign-off
# Sign-off's report.json gives its slack in ns as hold_slack_MODE_CORNER_ns
# (and setup_), with SS and FF for our slow and fast corners.
puts "\n== slack against sign-off"
foreach name {VIEWS_HOLD_MARGIN VIEWS_HOLD_TOLERANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    fail "$name is not set to a number of ps"
    finish
  }
}
set margin $::env(VIEWS_HOLD_MARGIN)
set tolerance $::env(VIEWS_HOLD_TOLERANCE)
set figures {}
set report_read 0
if {$report eq "" || ![file isfile $report]} {
  fail "no sign-off report '$report' (SIGNOFF_REPORT)"
} elseif {[catch {
    package require json
    set handle [open $report]
    set figures [dict get [json::json2dict [read $handle]] figures]
    close $handle
  } message]} {
  fail "sign-off report $report not understood: $message"
} else {
  set report_read 1
}
puts "sign-off report: $report"
puts [format "%-6s %-6s %12s %12s %12s %12s %12s" mode corner "setup views" "sign-off" "hold views" "sign-off" difference]
foreach mode $modes {
  foreach corner $corners {
    set process [dict get $processes $corner]
    set signoff {}
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${process}_ns
      if {[dict exists $figures $key] && [string is double -strict [dict get $figures $key]]} {
        dict set signoff $check [expr {[dict get $figures $key] * 1000.0}]
      } elseif {$report_read} {
        fail "sign-off report has no $key"
      }
    }
    set file $out/slack_${mode}_$corner.txt
    if {![file isfile $file]} {
      fail "no slack read for $mode at $corner"
      continue
    }
    set handle [open $file]
    lassign [read $handle] setup hold
    close $handle
    set columns [list $mode $corner [format %.2f $setup]]
    lappend columns [expr {[dict exists $signoff setup] ? [format %.2f [dict get $signoff setup]] : "-"}]
    lappend columns [format %.2f $hold]
    if {[dict exists $signoff hold]} {
      set apart [expr {$hold - [dict get $signoff hold]}]
      lappend columns [format %.2f [dict get $signoff hold]] [format %+.2f $apart]
    } else {
      lappend columns - -
    }
    puts [format "%-6s %-6s %12s %12s %12s %12s %12s" {*}$columns]
    if {$hold < $margin} {
      fail [format "hold %s at %s: %.2f ps, under the %s ps margin" $mode $corner $hold $margin]
    }
    if {[dict exists $signoff hold] && abs($apart) > $tolerance} {
      fail [format "hold %s at %s: %.2f ps against sign-off's %.2f ps, %.2f ps apart, beyond the %s ps tolerance" \
        $mode $corner $hold [dict get $signoff hold] $apart $tolerance]
    }
  }
}
finish
