# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# First stages of synchronisers stay plain flops, so no chain passes
# through a crossing. They are the stage1 registers that sit beside a
# stage2 register of the same parent.
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^DFF} $master_name]} {
      utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  if {[regexp {^(.*\W)stage1(\W.*)?$} $name -> parent tail]} {
    if {[dict exists $names "${parent}stage2$tail"]} {
      incr kept
      continue
    }
  }

  # SDFH gives QN like DFFHQN, so with scan_en low the flop works as before.
  set scan_master [$db findMaster SDF${edge}${drive}_$suffix]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops made scan flops, $kept synchroniser first stages kept"

# Gates with one net on two inputs become the smaller gate of the same function.
source [file join [file dirname [info script]] tied_inputs.tcl]
