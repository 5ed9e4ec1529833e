# Scan chains stitched by placement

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

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]

# Scan flops by clock, in band order
# Bands of 16 rows are walked west to east and back, so neighbours on a
# chain are neighbours on the die.
set band_height [expr {16 * [$site getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_chain::clock_of [[$inst findITerm CLK] getNet]]
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    set clock [string map {rise fall fall rise} $clock]
  }
  set box [$inst getBBox]
  set band [expr {[$box yMin] / $band_height}]
  set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
  dict lappend flops $clock [list $band $x $inst]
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [scan_chain::port_net $block "scan_in\[$chain\]"]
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
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_qn_[incr unloaded]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_clock $clock
    set previous_inst $inst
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
utl::info FLW 921 "scan chains: $chain_count chains, $flop_count flops, $latch_count lockup latches,\
  clocks [join $clocks {, }]"
