# Placed layout against the floorplan and scan targets
# Run in openroad with PLATFORM_DIR, DEF_FILE and LAYOUT_CONFIG set, and
# FLOORPLAN_DEF for the starting utilisation. Exits 1 on any failure.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# Flow settings, from the plain assignments of the layout's config.mk
set settings {}
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# A short list of offenders for a message, or nothing
proc offenders {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 3] {; }][expr {[llength $items] > 4 ? " ..." : ""}]"
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

# Cell and macro area over the core area
proc utilisation {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  expr {$area / ([$core dx] * double([$core dy]))}
}

if {[info exists ::env(FLOORPLAN_DEF)]} {
  read_def $::env(FLOORPLAN_DEF)
  set start [utilisation [ord::get_db_block]]
  check {abs($start - 0.54) <= 0.015} \
    "starting utilisation [format %.1f [expr {100 * $start}]]% (target 54%)"
  odb::dbChip_destroy [[ord::get_db] getChip]
}

read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilisation
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - 1.4) <= 0.02} \
  "core [microns [$core dx]] x [microns [$core dy]] um, [format %.3f $aspect]:1 wide west to east"
set outline [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
check {[lmap value [dict get $settings CORE_AREA] {format %.3f $value}] eq $outline} \
  "core area $outline as set in the flow"
set placed [utilisation $block]
check {$placed >= 0.54 && $placed <= 0.64} \
  "placed utilisation [format %.1f [expr {100 * $placed}]]% (54% at the start, at most 64% after repair)"

# Routing layers of the flow
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signal routing tops out at M7"
check {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}} "signal routing starts at M1 or M2"

# Supply grid
# Straps are allowed on M8 and M9 only. Rails run on M1 and M2, and the via
# stacks leave short pads on the layers between: no supply metal on M3 to M7,
# a via's own metal included, may run longer than 1 um. Pieces that overlap
# or abut on one line are measured together, so a strap drawn in short
# pieces is still one strap.
set along_x {}
set along_y {}
set supply_pin_layers {}
proc supply_shape {net layer x0 y0 x1 y1} {
  upvar along_x along_x along_y along_y
  set level [$layer getRoutingLevel]
  if {$level < 3 || $level > 7} {
    return
  }
  dict lappend along_y [list [$layer getName] $net [expr {$x0 + $x1}]] [list $y0 $y1]
  dict lappend along_x [list [$layer getName] $net [expr {$y0 + $y1}]] [list $x0 $x1]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        supply_shape [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "ROUTING"} {
          supply_shape [$net getName] [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}

# Longest run of overlapping or abutting pieces on each line
set stray_straps {}
set longest 0
foreach {direction lines} [list y $along_y x $along_x] {
  dict for {line spans} $lines {
    set run 0
    set run_start ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$run_start eq "" || $low > $run_end} {
        set run_start $low
        set run_end $high
      } elseif {$high > $run_end} {
        set run_end $high
      }
      set run [expr {max($run, $run_end - $run_start)}]
    }
    if {$run > $dbu} {
      lappend stray_straps "[lindex $line 1] [lindex $line 0] [microns $run] um along $direction"
    } elseif {$run > $longest} {
      set longest $run
    }
  }
}
check {[llength $stray_straps] == 0} \
  "supply straps only on M8 and M9 (longest pad on M3 to M7 [microns $longest] um)[offenders $stray_straps]"
set pin_layers [expr {[dict size $supply_pin_layers] ? [join [dict keys $supply_pin_layers] {, }] : "no layer"}]
check {[lsort [dict keys $supply_pin_layers]] eq {M8 M9}} "supply pins on $pin_layers (M8 and M9 wanted)"

# Pins
set sides {
  {west_* left M4}
  {east_* right M4}
  {req_* top M5}
  {rsp_* top M5}
  {axi_* bottom M5}
  {rng_* bottom M5}
  {clk_* bottom M5}
  {rst_* bottom M5}
  {scan_* bottom M5}
  {test_mode bottom M5}
}
set edge_counts {left 0 right 0 top 0 bottom 0}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach side $sides {
    if {[string match [lindex $side 0] $name]} {
      set wanted [lrange $side 1 2]
    }
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge ""
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      }
      set found [list $edge [[$box getTechLayer] getName]]
    }
  }
  if {[lindex $found 0] ne ""} {
    dict incr edge_counts [lindex $found 0]
  }
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name ([join $found /], wanted [join $wanted /])"
  }
}
check {[llength $misplaced] == 0} "every pin on its edge and layer[offenders $misplaced]"
puts "      pins per edge: $edge_counts"

# Macros
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set shadow {}
set live {}
set nonce ""
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$master getName] eq "fakeregfile_128x64" && [regexp {^u_shadow_([0-3])\W+u_macro$} $name -> slice]} {
    dict set shadow $slice $inst
  } elseif {[$master getName] eq "fakeregfile_128x64" && [regexp {^u_live_([0-3])\W+u_macro$} $name -> slice]} {
    dict set live $slice $inst
  } elseif {[$master getName] eq "fakeram7_64x256" && [regexp {^u_nonce\W+u_macro$} $name]} {
    set nonce $inst
  }
}
check {[dict size $shadow] == 4 && [dict size $live] == 4 && $nonce ne "" && [llength $macros] == 9} \
  "nine macros: four shadow, four live, one nonce"

set site [[lindex [$block getRows] 0] getSite]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "      %-20s %-4s %9s %9s %s" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0
      || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0
      || ([$box yMin] + 12 - $track_origin) % $track_pitch != 0} {
    lappend off_grid [$inst getName]
  }
}
check {[llength $off_grid] == 0} \
  "macros fixed inside the core, on the site and row grid, pins on M4 tracks[offenders $off_grid]"

