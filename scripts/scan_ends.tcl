# Clock of the flop at each end of every scan chain, walked on a routed DEF
# Run in openroad with PLATFORM_DIR and DEF_FILE set. Exits 1 when a chain
# can't be walked from its scan_in to its scan_out.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "?[$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "?[$net getName]"
    }
  }
}

proc clock_of {inst} {
  clock_port [[$inst findITerm CLK] getNet]
}

# Scan inputs and latch inputs reached from a net through buffers and
# inverters only; the hold buffers on a hop are of that kind.
proc next_stages {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# The net of scan_out and every net behind it through buffers and inverters
proc end_nets {bterm} {
  set nets {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set failures 0
puts [format "%-6s %6s %8s %-10s %-10s %-36s" chain flops latches "first" "last" "clock changes"]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set ends [end_nets [$block findBTerm "scan_out\[$chain\]"]]
  set stages [next_stages [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops 0
  set latches 0
  set first ""
  set last ""
  set changes {}
  set reached 0
  while {[llength $stages] == 1} {
    set inst [lindex $stages 0]
    set clock [clock_of $inst]
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latches
      lappend changes "[$inst getName] on $clock"
      set out [[$inst findITerm Q] getNet]
    } else {
      incr flops
      if {$first eq ""} {
        set first $clock
      }
      set last $clock
      set out [[$inst findITerm QN] getNet]
    }
    if {$out eq "NULL"} {
      break
    }
    if {[$out getName] in $ends} {
      set reached 1
      break
    }
    set stages [next_stages $out]
  }
  if {!$reached} {
    puts "FAIL chain $chain: walk stopped after $flops flops at [llength $stages] next stages"
    incr failures
    continue
  }
  puts [format "%-6d %6d %8d %-10s %-10s %s" $chain $flops $latches $first $last [join $changes ", "]]
}
if {$failures || $chain == 0} {
  exit 1
}
