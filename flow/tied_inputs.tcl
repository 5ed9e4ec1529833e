# Gates with one net on two of their inputs, after the floorplan
#
# Synthesis maps some functions onto OA222x2 with A1 and A2 on one net, and
# AO221x1 with A1 and A2 on one net. Their Liberty arcs from A1 are
# conditioned on A2 standing still, which a shared net never does, and the
# timers disagree on which arc to take: on release 1.4's layout the router's
# timer, which writes the timing model, gave one such OA222x2 4.4 ps more
# delay than sign-off's timer, and the model's setup on rsp_ready read that
# much less slack than the block. Each becomes the smaller gate of the same
# function, whose inputs are all distinct:
#   OA222x2 (A1 = A2 = a): a & (B1 | B2) & (C1 | C2) = OA221x2 with C = a
#   AO221x1 (A1 = A2 = a): a | (B1 & B2) | C         = AO211x2 with B = a
# in the same threshold flavour, under the same name. The equivalence check
# of the final netlist against the RTL covers the change. Gates that share a
# net between inputs of different groups (such as A1 and B1) have no
# single-gate equivalent and stay.

set block [ord::get_db_block]
set db [ord::get_db]

# new master, then for each of its pins the old pin whose net it takes
set ::tied_swaps {
  OA222x2 {OA221x2 {A1 B1 A2 B2 B1 C1 B2 C2 C A1 Y Y}}
  AO221x1 {AO211x2 {A1 B1 A2 B2 B A1 C C Y Y}}
}

set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(OA222x2|AO221x1)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
    continue
  }
  set a1 [[$inst findITerm A1] getNet]
  set a2 [[$inst findITerm A2] getNet]
  if {$a1 eq "NULL" || $a1 ne $a2} {
    continue
  }
  lassign [dict get $::tied_swaps $kind] new_kind pins
  set new_master [$db findMaster ${new_kind}_$flavour]
  if {$new_master eq "NULL"} {
    utl::error FLW 953 "no master ${new_kind}_$flavour for [$inst getName]"
  }
  set nets {}
  foreach {new_pin old_pin} $pins {
    dict set nets $new_pin [[$inst findITerm $old_pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $new_master $name]
  $new setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  dict incr swapped $kind
}
set total 0
dict for {kind count} $swapped {
  utl::info FLW 954 "gates with one net on A1 and A2: $count $kind replaced"
  incr total $count
}
if {$total == 0} {
  utl::warn FLW 955 "no gate with one net on A1 and A2 found"
}
