# Spare cells for metal-only ECOs, placed in groups after global placement

namespace eval spare {}

# One group: gates, scan flops and the two tie cells that hold them
set ::spare_group_cells {
  SDFHx1 2
  INVx1 2
  BUFx2 1
  NAND2x1 3
  NOR2x1 3
  NAND3x1 1
  NOR3x1 1
  AND2x2 1
  OR2x2 1
  XOR2x1 1
  XNOR2x1 1
  AOI21x1 1
  OAI21x1 1
  AOI22x1 1
}
set ::spare_suffix ASAP7_75t_L

# Units whose control logic the ECO plan expects to change, found by their
# register names, with the number of groups each gets. The rest of the
# standard-cell area gets a grid of groups.
set ::spare_units {
  state {^u_state_engine/} 3
  responder {^u_responder/[a-z_]+(\[[0-9]+\])?\$} 3
  regfile {^u_reg_file/[a-z_]+(\[[0-9]+\])?\$} 3
  verdict {^u_checker/(s[2-5]_(valid|checked|flagged|lockable|kill|state|verdict|ahead_same|use_snapshot)|east_(verdict|valid))} 3
}
set ::spare_grid {4 4}

proc spare::plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc spare::median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Group centres, as {region index x y} in database units
proc spare::sites {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend registers [list [spare::plain_name $inst] {*}[$inst getLocation]]
    }
  }

  set sites {}
  foreach {region pattern count} $::spare_units {
    set points [lsort -integer -index 0 [lmap entry $registers {
      expr {[regexp $pattern [lindex $entry 0]] ? [lrange $entry 1 2] : [continue]}
    }]]
    if {[llength $points] < $count} {
      utl::error FLW 940 "spare region $region: [llength $points] registers match $pattern"
    }
    # The unit is cut into equal parts west to east, and each part gets a
    # group at its median register.
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $points] / $count}]
      set last [expr {($part + 1) * [llength $points] / $count - 1}]
      set slice [lrange $points $first $last]
      lappend sites [list $region $part [spare::median [lmap point $slice {lindex $point 0}]] \
        [spare::median [lmap point $slice {lindex $point 1}]]]
    }
  }

  set core [$block getCoreArea]
  lassign $::spare_grid columns rows
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
      lappend sites [list grid $index $x $y]
      incr index
    }
  }
  return $sites
}

# Macro outlines widened by 5 um, which holds the row halo (1.08 um) and
# half a group
proc spare::macro_boxes {block} {
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

proc spare::is_clear {block boxes x y} {
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Cell area in bins of 4 um, from the global placement
proc spare::bin {block x y} {
  set size [expr {4 * [$block getDbUnitsPerMicron]}]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc spare::cell_density {block} {
  set density {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lassign [$inst getLocation] x y
      dict incr density [spare::bin $block $x $y] [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return $density
}

# Where a group goes: the nearest point clear of the macros, and then,
# within 8 um of it, the point in the emptiest bin, so that the legaliser
# finds it room without pushing the unit's own logic apart.
proc spare::spot {block boxes x y} {
  set dbu [$block getDbUnitsPerMicron]
  set near {}
  for {set radius 0} {$radius <= 60 && $near eq ""} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        if {max(abs($dx), abs($dy)) != $radius} {
          continue
        }
        set px [expr {$x + $dx * $dbu}]
        set py [expr {$y + $dy * $dbu}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {[spare::is_clear $block $boxes $px $py] && ($near eq "" || $distance < [lindex $near 0])} {
          set near [list $distance $px $py]
        }
      }
    }
  }
  if {$near eq ""} {
    utl::error FLW 944 "no room for a spare group near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }

  lassign $near distance x y
  set best {}
  for {set dx -8} {$dx <= 8} {incr dx} {
    for {set dy -8} {$dy <= 8} {incr dy} {
      set px [expr {$x + $dx * $dbu}]
      set py [expr {$y + $dy * $dbu}]
      if {![spare::is_clear $block $boxes $px $py]} {
        continue
      }
      set bin [spare::bin $block $px $py]
      set area [expr {[dict exists $::spare_density $bin] ? [dict get $::spare_density $bin] : 0}]
      set cost [list $area [expr {abs($dx) + abs($dy)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0] \
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $px $py]
      }
    }
  }
  lassign $best area distance x y
  return [list $x $y]
}

# A group's cells in three rows around its centre, on the site grid. The
# legaliser then finds them room nearby.
proc spare::place_group {block cells x y} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 4 * $site_width}]
  set left [expr {$x - $row_width / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height - $row_height}]
  set cursor $left
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $row_width} {
      set cursor $left
      incr row
    }
    $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
}

