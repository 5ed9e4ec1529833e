# Placement region beside the shadow bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shadow stacks
set stacks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_shadow_[0-3]\W+u_macro$} [$inst getName]]} {
    dict lappend stacks [[$inst getBBox] xMin] $inst
  }
}
if {[dict size $stacks] != 2} {
  utl::error FLW 940 "expected the shadow macros in two stacks, found [dict size $stacks]"
}
lassign [lsort -integer [dict keys $stacks]] west_x east_x
set bank_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $stacks $west_x] {[$inst getBBox] yMin}]]
set bank_top [tcl::mathfunc::max {*}[lmap inst [dict get $stacks $west_x] {[$inst getBBox] yMax}]]
set west_edge [[lindex [dict get $stacks $west_x] 0] getBBox]
set east_edge [[lindex [dict get $stacks $east_x] 0] getBBox]

proc add_region {name box instances} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 941 [format "region %s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $instances] \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

proc cells_named {pattern} {
  lmap cell [get_cells $pattern] {sta::sta_to_db_inst $cell}
}

# Logic that feeds the given registers' data pins, up to a few levels back.
# Cells that drive more than a few loads are select lines shared far and
# wide, and are left out together with what lies behind them.
proc data_cone {registers levels} {
  set found {}
  set front {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $found $inst] || [llength [$net getITerms]] > 5} {
          continue
        }
        if {[llength [lsearch -all -inline [lmap pin [$inst getITerms] {[$pin getMTerm] getName}] CLK]]} {
          continue
        }
        dict set found $inst 1
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set front $next
  }
  dict keys $found
}

# Snapshot
# The snapshot rows and their merge logic are loaded from the live bank in
# the east and feed the shadow write pins and the compare. They stay east of
# the bank, beside the channel, so the live read data and the snapshot's own
# feedback never cross the shadow stacks.
set snapshot [cells_named u_checker/u_commit/gen_row*]
set snapshot_width [expr {round(14.04 * $dbu)}]
set snapshot_west [$east_edge xMax]
add_region snapshot [list $snapshot_west $bank_bottom [expr {$snapshot_west + $snapshot_width}] $bank_top] \
  [concat $snapshot [data_cone $snapshot 3]]
