# Port buffers at their pins, after global placement and before the first
# repair
#
# Global placement put each port's buffer where its wires were shortest,
# often tens of microns inside the block, and the repairs then drove the
# port net itself that far. The timing model gives such an input its whole
# wire as pin capacitance (up to 19 fF on the west data inputs in release
# 1.4), and a chip driver sees that load. Its setup arc, written for an
# ideal ramp at the pin, gave 6.8 ps less slack than the block's own timing
# with the same driving cell, as sign-off times it: a driver into a long
# wire switches otherwise than a ramp does, and the router's timer, which
# writes the model, put 4.3 ps more delay on that wire than sign-off's
# timer did. The buffer or inverter on each port's net
# (the flow's port buffer, or the first of the pair of inverters that the
# timing-driven placement put in front of it) now stands at its pin, on
# the core's edge, so the port net is a short stub and the long wire hangs
# on the cell's other side. The legaliser then moves the cells onto free
# sites nearby. The port nets are held from the repairs, so no repair
# drives the long wire from the port again: the cell stays on its pin's
# net and may only change its size, and the repairs buffer the wire behind
# it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set longest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] x0 y0
  set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
  $inst setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}
utl::info FLW 950 "port buffers: $moved moved to their pins, the furthest by\
  [format %.1f [expr {$longest / double([$block getDbUnitsPerMicron])}]] um"
if {$moved == 0} {
  utl::error FLW 951 "no port buffer found to move"
}
