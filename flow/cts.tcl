# After the clock tree: macro clocks, the clk_axi insertion, timing repair

namespace eval clock_hook {}

proc clock_hook::is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_hook::is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_hook::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_hook::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers of a clock's ungated tree that drive register clock pins, found by
# walking down from the clock's port. Only buffers with an even number of
# inversions above them are kept.
proc clock_hook::leaf_buffers {clock_net} {
  set leaves {}
  set nets [list [list $clock_net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_hook::is_buffer $inst]} {
        set out [clock_hook::output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        set parity [expr {($inversions + [clock_hook::is_inverter $inst]) % 2}]
        lappend nets [list $out $parity]
        if {$parity == 0 && [clock_hook::drives_registers $out]} {
          lappend leaves $inst
        }
      }
    }
  }
  return $leaves
}

proc clock_hook::drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_hook::pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Clock pins of the edge-triggered registers of a clock under one instance.
# Clock gates and macros are no sinks of the tree and are left out.
proc clock_hook::register_pins {clock instance} {
  lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}
  }
}

proc clock_hook::clock_input {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return [$clock_pin getNet]
  }
  clock_hook::input_net $inst
}

# Level of a tree net: the cells between the clock port and the net, so the
# net of the first buffer below the port is level 1
proc clock_hook::level {net} {
  set level 0
  while {$net ne "NULL"} {
    set driver [clock_hook::driver $net]
    if {$driver eq "NULL"} {
      break
    }
    incr level
    set net [clock_hook::clock_input $driver]
  }
  return $level
}

proc clock_hook::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Mean arrival of the rising edge over a set of clock pins, midway between
# early and late and averaged over the corners, as sign-off takes it
proc clock_hook::mean_arrival {pins clock} {
  set total 0.0
  set count 0
  foreach scene [sta::scenes] {
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2}]
        incr count
      }
    }
  }
  expr {$total / $count}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins on the register tree
# Each macro gets a buffer of its own in the place of a leaf buffer: it is
# driven from the net that feeds the parent of the leaf buffer nearest to the
# macro's clock pins. The macro is then clocked with its neighbouring
# registers. A macro clock pin is 25 fF, as much as about fifty register
# clock pins, so it never hangs on a leaf net directly. Nothing is hung on
# the first two levels below the port: a macro there shares only the trunk
# with the registers it talks to, and its lead follows the trunk.
set lowest_tap_level 3
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros [list $inst_name $net_name] $pin_name
}
set leaves_by_clock {}
set macro_buffers {}
set macro_of_buffer {}
set lower_taps_of {}
dict for {key pin_names} $macros {
  lassign $key inst_name net_name
  if {![dict exists $leaves_by_clock $net_name]} {
    dict set leaves_by_clock $net_name [clock_hook::leaf_buffers [$block findNet $net_name]]
  }
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
  lassign [clock_hook::pin_location [lindex $iterms 0]] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf [dict get $leaves_by_clock $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 931 "no leaf buffer of $net_name found for $inst_name"
  }
  set taps [list [clock_hook::input_net $nearest] [clock_hook::output_net $nearest]]
  set parent [clock_hook::driver [lindex $taps 0]]
  if {$parent ne "NULL" && [clock_hook::is_buffer $parent] && ![clock_hook::is_inverter $parent]} {
    set taps [linsert $taps 0 [clock_hook::input_net $parent]]
  }
  set parent_net [lindex $taps end]
  foreach tap $taps {
    if {[clock_hook::level $tap] >= $lowest_tap_level} {
      set parent_net $tap
      break
    }
  }
  set lower_taps [lrange $taps [expr {[lsearch -exact $taps $parent_net] + 1}] end]

  set buffer_name "[string map {/ _ \\ {}} $inst_name]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm connect $buffer_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer_name
  dict set macro_of_buffer $buffer_name $inst_name
  dict set lower_taps_of $buffer_name $lower_taps
  utl::info FLW 932 "$inst_name [join $pin_names {, }] on [$parent_net getName] (level [clock_hook::level $parent_net])\
    beside [$nearest getName], [format %.1f [expr {double($best) / $dbu}]] um away"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Macro buffer size
# An image macro's buffer drives two 25 fF clock pins. A BUFx6f left them at
# about 85 ps of slew at SS against under 50 ps in the register tree, so
# each buffer is sized up until its pins are no slower than the slowest
# register clock pin.
proc clock_hook::worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

set register_clock_pins [lmap pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
}]
set register_slew [clock_hook::worst_slew $register_clock_pins]
set macro_buffer_sizes {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach buffer_name $macro_buffers {
  set inst_name [dict get $macro_of_buffer $buffer_name]
  set buffer [$block findInst $buffer_name]
  set clock_pins [get_pins -of_objects [get_nets ${buffer_name}_net] -filter "direction==input"]
  foreach size $macro_buffer_sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set slew [clock_hook::worst_slew $clock_pins]
    if {$slew <= $register_slew} {
      break
    }
  }
  utl::info FLW 937 [format "%s clock pins at %.1f ps of slew with %s, registers up to %.1f ps" \
    $inst_name $slew [[$buffer getMaster] getName] $register_slew]
}