set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]
        && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "no macros overlap"

proc cluster {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
}

if {[dict size $shadow] == 4 && [dict size $live] == 4 && $nonce ne ""} {
  set width [$core dx]

  # Shadow bank: MY stack west, R0 stack east, pin edges facing
  lassign [lmap slice {0 1 2 3} {dict get $shadow $slice}] s0 s1 s2 s3
  set facing [expr {[$s0 getOrient] eq "MY" && [$s2 getOrient] eq "MY"
    && [$s1 getOrient] eq "R0" && [$s3 getOrient] eq "R0"
    && [[$s0 getBBox] xMin] == [[$s2 getBBox] xMin]
    && [[$s1 getBBox] xMin] == [[$s3 getBBox] xMin]
    && [[$s0 getBBox] xMax] < [[$s1 getBBox] xMin]}]
  set channel [expr {[[$s1 getBBox] xMin] - [[$s0 getBBox] xMax]}]
  check {$facing && $channel >= 8 * $dbu} \
    "shadow stacks mirrored, pin edges facing across a [microns $channel] um channel"
  check {[[$s0 getBBox] yMax] <= [[$s2 getBBox] yMin] && [[$s1 getBBox] yMax] <= [[$s3 getBBox] yMin]} \
    "shadow slices 0 and 1 below 2 and 3"
  lassign [cluster [dict values $shadow]] shadow_west shadow_east
  set centre [expr {(($shadow_west + $shadow_east) / 2.0 - [$core xMin]) / $width}]
  check {abs($centre - 0.22) <= 0.03} "shadow bank centred at [format %.1f [expr {100 * $centre}]]% of the width (22% wanted)"

  # Live bank: every pin edge facing west
  lassign [lmap slice {0 1 2 3} {dict get $live $slice}] l0 l1 l2 l3
  set west_facing [expr {[$l0 getOrient] eq "R0" && [$l1 getOrient] eq "R0"
    && [$l2 getOrient] eq "R0" && [$l3 getOrient] eq "R0"
    && [[$l0 getBBox] xMax] < [[$l1 getBBox] xMin]
    && [[$l0 getBBox] yMax] <= [[$l2 getBBox] yMin]}]
  check {$west_facing} "live macros R0, pin edges facing the write buffer in the west"
  lassign [cluster [dict values $live]] live_west live_east
  set centre [expr {(($live_west + $live_east) / 2.0 - [$core xMin]) / $width}]
  check {abs($centre - 0.78) <= 0.03} "live bank centred at [format %.1f [expr {100 * $centre}]]% of the width (78% wanted)"
  set gap [expr {$live_west - $shadow_east}]
  check {$gap >= 60 * $dbu} "[microns $gap] um between the banks for the write buffer"

  # Nonce macro: north edge, middle, clear of both banks
  set box [$nonce getBBox]
  set centre [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $width}]
  set clear [expr {[$box xMin] > $shadow_east && [$box xMax] < $live_west}]
  check {[$core yMax] - [$box yMax] <= $halo_y && abs($centre - 0.5) <= 0.03 && $clear} \
    "nonce macro at the north edge, centred at [format %.1f [expr {100 * $centre}]]%, clear of both banks"
}

# Halos
# No cell may sit within the row halo of a macro.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
}
check {$unplaced == 0} "every cell placed ($unplaced not)"
check {$intruders == 0} "no cell inside a macro halo of [microns $halo_x] x [microns $halo_y] um ($intruders found)"

# Scan
# A flop's clock is the port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Scan inputs and outputs that a net reaches through buffers, inverters and
# lockup latches, with the latches passed on the way.
proc scan_loads {net} {
  set found {}
  set latches 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        incr latches
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  list $found $latches
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set names [lmap inst [$block getInsts] {$inst getName}]
set stray_plain {}
foreach name $plain_flops {
  if {![regexp {^(.*\W)stage1(\W.*)?$} $name -> parent tail] || "${parent}stage2$tail" ni $names} {
    lappend stray_plain $name
  }
}
check {[llength $stray_plain] == 0} \
  "[dict size $scan_flops] scan flops, and [llength $plain_flops] plain flops, all at synchroniser\
  first stages[offenders $stray_plain]"

# The repair step may build the scan enable tree from inverters, so the
# polarity is followed too.
set enable_pins 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      incr enable_pins
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
check {$enable_pins == [dict size $scan_flops]} \
  "scan_en reaches the SE pin of every scan flop ($enable_pins of [dict size $scan_flops])"

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while {1} {
    lassign [scan_loads $net] found latches
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $target"
      }
      break
    }
    if {[dict get $scan_flops $target]} {
      lappend chain_faults "chain $chain meets [$target getName] a second time"
      break
    }
    dict set scan_flops $target 1
    set clock [clock_of [[$target findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne $previous && $latches == 0} {
      lappend chain_faults "chain $chain changes clock at [$target getName] without a lockup latch"
    }
    set previous $clock
    incr length
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all -exact [dict values $scan_flops] 1]]
check {$chain_count == 16} "16 scan chains ($chain_count found)"
check {[llength $chain_faults] == 0} \
  "chains run from scan_in to scan_out, with lockup latches at clock changes[offenders $chain_faults]"
check {$stitched == [dict size $scan_flops]} "every scan flop on a chain ($stitched of [dict size $scan_flops])"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= 1} "chains balanced within one flop (lengths [lsort -unique -integer $lengths])"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
