# Scan chains stitched by placement, and again by clock leaf once the tree is built

namespace eval scan_chain {}

# Root clock port of a clock net, with the edge that reaches the pin
# (rise or fall), through clock gates, buffers and inverters.
proc scan_chain::clock_of {net} {
  set edge rise
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] $edge"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "[$net getName] $edge"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      return "[$net getName] $edge"
    }
  }
}

proc scan_chain::port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Buffers and inverters left without loads once the scan inputs are taken
# off, back to the flop, the port buffer or a net that still has loads
proc scan_chain::prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chains taken apart: scan inputs off their nets, lockup latches removed,
# port buffers kept. Returns the net each chain starts from and the pin or
# port that takes its end.
proc scan_chain::unstitch {block chain_count} {
  set ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # The port's buffer stays, or the inverter pair that repair put in its
    # place, and the chain starts behind it.
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set loads [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        break
      }
      set head [[$cell findITerm Y] getNet]
    }
    set tail [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }
    dict set ends $chain [list $head $tail]
  }

  # Nets go by name here, since a net may be gone by the time it is pruned.
  # The lockup latches go last: repair may have put buffers behind them,
  # and those are pruned first.
  set loose {}
  set latches {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend latches $inst
    } elseif {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        dict set loose [[$scan_input getNet] getName] 1
        $scan_input disconnect
      }
    }
  }
  dict for {chain entry} $ends {
    set tail [lindex $entry 1]
    dict set loose [[$tail getNet] getName] 1
    $tail disconnect
  }
  dict for {chain entry} $ends {
    dict unset loose [[lindex $entry 0] getName]
  }
  foreach name [dict keys $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      scan_chain::prune $net
    }
  }
  foreach inst $latches {
    set latch_in [[$inst findITerm D] getNet]
    set latch_out [[$inst findITerm Q] getNet]
    foreach iterm [$latch_out getITerms] {
      if {[$iterm isInputSignal]} {
        utl::error FLW 922 "[$inst getName] still drives [[$iterm getInst] getName] once the chains are taken apart"
      }
    }
    # A latch's clock may come from a leaf of its own, whose buffer goes too.
    set latch_clock [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latch_out
    scan_chain::prune $latch_in
    scan_chain::prune $latch_clock
  }
  return $ends
}

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set by_leaf [expr {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf}]
# Chains stitched before are taken apart first: once the tree is built,
# and after the spare cells have added their flops.
set restitch [expr {$by_leaf || ([info exists ::scan_restitch] && $::scan_restitch)}]

# Scan flops by clock, in band order
# Bands of 16 rows are walked west to east and back, so neighbours on a
# chain are neighbours on the die.
proc scan_chain::band_key {x y height} {
  set band [expr {int($y) / $height}]
  list $band [expr {$band % 2 ? -int($x) : int($x)}]
}

set band_height [expr {16 * [$site getHeight]}]
set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [scan_chain::clock_of $clock_net]
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    set clock [string map {rise fall fall rise} $clock]
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list {*}[scan_chain::band_key [$box xMin] [$box yMin] $band_height] $inst]
  dict lappend leaves $clock [$clock_net getName] $inst
}

# Once the tree is built, the flops of one clock are taken leaf by leaf,
# because a hop within a leaf sees no skew and needs no hold buffer, while
# hops across leaves took thousands. Leaves follow each other nearest first
# from the south-west corner, and so do the flops within a leaf, from the
# one nearest the last flop before.
proc scan_chain::nearest {x y points} {
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

if {$by_leaf} {
  dict for {clock pairs} $leaves {
    set by_net {}
    foreach {net inst} $pairs {
      dict lappend by_net $net $inst
    }
    set groups {}
    dict for {net insts} $by_net {
      set x 0.0
      set y 0.0
      set members {}
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        lappend members [list $inst_x $inst_y $inst]
      }
      lappend groups [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $members]
    }

    set entries {}
    set x 0
    set y 0
    while {[llength $groups]} {
      set index [scan_chain::nearest $x $y $groups]
      set members [lindex $groups $index 2]
      set groups [lreplace $groups $index $index]
      while {[llength $members]} {
        set next [scan_chain::nearest $x $y $members]
        lassign [lindex $members $next] x y inst
        set members [lreplace $members $next $next]
        lappend entries [list 0 [llength $entries] $inst]
      }
    }
    dict set flops $clock $entries
  }
}

# clk_core sits in the middle of the order, so that every clock change on
# a chain pairs it with a clock that it is timed against. clk_axi and
# clk_msg have no timing relation, and a lockup path between them could not
# be timed in the functional mode.
set clocks [lsort [dict keys $flops]]
set core_index [lsearch -glob $clocks "clk_core *"]
if {$core_index >= 0} {
  set core_clock [lindex $clocks $core_index]
  set others [lreplace $clocks $core_index $core_index]
  set half [expr {[llength $others] / 2}]
  set clocks [concat [lrange $others 0 [expr {$half - 1}]] [list $core_clock] [lrange $others $half end]]
}
set order {}
foreach clock $clocks {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend order [list [lindex $entry 2] $clock]
  }
}

# Chains of equal length
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$restitch} {
  set chain_ends [scan_chain::unstitch $block $chain_count]
}
set flop_count [llength $order]
set chains {}
for {set index 0} {$index < $flop_count} {incr index} {
  dict lappend chains [expr {$index * $chain_count / $flop_count}] [lindex $order $index]
}

# Stitching
# SDFH has only QN, so every stage inverts. A DLLx1 latch, open while the
# source clock is low, is put wherever the chain changes clock.
set latch_count 0
set unloaded 0
set leaf_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$restitch} {
    set previous_net [lindex [dict get $chain_ends $chain] 0]
  } else {
    set previous_net [scan_chain::port_net $block "scan_in\[$chain\]"]
  }
  set previous_clock ""
  set previous_inst ""
  set latches 0
  foreach entry [dict get $chains $chain] {
    lassign $entry inst clock
    set scan_input [$inst findITerm SI]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$previous_inst getMaster] getName] -> suffix
      set latch_name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$suffix] $latch_name]
      set latch_out [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set previous_net $latch_out
      incr latches
    }
    $scan_input connect $previous_net
    if {$previous_inst ne "" && [[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr leaf_hops
    }
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      while {[$block findNet "scan_chain_${chain}_qn_[incr unloaded]"] ne "NULL"} {}
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_qn_$unloaded"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_clock $clock
    set previous_inst $inst
  }

  if {$restitch} {
    [lindex [dict get $chain_ends $chain] 1] connect $previous_net
    set length [llength [dict get $chains $chain]]
    incr latch_count $latches
    utl::info FLW 920 "scan chain $chain: $length flops, $latches lockup latches"
    continue
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_output connect $previous_net

  set length [llength [dict get $chains $chain]]
  incr latch_count $latches
  utl::info FLW 920 "scan chain $chain: $length flops, $latches lockup latches"
}

# Nothing that the chains fed may be left with an open input.
if {$restitch} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        utl::error FLW 923 "[$inst getName] [[$iterm getMTerm] getName] is left open by the new chains"
      }
    }
  }
}

utl::info FLW 921 "scan chains[expr {$by_leaf ? " by clock leaf" : ""}]: $chain_count chains, $flop_count flops,\
  $latch_count lockup latches, [expr {$flop_count - $chain_count - $leaf_hops}] hops across clock nets,\
  clocks [join $clocks {, }]"
