# Via stacks, M8 straps and their vias, after the grid generator

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc ::um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc ::sbox_via {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# A via of our own, drawn as rectangles and centred on its cut array. The
# kit has no via rule to generate vias between M2 and M5.
proc ::grid_via {name bottom cut top cut_x cut_y rows cols bottom_x bottom_y top_x top_y {pitch 0.114}} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  set step [::um $pitch]
  set width [::um $cut_x]
  set height [::um $cut_y]
  set span_x [expr {($cols - 1) * $step + $width}]
  set span_y [expr {($rows - 1) * $step + $height}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $cols} {incr col} {
      set x [expr {-$span_x / 2 + $col * $step}]
      set y [expr {-$span_y / 2 + $row * $step}]
      odb::dbBox_create $via [$tech findLayer $cut] $x $y [expr {$x + $width}] [expr {$y + $height}]
    }
  }
  foreach {layer margin_x margin_y} [list $bottom $bottom_x $bottom_y $top $top_x $top_y] {
    set half_x [expr {$span_x / 2 + [::um $margin_x]}]
    set half_y [expr {$span_y / 2 + [::um $margin_y]}]
    odb::dbBox_create $via [$tech findLayer $layer] [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
  }
  return $via
}

# Stacks of the grid generator
# The generator's stacks put pads several cuts wide on every layer, and the
# rule deck wants a cut exactly as wide as a vertical layer above it. So
# every via and pad above M2 is taken away and drawn again below. Rails, M1
# to M2 vias and M9 straps stay as the generator drew them.
set removed_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level >= 3 && $level <= 8} {
          odb::dbSBox_destroy $box
          incr removed_shapes
        }
        continue
      }
      set via [::sbox_via $box]
      if {[[$via getBottomLayer] getRoutingLevel] < 2} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed_shapes
    }
  }
}
utl::info FLW 965 "generator stacks and pads: $removed_shapes shapes taken away"

# M9 pieces near a strap
# Where rows run between two macros, the generator adds an M9 strap of its
# own in the channel, 0.54 um from the next strap. M9 wants 1 um beside a
# strap, so the shorter of two such shapes goes, with its shape in the net's
# M9 pin (one pin of many shapes). The rails of the channel are fed by the
# stacks under the straps beside it.
set m9_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_shapes [list $net_name $box]
      }
    }
  }
}
set m9_spacing [::um 1.0]
set doomed {}
foreach first $m9_shapes {
  lassign $first first_net first_box
  foreach second $m9_shapes {
    lassign $second second_net second_box
    if {$first_box eq $second_box || [$first_box getDY] > [$second_box getDY]} {
      continue
    }
    set gap [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]
    if {$gap < $m9_spacing && [$first_box yMax] > [$second_box yMin] && [$first_box yMin] < [$second_box yMax]} {
      dict set doomed $first_box $first_net
    }
  }
}
dict for {box net_name} $doomed {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] eq $rect} {
          if {[llength [$bpin getBoxes]] > 1} {
            odb::dbBox_destroy $pin_box
          } else {
            odb::dbBPin_destroy $bpin
          }
          break
        }
      }
    }
  }
  utl::info FLW 966 "$net_name M9 at x [expr {[$box xMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] um taken away, closer than 1 um to a strap"
  odb::dbSBox_destroy $box
}