# Macro clocks ahead of their drivers
# A macro input needs 50 ps of hold, with the macro's clock derated late and
# its driver's early below the point where their branches part. Hung beside
# their neighbours, the live macros read 14 ps short at FF and took 665
# buffers. Each macro buffer climbs the tree one buffer at a time towards
# the margin and 5 ps more, which the routed extraction can take away. A
# step costs 40 to 50 ps of clock at SS, so the climb ends on the level
# whose hold lies nearest that target, even if it is short of it, and the
# hold repair makes up the rest. It never taps above level 3. A step that
# would put a path into the macro below the block's worst setup is taken
# back, since the climb costs those paths what it gives the macro's read
# data.
proc clock_hook::worst_slack {pins delay} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $delay -to $pins] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc clock_hook::upper_net {net} {
  set driver [clock_hook::driver $net]
  if {$driver eq "NULL" || ![clock_hook::is_buffer $driver] || [clock_hook::is_inverter $driver]} {
    return NULL
  }
  set upper [clock_hook::input_net $driver]
  if {[clock_hook::driver $upper] eq "NULL"} {
    return NULL
  }
  return $upper
}

set macro_hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
set setup_floor [sta::worst_slack -max]
foreach buffer_name $macro_buffers {
  set inst_name [dict get $macro_of_buffer $buffer_name]
  set data_pins [get_pins -of_objects [get_cells $inst_name] -filter "direction==input&&is_clock==0"]
  set input [[$block findInst $buffer_name] findITerm A]
  set hold [clock_hook::worst_slack $data_pins min]
  set hold_before $hold
  set levels 0
  set stop "target reached"

  # A macro that starts well ahead of its target steps down towards its
  # nearest leaf instead, while that brings its hold nearer the target.
  foreach lower [dict get $lower_taps_of $buffer_name] {
    if {$hold <= $macro_hold_target} {
      break
    }
    set net [$input getNet]
    $input disconnect
    $input connect $lower
    estimate_parasitics -placement
    set next_hold [clock_hook::worst_slack $data_pins min]
    if {abs($next_hold - $macro_hold_target) < $hold - $macro_hold_target} {
      set hold $next_hold
      incr levels -1
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set stop [format "%.1f ps a level down" $next_hold]
    break
  }

  while {$hold < $macro_hold_target} {
    set net [$input getNet]
    set upper [clock_hook::upper_net $net]
    if {$upper eq "NULL" || [clock_hook::level $upper] < $lowest_tap_level} {
      set stop "level $lowest_tap_level reached"
      break
    }
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set next_hold [clock_hook::worst_slack $data_pins min]
    if {[clock_hook::worst_slack $data_pins max] < $setup_floor} {
      set stop "setup floor"
    } elseif {$next_hold - $macro_hold_target > $macro_hold_target - $hold} {
      set stop [format "%.1f ps at the next level" $next_hold]
    } else {
      set hold $next_hold
      incr levels
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    break
  }
  utl::info FLW 935 [format "%s on %s (level %d), %+d levels: inputs' hold %.1f ps, %.1f before, setup into it %.1f ps; %s" \
    $inst_name [[$input getNet] getName] [clock_hook::level [$input getNet]] $levels $hold $hold_before \
    [clock_hook::worst_slack $data_pins max] $stop]
}

# Drivers of the macro buffers
# A macro buffer loads its tap as much as a handful of register leaves, and
# the registers under the same driver then arrive late (a BUFx2 loaded by
# two macro climbs took 50 ps against 35 to 40 for its siblings in release
# 1.2). Each driver is sized up to the smallest cell whose delay lies within
# 1 ps of what it was without the macro buffers, or else nearest to it. A
# larger cell than that would load the level above for nothing.
proc clock_hook::late_arrival {pin} {
  set latest ""
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
    foreach {match time} [regexp -all -inline {\^\) r [-0-9.]+:([-0-9.]+)} $text] {
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

proc clock_hook::cell_delay {inst} {
  set name [$inst getName]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
  expr {[clock_hook::late_arrival [get_pins $name/[$output getName]]] - [clock_hook::late_arrival [get_pins $name/A]]}
}

set driver_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set tap_nets {}
foreach buffer_name $macro_buffers {
  set input [[$block findInst $buffer_name] findITerm A]
  dict lappend tap_nets [[$input getNet] getName] $input
}
dict for {net_name inputs} $tap_nets {
  set net [$block findNet $net_name]
  set driver [clock_hook::driver $net]
  if {$driver eq "NULL" || ![clock_hook::is_buffer $driver] || [clock_hook::is_inverter $driver]
      || ![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> size flavour]} {
    continue
  }
  foreach input $inputs {
    $input disconnect
  }
  estimate_parasitics -placement
  set target [clock_hook::cell_delay $driver]
  foreach input $inputs {
    $input connect $net
  }
  estimate_parasitics -placement
  set loaded [clock_hook::cell_delay $driver]
  set original $size
  set best_size $size
  set best_gap [expr {abs($loaded - $target)}]
  foreach candidate [lrange $driver_sizes [expr {[lsearch -exact $driver_sizes $size] + 1}] end] {
    if {$best_gap <= 1.0} {
      break
    }
    $driver swapMaster [[ord::get_db] findMaster $candidate$flavour]
    estimate_parasitics -placement
    set gap [expr {abs([clock_hook::cell_delay $driver] - $target)}]
    if {$gap < $best_gap} {
      set best_size $candidate
      set best_gap $gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best_size$flavour]
  estimate_parasitics -placement
  utl::info FLW 936 [format "%s (%s, %d macro buffers): %.1f ps without them, %.1f ps with them, %.1f ps as %s" \
    [$driver getName] $original$flavour [llength $inputs] $target $loaded [clock_hook::cell_delay $driver] $best_size$flavour]
}
set_dont_touch [get_cells $macro_buffers]
detailed_placement
estimate_parasitics -placement

# clk_axi insertion
# clk_axi is clk_core divided outside the block, and the two are timed as
# synchronous. The AXI tree is small and comes out far earlier than the core
# tree, so a chain of buffers at its root brings its mean arrival at the AXI
# channel registers to the mean clk_core arrival at the register file.
set core_pins [clock_hook::register_pins clk_core u_reg_file]
set axi_pins [clock_hook::register_pins clk_axi u_axi_port]
set core_mean [clock_hook::mean_arrival $core_pins clk_core]
set axi_mean [clock_hook::mean_arrival $axi_pins clk_axi]
utl::info FLW 933 [format "clk_core at the register file %.1f ps, clk_axi at the AXI port %.1f ps, before matching" \
  $core_mean $axi_mean]

set delay_cell BUFx2_ASAP7_75t_L
set axi_root [[$block findBTerm clk_axi] getNet]
lassign [clock_hook::pin_location [lindex [$axi_root getITerms] 0]] root_x root_y
set chain {}
set step 0.0
while {$core_mean - $axi_mean > $step / 2 && [llength $chain] < 40} {
  set net [[$block findBTerm clk_axi] getNet]
  set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
    -buffer_name clk_axi_delay -net_name clk_axi_delay \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]]
  lappend chain [get_full_name $buffer]
  estimate_parasitics -placement
  set before $axi_mean
  set axi_mean [clock_hook::mean_arrival $axi_pins clk_axi]
  set step [expr {$axi_mean - $before}]
}
if {[llength $chain]} {
  detailed_placement
  set_dont_touch [get_cells $chain]
  estimate_parasitics -placement
  set axi_mean [clock_hook::mean_arrival $axi_pins clk_axi]
}
utl::info FLW 934 [format "clk_axi matched with %d buffers: %.1f ps against %.1f ps" \
  [llength $chain] $axi_mean $core_mean]

# Scan chains by clock leaf
# The chains stitched at placement join flops that the tree then puts on
# different leaves, and those hops took most of the hold buffers. They are
# stitched again here, leaf by leaf.
set ::scan_order_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement

# Constraints against the built tree
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Spare flops are held from here on. The tree builder needs them free, but
# the repair below would swap their flavour for area on a path that only
# exists for the chain (all 56 went to RVT in release 1.1).
set spare_flops [lmap inst [$block getInsts] {
  expr {[string match spare_*_sdfhx1_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $spare_flops]

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
