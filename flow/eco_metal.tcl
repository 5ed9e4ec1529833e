# Metal-only ECO: a patch mapped onto the placed spare cells

source $::env(SCRIPTS_DIR)/load.tcl

# The start is the released block in ECO_START_DIR. The session runs in a
# flow variant of its own, so its logs and reports stay out of the start's.
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_START_DIR)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $results_dir

namespace eval eco_metal {
  variable block [ord::get_db_block]
  variable insts {}
  variable nets {}
  variable touched {}
  variable touched_insts {}
  variable used {}
}

if {![info exists ::env(ECO_PATCH)] || ![file readable $::env(ECO_PATCH)]} {
  utl::error FLW 980 "metal-only ECO: no readable patch in ECO_PATCH"
}

# Names as the patch writes them, without the escapes of the database
foreach inst [$::eco_metal::block getInsts] {
  dict set eco_metal::insts [string map {\\ {}} [$inst getName]] $inst
}
foreach net [$::eco_metal::block getNets] {
  dict set eco_metal::nets [string map {\\ {}} [$net getName]] $net
}

proc eco_metal::inst {name} {
  variable insts
  if {![dict exists $insts $name]} {
    utl::error FLW 981 "metal-only ECO: no instance $name"
  }
  dict get $insts $name
}

# A net of the patch. Only a name that starts with eco_ is made new, so a
# misspelt net stops the run instead of leaving a pin floating.
proc eco_metal::net {name} {
  variable nets
  variable block
  if {![dict exists $nets $name]} {
    if {![string match eco_* $name]} {
      utl::error FLW 981 "metal-only ECO: no net $name (new nets start with eco_)"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  dict get $nets $name
}

# Place, size and orientation of every cell, the base layers of the block
proc eco_metal::footprint {} {
  variable block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_metal::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# A pin moved to another net. Tie nets and spares are dont_touch, so that
# is lifted for the move and set again.
proc eco_metal::move_pin {iterm net} {
  set inst [$iterm getInst]
  dict set ::eco_metal::touched_insts [$inst getName] $inst
  set old [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_metal::touch $old
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    eco_metal::touch $net
  }
  $inst setDoNotTouch $inst_held
}

# A spare is free while its output is unloaded and its data inputs are
# still on the tie nets of its group.
proc eco_metal::is_free {inst} {
  variable used
  if {[dict exists $used [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [regexp {^SDF} [[$inst getMaster] getName]] == 0} {
        return 0
      }
    } elseif {$pin ni {CLK SE SI} && ($net eq "NULL" || ![string match spare_*_tie? [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Patch commands
namespace eval eco_patch {}

# spare NAME CELL NEAR {PIN NET ...}: the free spare of CELL (such as
# NAND2x1) nearest to the instance NEAR takes the function NAME, with each
# listed pin on its net. Pins left out stay tied. It returns the spare's
# name.
proc eco_patch::spare {name cell near pins} {
  set anchor [eco_metal::inst $near]
  lassign [$anchor getLocation] anchor_x anchor_y
  set best ""
  set best_distance 0
  foreach inst [$::eco_metal::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${cell}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![eco_metal::is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "metal-only ECO: no free spare $cell for $name"
  }

  dict set ::eco_metal::used [$best getName] $name
  foreach {pin net_name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 983 "metal-only ECO: $cell has no pin $pin ($name)"
    }
    eco_metal::move_pin $iterm [eco_metal::net $net_name]
  }
  set dbu [$::eco_metal::block getDbUnitsPerMicron]
  utl::info FLW 984 [format "%s: %s, %.1f um from %s" $name [$best getName] \
    [expr {double($best_distance) / $dbu}] $near]
  string map {\\ {}} [$best getName]
}

# connect INST PIN NET: a pin of a placed cell moved to another net
proc eco_patch::connect {inst_name pin net_name} {
  set iterm [[eco_metal::inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "metal-only ECO: $inst_name has no pin $pin"
  }
  eco_metal::move_pin $iterm [eco_metal::net $net_name]
}

# net_of INST PIN: the net on a pin, such as the QN net of a spare flop
proc eco_patch::net_of {inst_name pin} {
  set iterm [[eco_metal::inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 983 "metal-only ECO: $inst_name $pin is on no net"
  }
  string map {\\ {}} [[$iterm getNet] getName]
}

# disconnect INST PIN: an output taken off its net
proc eco_patch::disconnect {inst_name pin} {
  set iterm [[eco_metal::inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    utl::error FLW 983 "metal-only ECO: $inst_name $pin is no output"
  }
  eco_metal::move_pin $iterm NULL
}

# Scan pins of every scan flop, by net
proc eco_metal::scan_pins {} {
  variable block
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {QN SI SE CLK} {
      set net [[$inst findITerm $pin] getNet]
      dict set pins [list [$inst getName] $pin] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

proc eco_metal::drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

proc eco_metal::refuse {number what faults} {
  if {[llength $faults]} {
    utl::error FLW $number "metal-only ECO: $what ([llength $faults]): [join [lrange $faults 0 4] {; }]"
  }
}

# Wires of a net as the database encodes them, special wires included
proc eco_metal::wiring {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set i 0} {$i < [$wire count]} {incr i} {
      lappend shapes [$wire getOpcode $i] [$wire getData $i]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [$via getName] {*}[$box getViaXY]
      } else {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Routing and cut layers of a net's wires, added to the dict of layers given
proc eco_metal::add_layers {layers_name net} {
  upvar $layers_name layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
}

# Patch
# The router is opened for incremental work before any connection changes.
set base [eco_metal::footprint]
set scan_base [eco_metal::scan_pins]
set wiring_base {}
foreach net [$::eco_metal::block getNets] {
  dict set wiring_base [$net getName] [eco_metal::wiring $net]
}
global_route -start_incremental
namespace eval eco_patch [list source $::env(ECO_PATCH)]
if {[dict size $::eco_metal::used] == 0} {
  utl::error FLW 985 "metal-only ECO: the patch uses no spare"
}

# Connections
# The chains run through QN of every scan flop, spares included. A patch
# uses a spare flop's output by adding loads to its QN net, so a moved
# QN, SI, SE or CLK pin is refused before the open inputs it would leave.
set faults {}
dict for {key net_name} [eco_metal::scan_pins] {
  set before [dict get $scan_base $key]
  if {$net_name ne $before} {
    lassign $key inst_name pin
    lappend faults "$inst_name/$pin moved from $before to [expr {$net_name eq {} ? {no net} : $net_name}]"
  }
}
eco_metal::refuse 988 "scan pins moved off their chain nets" $faults

set faults {}
dict for {name inst} $::eco_metal::touched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name/[[$iterm getMTerm] getName] on no net"
      } elseif {[llength [eco_metal::drivers $net]] == 0} {
        lappend faults "$name/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
}
dict for {name net} $::eco_metal::touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [llength [eco_metal::drivers $net]] == 0} {
      lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
eco_metal::refuse 989 "inputs left open" [lsort -unique $faults]

set faults {}
dict for {name net} $::eco_metal::touched {
  set drivers [eco_metal::drivers $net]
  if {[llength $drivers] != 1} {
    lappend faults "$name has [llength $drivers] drivers ([join $drivers {, }])"
  }
}
eco_metal::refuse 990 "nets without exactly one driver" $faults

# Nothing placed may have been added, moved or resized.
set patched [eco_metal::footprint]
set changed {}
dict for {name cell} $base {
  if {![dict exists $patched $name] || [dict get $patched $name] ne $cell} {
    lappend changed $name
  }
}
if {[llength $changed] || [dict size $patched] != [dict size $base]} {
  utl::error FLW 986 "metal-only ECO: the base layers changed at [llength $changed] cells\
    ([dict size $base] before, [dict size $patched] after): [lrange $changed 0 4]"
}

# Estimated slack of every new net, before routing
# Wires are estimated from placement, so these figures precede sign-off's.
estimate_parasitics -placement
set estimate [open $::env(REPORTS_DIR)/7_eco_metal_estimate.rpt w]
puts $estimate [format "%-28s %-6s %9s  %s" net corner slack_ps endpoint]
foreach name [lsort [dict keys $::eco_metal::touched]] {
  if {![string match eco_* $name]} {
    continue
  }
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 991 "metal-only ECO: no timed path through $name at $corner"
    }
    set path [lindex $paths 0]
    puts $estimate [format "%-28s %-6s %9.1f  %s" $name $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $estimate

# Routing of the changed nets
# Their old wires go, so the router builds them again from the new pins.
set masks {}
dict for {name net} $::eco_metal::touched {
  eco_metal::add_layers masks $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The detailed router moves sound wires of other nets to make way for new
# ones, which rewrote an untouched net of release 1.3. Every other routed
# net is therefore made special for the route, so that the router keeps
# its wires as they are, and is made a signal net again afterwards.
set held {}
foreach net [$::eco_metal::block getNets] {
  if {![dict exists $::eco_metal::touched [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_metal_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}

set routed [eco_metal::footprint]
if {$routed ne $base} {
  utl::error FLW 986 "metal-only ECO: routing moved cells"
}

# Untouched nets, supplies included, keep every wire and via.
set faults {}
dict for {name shapes} $wiring_base {
  if {[dict exists $::eco_metal::touched $name]} {
    continue
  }
  set net [$::eco_metal::block findNet $name]
  if {$net eq "NULL" || [eco_metal::wiring $net] ne $shapes} {
    lappend faults [string map {\\ {}} $name]
  }
}
eco_metal::refuse 992 "untouched nets whose wires changed" $faults

# Masks that the change rewrites: every layer of the changed nets' old and
# new wires, in the order of the technology
dict for {name net} $::eco_metal::touched {
  eco_metal::add_layers masks $net
}
set mask_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[dict exists $masks [$layer getName]]} {
    lappend mask_names [$layer getName]
  }
}
utl::info FLW 995 "metal-only ECO: masks rewritten: [join $mask_names {, }]"
utl::info FLW 987 "metal-only ECO: [dict size $::eco_metal::used] spares used, [dict size $::eco_metal::touched] nets rerouted,\
  [llength $held] other routed nets held unchanged"

# New and changed nets on the router's extraction
source [file join [file dirname [info script]] eco_metal_nets.tcl]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set names [lsort [dict keys $::eco_metal::touched]]
set list [open $::env(REPORTS_DIR)/7_eco_metal_nets.txt w]
puts $list [join $names \n]
close $list
eco_metal_nets::report $names $::env(REPORTS_DIR)/7_eco_metal_nets.rpt "router's extraction"

set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results
orfs_write_db $eco_results/6_1_fill.odb
file copy -force $::env(ECO_START_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