# M9 straps and the M8 straps under them
# Each M9 strap gets an M8 strap under it, 0.822 um wide and centred on it,
# so VDD and VSS straps stand 2.418 um apart on M8 (drawn last, below). M8
# runs east-west in the kit, and the deck passes a V7 only where one of its
# west or east edges lies on an M8 edge. On these north-south straps that is
# the long edge, so each stack puts its V7 cuts on the M7 plates whose
# outer ends line up with the strap's edges. Like the M9 straps, the M8
# straps are pins of the block.
set m8 [$tech findLayer M8]
set m8_half [::um 0.411]
set straps {}
set ::strap_rows {}
set ::strap_ends {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $centre]
        dict set ::strap_ends $centre [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# Stack parts
# Every cut below M6 gets a finger of its own on M3 and M5, exactly as wide
# as the cut, because the deck wants that of each cut below a vertical
# layer. On M6 a pad spans two cuts, so that each V5 ends flush with a pad
# end, and the V6 cuts sit 11 nm inside the pad ends. The cuts keep the
# generator's pitch of 0.114 um, except where a pad end holds a V6 (below). The fingers are long enough for the technology's
# minimum area (M3 40 nm, M5 84 nm).
set stack_v2 [::grid_via stack_v2 M2 V2 M3 0.018 0.018 1 1 0 0 0 0.011]
set stack_v3 [::grid_via stack_v3 M3 V3 M4 0.018 0.024 1 1 0 0.008 0.011 0]
set stack_v4 [::grid_via stack_v4 M4 V4 M5 0.024 0.024 1 1 0.011 0 0 0.030]
set stack_v5 [::grid_via stack_v5 M5 V5 M6 0.024 0.032 1 1 0 0.026 0 0.011]
set stack_v6 [::grid_via stack_v6 M6 V6 M7 0.032 0.032 1 1 0 0.011 0 0.019]
set stack_v5_thin [::grid_via stack_v5_thin M5 V5 M6 0.024 0.032 1 1 0 0.026 0 0]
set stack_v6_thin [::grid_via stack_v6_thin M6 V6 M7 0.032 0.032 1 1 0.011 0 0 0.019]
set stack_v7 [::grid_via stack_v7_edge M7 V7 M8 0.032 0.032 4 1 0 0.011 0 0]
set strap_v8 [::grid_via strap_v8 M8 V8 M9 0.04 0.04 3 5 0.049 0.02 0.152 0.02]
set parts [dict create stack_v2 $stack_v2 stack_v3 $stack_v3 stack_v4 $stack_v4 stack_v5 $stack_v5 \
  stack_v6 $stack_v6 stack_v5_thin $stack_v5_thin stack_v6_thin $stack_v6_thin stack_v7 $stack_v7 strap_v8 $strap_v8 \
  m4 [$tech findLayer M4] m5 [$tech findLayer M5] m6 [$tech findLayer M6] m7 [$tech findLayer M7]]

# Cut columns, as offsets from the strap centre. The outer pad ends meet
# the M8 strap's edges (0.399 + 0.012 = 0.411 um). Over the macros two
# pads on each side share one M7 plate, and the core, which draws far less
# current, has the outer pad on each side only.
set macro_columns {-0.399 -0.285 -0.171 -0.057 0.057 0.171 0.285 0.399}
set core_columns {-0.399 -0.285 0.285 0.399}

# M6 pads sit on an M6 track. A pad 54 nm high is wide metal in the
# technology's spacing table, which wants 72 nm to a wire, so it closes its
# own track and one on each side. Over the macros M6 is the only horizontal
# layer, and over the east shadow stack, where it carries the crossing wires
# in every gcell row, that put global routing over capacity. Over every
# macro the pads are therefore as high as an M6 wire (32 nm), like the M6 of
# the kit's own VIA56 and VIA67, and close their own track only. With no M6 above or below a cut,
# V6 then takes its 11 nm of M6 at both ends instead, so a pad end that
# holds a V6 reaches 11 nm past it, and the V5 there moves 11 nm out with it
# to stay flush with the pad end; the M7 plates, V6, V7 and the M8 straps
# stay where they were. The deck's coded check for V5.M6.AUX.2 passes a V5
# only with M6 beyond both its horizontal edges, which a pad of wire height
# does not give (nor does the kit's VIA56), so the core, where M2 and M4 run
# horizontal too and M6 is little used, keeps the 54 nm pads that pass it.
# The M5 fingers take up the step from the rail or the macro stripe.
set ::pad_half [::um 0.027]
set ::thin_pad_half [::um 0.016]
set ::v6_reach 0.011
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
proc ::pad_row {y origin step} {
  expr {$origin + round(double($y - $origin) / $step) * $step}
}

# Cut columns as drawn below M6: under thin pads, on each side of the strap
# centre the pad ends at the ends of the M7 plate hold a V6, and the column
# there moves out by the V6's enclosure.
proc ::pad_columns {columns thin} {
  if {!$thin} {
    return $columns
  }
  set plate_ends {}
  foreach {left right} $columns {
    set west [expr {$left < 0}]
    if {[dict exists $plate_ends $west]} {
      lassign [dict get $plate_ends $west] low high
      dict set plate_ends $west [list [expr {min($low, $left)}] [expr {max($high, $right)}]]
    } else {
      dict set plate_ends $west [list $left $right]
    }
  }
  set shifted {}
  foreach {left right} $columns {
    lassign [dict get $plate_ends [expr {$left < 0}]] low high
    lappend shifted [expr {$left == $low ? $left - $::v6_reach : $left}] [expr {$right == $high ? $right + $::v6_reach : $right}]
  }
  return $shifted
}

# Upper levels of one stack: V5 at the pad row, two-cut M6 pads with V5 at
# both ends, and over the pads on each side of the strap centre one M7
# plate. The deck wants a V6 flush with an end of the M7 above it, so a
# plate takes the V6 at its two ends only, and a column of V7 cuts along the
# M8 strap's edge. The V8 array stays inside the M9 strap, so that at the
# core's edges no M9 metal is left outside the M9 pins.
proc ::draw_upper {parts swire centre row columns thin} {
  dict lappend ::strap_rows $centre $row
  set edge [::um 0.411]
  set plate_half [::um 0.198]
  set v5 [dict get $parts [expr {$thin ? "stack_v5_thin" : "stack_v5"}]]
  set v6 [dict get $parts [expr {$thin ? "stack_v6_thin" : "stack_v6"}]]
  set pad_half [expr {$thin ? $::thin_pad_half : $::pad_half}]
  foreach offset [::pad_columns $columns $thin] {
    odb::dbSBox_create $swire $v5 [expr {$centre + [::um $offset]}] $row STRIPE
  }
  foreach {left right} [::pad_columns $columns $thin] {
    set x0 [expr {$centre + [::um $left] - [::um 0.012]}]
    set x1 [expr {$centre + [::um $right] + [::um 0.012]}]
    odb::dbSBox_create $swire [dict get $parts m6] $x0 [expr {$row - $pad_half}] $x1 [expr {$row + $pad_half}] STRIPE
  }
  set sides {}
  foreach {left right} $columns {
    set x0 [expr {$centre + [::um $left] - [::um 0.012]}]
    set x1 [expr {$centre + [::um $right] + [::um 0.012]}]
    dict lappend sides [expr {$left < 0}] $x0 $x1
  }
  dict for {west xs} $sides {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    odb::dbSBox_create $swire [dict get $parts m7] $x0 [expr {$row - $plate_half}] $x1 [expr {$row + $plate_half}] STRIPE
    odb::dbSBox_create $swire $v6 [expr {$x0 + [::um 0.016]}] $row STRIPE
    odb::dbSBox_create $swire $v6 [expr {$x1 - [::um 0.016]}] $row STRIPE
    set outer [expr {$west ? $x0 + [::um 0.016] : $x1 - [::um 0.016]}]
    if {abs($outer - $centre) + [::um 0.016] == $edge} {
      odb::dbSBox_create $swire [dict get $parts stack_v7] $outer $row STRIPE
    }
  }
  lassign [dict get $::strap_ends $centre] low high
  set v8_half [::um 0.154]
  set v8_row [expr {min(max($row, $low + $v8_half), $high - $v8_half)}]
  odb::dbSBox_create $swire [dict get $parts strap_v8] $centre $v8_row STRIPE
}

# An M5 finger from each cut's V4 to its V5
proc ::draw_m5 {parts swire x low high} {
  odb::dbSBox_create $swire [dict get $parts m5] [expr {$x - [::um 0.012]}] [expr {$low - [::um 0.042]}] \
    [expr {$x + [::um 0.012]}] [expr {$high + [::um 0.042]}] STRIPE
}

# Rail pieces
set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        dict lappend rails [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Core stacks
# Every crossing of a rail with an M9 strap of its net gets a stack from M2
# to the M8 strap. Where a rail ends under a strap, only the pairs of
# columns that the rail reaches with 5 nm to spare are drawn.
set drawn 0
set half_pairs 0
set fed {}
dict for {key spans} $rails {
  lassign $key net_name y
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set row [::pad_row $y $m6_origin $m6_step]
  foreach span $spans {
    lassign $span rx0 rx1
    foreach strap [dict get $straps $net_name] {
      set centre [lindex $strap 4]
      set columns {}
      foreach {left right} $core_columns {
        if {$centre + [::um $left] - [::um 0.014] >= $rx0 && $centre + [::um $right] + [::um 0.014] <= $rx1} {
          lappend columns $left $right
        }
      }
      if {[llength $columns] == 0} {
        continue
      }
      if {[llength $columns] < [llength $core_columns]} {
        incr half_pairs
      }
      foreach {left right} $columns {
        set left [expr {$centre + [::um $left]}]
        set right [expr {$centre + [::um $right]}]
        foreach column [list $left $right] {
          odb::dbSBox_create $swire $stack_v2 $column $y STRIPE
          odb::dbSBox_create $swire $stack_v3 $column $y STRIPE
          odb::dbSBox_create $swire $stack_v4 $column $y STRIPE
          ::draw_m5 $parts $swire $column [expr {min($y, $row)}] [expr {max($y, $row)}]
        }
        odb::dbSBox_create $swire [dict get $parts m4] [expr {$left - [::um 0.023]}] [expr {$y - [::um 0.012]}] \
          [expr {$right + [::um 0.023]}] [expr {$y + [::um 0.012]}] STRIPE
      }
      ::draw_upper $parts $swire $centre $row $columns 0
      dict set fed [list $net_name $y $rx0 $rx1] 1
      incr drawn
    }
  }
}
utl::info FLW 964 "core stacks: $drawn drawn from M2 to the M8 straps, $half_pairs of them with one pair of columns at a rail end"

# Every piece of rail must keep a stack
dict for {key spans} $rails {
  lassign $key net_name y
  foreach span $spans {
    lassign $span rx0 rx1
    if {![dict exists $fed [list $net_name $y $rx0 $rx1]]} {
      utl::error FLW 968 "$net_name rail at y [expr {$y / double($dbu)}] um, x [expr {$rx0 / double($dbu)}] to [expr {$rx1 / double($dbu)}] um, has no stack"
    }
  }
}

# Stacks over the macros
# Each macro's M4 supply pins are one pin per net, joined inside the macro.
# Every stack's M6 pad row closes an M6 track across the macro, and M6 is
# the only horizontal layer over the macros. So three neighbouring stripes of a
# net (0.768 um apart) share one stack: the middle stripe lands on all
# eight columns and the outer ones on four each, and M5 fingers join them
# to the pad row near the middle stripe. A strap takes the
# stripes that its columns lie on with 11 nm to spare.
set stripes_per_stack 3
set stripe_pitch [::um 0.768]
set reach [expr {[::um 0.411] + [::um $::v6_reach] + [::um 0.011]}]
set stacks 0
set stripes 0
set shared 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    utl::error FLW 971 "[$inst getName] is placed $orient; its stripes are read for R0 and MY only"
  }
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} || $net_name ni {VDD VSS}} {
      continue
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]

    # A macro's VSS stripes lie 0.384 um below its VDD stripes. The pad rows
    # of the two nets move up to 0.128 um towards each other, onto the
    # track nearest that point on the middle stripe's side, so that the
    # rows of both nets tend to fall in the same gcell rows and leave those
    # between them whole. The outer M5 fingers then reach at most 0.98 um.
    set row_shift [expr {$net_name eq "VSS" ? [::um 0.128] : -[::um 0.128]}]

    # Stripes in block coordinates
    set spans {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$orient eq "R0"} {
          set x0 [expr {$origin_x + [$box xMin]}]
          set x1 [expr {$origin_x + [$box xMax]}]
        } else {
          set x0 [expr {$origin_x + [$master getWidth] - [$box xMax]}]
          set x1 [expr {$origin_x + [$master getWidth] - [$box xMin]}]
        }
        lappend spans [list [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}] $x0 $x1]
      }
    }

    # Straps that cover the stripes with all eight columns
    set columns {}
    foreach strap [dict get $straps $net_name] {
      set centre [lindex $strap 4]
      set ys {}
      foreach span $spans {
        lassign $span y x0 x1
        if {$centre - $reach >= $x0 && $centre + $reach <= $x1} {
          lappend ys $y
        }
      }
      if {[llength $ys]} {
        lappend columns [list $centre [lsort -integer $ys]]
      }
    }
    set columns [lsort -integer -index 0 $columns]

    foreach column $columns {
      lassign $column centre ys

      # Neighbouring stripes in groups
      set groups {}
      set group {}
      foreach y $ys {
        if {[llength $group] == $stripes_per_stack
            || ([llength $group] && $y - [lindex $group end] != $stripe_pitch)} {
          lappend groups $group
          set group {}
        }
        lappend group $y
      }
      lappend groups $group

      # Where two or more straps of the net cross the macro, each keeps
      # every other group and its neighbours the others, so that every
      # stripe keeps one stack and the M6 pads over the macro are halved
      if {[llength $columns] > 1} {
        set phase [expr {[lsearch -exact $columns $column] % 2}]
        set index 0
        set kept {}
        foreach group $groups {
          if {$index % 2 == $phase} {
            lappend kept $group
          }
          incr index
        }
        set groups $kept
        incr shared
      }

      foreach group $groups {
        set low [lindex $group 0]
        set high [lindex $group end]
        set middle [expr {($low + $high) / 2}]
        set row [::pad_row [expr {$middle + $row_shift}] $m6_origin $m6_step]
        if {abs($row - $middle) > abs($row_shift)} {
          set row [expr {$row - ($row_shift > 0 ? $m6_step : -$m6_step)}]
        }
        set index 0
        foreach offset [::pad_columns $macro_columns 1] {
          set x [expr {$centre + [::um $offset]}]
          set landings $group
          if {[llength $group] == 3} {
            set landings [lsort -integer [list [lindex $group 1] [lindex $group [expr {$index % 2 ? 2 : 0}]]]]
          }
          foreach y $landings {
            odb::dbSBox_create $swire $stack_v4 $x $y STRIPE
          }
          ::draw_m5 $parts $swire $x [expr {min([lindex $landings 0], $row)}] [expr {max([lindex $landings end], $row)}]
          incr index
        }
        ::draw_upper $parts $swire $centre $row $macro_columns 1
        incr stacks
        incr stripes [llength $group]
      }
    }
  }
}
utl::info FLW 960 "macro via stacks: $stacks to the M8 straps from $stripes stripes, $shared strap columns sharing their stripes with another"

# M8 straps, drawn last because a stack on the rail at a core edge puts
# V7 and V8 metal up to 0.187 um past the end of its M9 strap, and the
# strap must cover it
set m8_reach [::um 0.187]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach strap [dict get $straps $net_name] {
    lassign $strap sx0 y0 sx1 y1 centre
    if {[dict exists $::strap_rows $centre]} {
      set rows [lsort -integer [dict get $::strap_rows $centre]]
      set y0 [expr {min($y0, [lindex $rows 0] - $m8_reach)}]
      set y1 [expr {max($y1, [lindex $rows end] + $m8_reach)}]
    }
    odb::dbSBox_create $swire $m8 [expr {$centre - $m8_half}] $y0 [expr {$centre + $m8_half}] $y1 STRIPE
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $m8 [expr {$centre - $m8_half}] $y0 [expr {$centre + $m8_half}] $y1
    $pin setPlacementStatus FIRM
  }
}
utl::info FLW 962 "M8 straps: [llength [dict get $straps VDD]] VDD, [llength [dict get $straps VSS]] VSS"
