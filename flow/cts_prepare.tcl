# Clock tree set-up

# Tree wires are estimated as M5, on which the tree is routed.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# Left on, they would get a macro tree of their own, clocked well before the
# registers. cts.tcl joins them to the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  foreach pin $clock_pins {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets"
