# Chains 2 and 9 swapped: the cells that drive their scan outputs trade nets
set block [ord::get_db_block]
set drivers {}
foreach name {scan_out[2] scan_out[9]} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list $iterm $net]
    }
  }
}
lassign $drivers first second
[lindex $first 0] disconnect
[lindex $second 0] disconnect
[lindex $first 0] connect [lindex $second 1]
[lindex $second 0] connect [lindex $first 1]