# Spare cells by group, from their names
proc spare::groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+)_([0-9]+)_} [$inst getName] -> region index]} {
      dict lappend groups [list $region $index] $inst
    }
  }
  return $groups
}

# Tie value of an input: one on NAND and AND inputs and on every OAI
# input, zero everywhere else. Each term of an AOI is then held inactive
# (low) and each OR term of an OAI active (high), so a patch can drop a
# term by leaving its inputs tied and still get a working gate.
proc spare::tie_high {master pin} {
  regexp {^(N?AND|OAI)} $master
}

proc spare::create {block sites} {
  set db [ord::get_db]
  set clock [[$block findBTerm clk_core] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach site $sites {
    lassign $site region index
    set prefix "spare_${region}_$index"

    set ties {}
    foreach {value cell pin} {0 TIELOx1 L 1 TIEHIx1 H} {
      set tie [odb::dbInst_create $block [$db findMaster ${cell}_$::spare_suffix] ${prefix}_[string tolower $cell]]
      set net [odb::dbNet_create $block ${prefix}_tie$value]
      [$tie findITerm $pin] connect $net
      $tie setDoNotTouch 1
      dict set ties $value $net
    }

    foreach {cell count} $::spare_group_cells {
      set master [$db findMaster ${cell}_$::spare_suffix]
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$number]
        if {[string match SDF* $cell]} {
          # No dont_touch on flops: the tree builder stops on one (ODB-0370).
          # SI and QN are left to the stitch.
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm D] connect [dict get $ties 0]
          continue
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            set pin [$mterm getName]
            [$inst findITerm $pin] connect [dict get $ties [spare::tie_high $cell $pin]]
          }
        }
        $inst setDoNotTouch 1
      }
    }
    # A dont_touch net takes no new connection, so this comes last.
    dict for {value net} $ties {
      $net setDoNotTouch 1
    }
  }
}

# SPARE_CELLS=0 builds the same layout without them. The chains are still
# stitched again, so the spare cells are the only difference.
if {!$::env(SPARE_CELLS)} {
  utl::info FLW 945 "spares: left out (SPARE_CELLS=0)"
  set ::scan_restitch 1
  source [file join [file dirname [info script]] scan_stitch.tcl]
  return
}

set block [ord::get_db_block]
set boxes [spare::macro_boxes $block]
set ::spare_density [spare::cell_density $block]
set sites {}
foreach site [spare::sites $block] {
  lassign $site region index x y
  lassign [spare::spot $block $boxes $x $y] x y
  lappend sites [list $region $index $x $y]
  dict incr ::spare_density [spare::bin $block $x $y] [expr {10 * [$block getDbUnitsPerMicron] ** 2}]
}
spare::create $block $sites

set groups [spare::groups $block]
set cell_count 0
set spare_flops {}
foreach site $sites {
  lassign $site region index x y
  set cells [dict get $groups [list $region $index]]
  spare::place_group $block $cells $x $y
  incr cell_count [llength $cells]
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend spare_flops $inst
    }
  }
  utl::info FLW 942 [format "spare group %s %d at %.1f %.1f um, %d cells" $region $index \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [llength $cells]]
}
utl::info FLW 943 "spares: [dict size $groups] groups, $cell_count cells, [llength $spare_flops] of them flops"

# The chains are stitched again in band order, the spare flops with the rest.
set ::scan_restitch 1
source [file join [file dirname [info script]] scan_stitch.tcl]
