# One chain cut: the first flop by name whose scan input comes straight from
# another scan flop gets a net with no driver
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $flops] {
  set scan_input [[lindex $entry 1] findITerm SI]
  set from_flop 0
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set from_flop 1
    }
  }
  if {$from_flop} {
    $scan_input disconnect
    $scan_input connect [odb::dbNet_create $block scan_cut_open]
    puts "scan input of [lindex $entry 0] cut"
    break
  }
}
