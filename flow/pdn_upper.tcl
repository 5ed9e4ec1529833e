# Via stacks, M8 straps and their vias, after the grid generator

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc ::inside {x y outline} {
  expr {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]}
}

# Stacks of the grid generator
# The generator's stacks put pads several cuts wide on every layer, and the
# rule deck wants a cut exactly as wide as a vertical layer above it and an
# M8 pad 1 um away from any strap. So the stacks are only read here, then
# every via and pad above M2 is taken away and drawn again below. Rails,
# M1 to M2 vias and M9 straps stay as the generator drew them.
set core_stacks {}
set macro_stacks {}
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
      set name [$via getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      if {[string match -nocase via2_3* $name] || [string match -nocase via23* $name]} {
        lappend core_stacks [list $net_name $x $y $cuts]
      } elseif {[string match -nocase via45* $name] || [string match -nocase via4_5* $name]} {
        foreach outline $macros {
          if {[::inside $x $y $outline]} {
            dict lappend macro_stacks [list [$outline xMin] [$outline yMin] $net_name $x] [list $y $cuts]
          }
        }
      }
      odb::dbSBox_destroy $box
      incr removed_shapes
    }
  }
}
utl::info FLW 965 "generator stacks: [llength $core_stacks] on rails, [dict size $macro_stacks] columns over macros, $removed_shapes shapes taken away"

# M9 pieces near a strap
# Where rows run between two macros, the generator adds an M9 strap of its
# own in the channel, 0.54 um from the next strap. M9 wants 1 um beside a
# strap, so the shorter of two such shapes goes, with its shape in the net's
# M9 pin (one pin of many shapes). The rails of the channel reach M9 through
# their M7 fingers and the M8 straps instead.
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

# M8 straps
# M8 wants 1 um between a strap and any other M8 shape, so the straps are
# 0.34 um wide, 1.01 um apart, and the core stacks end on M7. VDD straps lie
# on every fifth VDD rail, 2.7 um apart, and VSS straps 1.35 um above them.
# They stop at the macro halos, since the macros have no rails, and a piece
# that crosses no M9 strap of its net is left out. Like the M9 straps, they
# are pins of the block.
set m8 [$tech findLayer M8]
set strap_width [::um 0.34]
set strap_pitch [::um 2.7]
set net_offset [::um 1.35]
set halo [::um 1.08]

set rails {}
set straps9 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name eq "M2"} {
        dict set rails $net_name [expr {([$box yMin] + [$box yMax]) / 2}] 1
      } elseif {$name eq "M9"} {
        dict lappend straps9 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set blocked {}
foreach outline $macros {
  lappend blocked [list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
    [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
}

# Pieces of a strap from the core's west edge to its east edge, between
# the blocked boxes that it meets
proc ::strap_pieces {xmin xmax ylow yhigh blocked} {
  set cuts {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $ylow && $by0 < $yhigh} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set pieces {}
  set start $xmin
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $start} {
      lappend pieces [list $start $cx0]
    }
    if {$cx1 > $start} {
      set start $cx1
    }
  }
  if {$start < $xmax} {
    lappend pieces [list $start $xmax]
  }
  return $pieces
}

# V8 arrays: three rows at the stacks' 0.114 um pitch, as many columns as
# the M9 shape and the strap share with 20 nm to spare on each side
set v8_cut 0.04
set v8_margin 0.02
set vdd_rails [lsort -integer [dict keys [dict get $rails VDD]]]
set first [lindex $vdd_rails 0]
set strap_pieces {}
set strap_count 0
set via_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set centre [expr {$net_name eq "VDD" ? $first : $first + $net_offset}]
  for {} {$centre < [$core yMax]} {incr centre $strap_pitch} {
    if {![dict exists [dict get $rails $net_name] $centre]} {
      continue
    }
    set ylow [expr {$centre - $strap_width / 2}]
    set yhigh [expr {$centre + $strap_width / 2}]
    foreach piece [::strap_pieces [$core xMin] [$core xMax] $ylow $yhigh $blocked] {
      lassign $piece x0 x1
      set arrays {}
      foreach strap [dict get $straps9 $net_name] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $ylow || $sy1 < $yhigh} {
          continue
        }
        set shared [expr {(min($x1, $sx1) - max($x0, $sx0)) / double($dbu)}]
        set columns [expr {int(($shared - 2 * $v8_margin - $v8_cut) / 0.114 + 1e-6) + 1}]
        if {$columns >= 3} {
          lappend arrays [list [expr {(max($x0, $sx0) + min($x1, $sx1)) / 2}] $columns]
        }
      }
      if {[llength $arrays] == 0} {
        continue
      }
      odb::dbSBox_create $swire $m8 $x0 $ylow $x1 $yhigh STRIPE
      set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
      odb::dbBox_create $pin $m8 $x0 $ylow $x1 $yhigh
      $pin setPlacementStatus FIRM
      dict lappend strap_pieces $net_name [list $x0 $x1 $centre]
      incr strap_count
      foreach array $arrays {
        lassign $array x columns
        set rows_margin [expr {(0.34 - 3 * $v8_cut - 2 * (0.114 - $v8_cut)) / 2}]
        set via [::grid_via m8_strap_via_$columns M8 V8 M9 $v8_cut $v8_cut 3 $columns \
          $v8_margin $rows_margin $v8_margin $v8_margin]
        odb::dbSBox_create $swire $via $x $centre STRIPE
        incr via_count
      }
    }
  }
}
utl::info FLW 962 "M8 straps: $strap_count pieces, $via_count via arrays to M9"

# Stack levels
# Every cut of a stack gets a finger of its own on the vertical layers (M3,
# M5, M7), exactly as wide as the cut, because the deck wants that of each
# cut below a vertical layer. On M6 a pad spans two cuts, so that each V5 ends
# flush with a pad edge as the deck wants, and the V6 cuts sit at the pad
# ends. The cuts keep the generator's pitch of 0.114 um, and the M5 to M6
# level gets as many cuts as the others. The fingers are long enough for the
# technology's minimum area (M3 40 nm, M5 84 nm, M7 70 nm), which is larger
# than the deck's.
set stack_v2 [::grid_via stack_v2 M2 V2 M3 0.018 0.018 1 1 0 0 0 0.011]
set stack_v3 [::grid_via stack_v3 M3 V3 M4 0.018 0.024 1 1 0 0.008 0.011 0]
set stack_v4 [::grid_via stack_v4 M4 V4 M5 0.024 0.024 1 1 0.011 0 0 0.030]
set stack_v5 [::grid_via stack_v5 M5 V5 M6 0.024 0.032 1 1 0 0.026 0 0.011]
set stack_v6 [::grid_via stack_v6 M6 V6 M7 0.032 0.032 1 1 0 0.011 0 0.019]
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set parts [dict create stack_v2 $stack_v2 stack_v3 $stack_v3 stack_v4 $stack_v4 stack_v5 $stack_v5 \
  stack_v6 $stack_v6 m4 $m4 m6 $m6]

# Cut columns of a stack, and the V6 cuts at the ends of each M6 pad,
# where the M7 fingers run
proc ::stack_columns {x y cuts} {
  if {$cuts % 2} {
    utl::error FLW 967 "a stack of $cuts cuts at x [expr {$x / double([::um 1])}], y [expr {$y / double([::um 1])}] um, an even count wanted"
  }
  set pitch [::um 0.114]
  set columns {}
  for {set index 0} {$index < $cuts} {incr index} {
    lappend columns [expr {$x + round(($index - ($cuts - 1) / 2.0) * $pitch)}]
  }
  return $columns
}

proc ::stack_fingers {x y cuts} {
  set fingers {}
  foreach {left right} [::stack_columns $x $y $cuts] {
    lappend fingers [expr {$left + [::um 0.004]}] [expr {$right - [::um 0.004]}]
  }
  return $fingers
}

# Levels of one stack from the given layer up to its V6 cuts
proc ::draw_stack {parts swire x y cuts from} {
  set columns [::stack_columns $x $y $cuts]
  foreach column $columns {
    if {$from eq "M2"} {
      odb::dbSBox_create $swire [dict get $parts stack_v2] $column $y STRIPE
      odb::dbSBox_create $swire [dict get $parts stack_v3] $column $y STRIPE
    }
    odb::dbSBox_create $swire [dict get $parts stack_v4] $column $y STRIPE
    odb::dbSBox_create $swire [dict get $parts stack_v5] $column $y STRIPE
  }
  if {$from eq "M2"} {
    odb::dbSBox_create $swire [dict get $parts m4] [expr {[lindex $columns 0] - [::um 0.023]}] [expr {$y - [::um 0.012]}] \
      [expr {[lindex $columns end] + [::um 0.023]}] [expr {$y + [::um 0.012]}] STRIPE
  }
  foreach {left right} $columns {
    odb::dbSBox_create $swire [dict get $parts m6] [expr {$left - [::um 0.012]}] [expr {$y - [::um 0.027]}] \
      [expr {$right + [::um 0.012]}] [expr {$y + [::um 0.027]}] STRIPE
  }
  foreach finger [::stack_fingers $x $y $cuts] {
    odb::dbSBox_create $swire [dict get $parts stack_v6] $finger $y STRIPE
  }
}

# Core stacks and their M7 fingers
# M8 keeps only the straps, so the stacks of a column are joined on M7 by
# fingers that run the length of the column and meet each M8 strap of their
# net that crosses it, through three V7 cuts a finger. Macros and their
# halos break a column. A run of stacks that no strap of its net can reach
# (a few rows between two macros) is left out, since its rails are fed by
# the columns beside the macros.
set stack_v7 [::grid_via stack_v7_rows M7 V7 M8 0.032 0.032 3 1 0 0 0 0]
set columns {}
foreach stack $core_stacks {
  lassign $stack net_name x y cuts
  dict lappend columns [list $net_name $x $cuts] $y
}

proc ::column_blocked {blocked x0 x1 y0 y1} {
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 1
    }
  }
  return 0
}

set half [::um 0.016]
set drawn 0
set left_out 0
set finger_count 0
set v7_count 0
set fed {}
dict for {column ys} $columns {
  lassign $column net_name x cuts
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set fingers [::stack_fingers $x 0 $cuts]
  set x0 [expr {[lindex $fingers 0] - $half}]
  set x1 [expr {[lindex $fingers end] + $half}]

  # Runs of stacks not parted by a macro
  set runs {}
  set run {}
  foreach y [lsort -integer $ys] {
    if {[llength $run] && [::column_blocked $blocked $x0 $x1 [lindex $run end] $y]} {
      lappend runs $run
      set run {}
    }
    lappend run $y
  }
  lappend runs $run

  foreach run $runs {
    set low [lindex $run 0]
    set high [lindex $run end]
    set crossing {}
    set nearest ""
    foreach piece [dict get $strap_pieces $net_name] {
      lassign $piece px0 px1 centre
      if {$px0 > $x0 || $px1 < $x1} {
        continue
      }
      if {$centre >= $low && $centre <= $high} {
        lappend crossing $centre
      } elseif {![::column_blocked $blocked $x0 $x1 [expr {min($centre, $low)}] [expr {max($centre, $high)}]]} {
        set distance [expr {$centre < $low ? $low - $centre : $centre - $high}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $centre $distance]
        }
      }
    }
    if {[llength $crossing] == 0 && $nearest ne ""} {
      set crossing [list [lindex $nearest 0]]
    }
    if {[llength $crossing] == 0} {
      incr left_out [llength $run]
      continue
    }
    foreach y $run {
      ::draw_stack $parts $swire $x $y $cuts M2
      dict set fed $net_name $y $x 1
      incr drawn
    }
    set crossing [lsort -integer $crossing]
    set bottom [expr {min($low - [::um 0.027], [lindex $crossing 0] - [::um 0.141])}]
    set top [expr {max($high + [::um 0.027], [lindex $crossing end] + [::um 0.141])}]
    foreach finger [::stack_fingers $x 0 $cuts] {
      odb::dbSBox_create $swire $m7 [expr {$finger - $half}] $bottom [expr {$finger + $half}] $top STRIPE
      incr finger_count
      foreach centre $crossing {
        odb::dbSBox_create $swire $stack_v7 $finger $centre STRIPE
        incr v7_count
      }
    }
  }
}
utl::info FLW 964 "core stacks: $drawn drawn, $left_out left out, $finger_count M7 fingers, $v7_count V7 arrays to the straps"

# Every piece of rail must keep a stack
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found 0
      if {[dict exists $fed $net_name $y]} {
        foreach x [dict keys [dict get $fed $net_name $y]] {
          if {$x >= [$box xMin] && $x <= [$box xMax]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        utl::error FLW 968 "$net_name rail at y [expr {$y / double($dbu)}] um, x [expr {[$box xMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] um, has no stack"
      }
    }
  }
}

# Stacks over the macros
# Each macro's M4 supply pins are one pin per net, joined inside the macro.
# Every stack's M6 pads close the M6 tracks beside them across the macro,
# and M6 is the only horizontal layer over the macros, where the shadow
# read data, the snapshot copy and the payload cross the east shadow stack.
# So only every fourth stack along an M9 strap goes above M5. Below that,
# each M4 pin stripe under the strap gets its V4 cuts, and M5 fingers run
# the length of the column and join them to the stacks that are kept.
# Over a macro the stack ends on an M8 pad 80 nm high, which M8 wants of a
# pad this long, with V7 cuts at its two ends flush with the pad. Its V8
# cuts are 0.1 um apart, closer than the stack's pitch, so that as many
# fit in the pad. A stack of an odd number of cuts loses one, and a single
# cut at a macro's edge is left out.
set keep_every 4
set stack_v7_pad [::grid_via stack_v7 M7 V7 M8 0.032 0.032 1 1 0 0.011 0 0.024]
set m5 [$tech findLayer M5]
set m8_pad_half [::um 0.04]
set kept 0
set removed 0
set left_out 0
dict for {column rows} $macro_stacks {
  lassign $column mx my net_name x
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set rows [lsort -integer -index 0 $rows]
  set column_cuts 0
  foreach row $rows {
    set column_cuts [expr {max($column_cuts, [lindex $row 1] - [lindex $row 1] % 2)}]
  }
  if {$column_cuts == 0} {
    incr left_out [llength $rows]
    continue
  }
  set columns [::stack_columns $x 0 $column_cuts]
  set index 0
  set low ""
  foreach row $rows {
    lassign $row y cuts
    if {$cuts - $cuts % 2 != $column_cuts} {
      incr left_out
      incr index
      continue
    }
    if {$low eq ""} {
      set low $y
    }
    set high $y
    if {$index % $keep_every != 0} {
      foreach cut $columns {
        odb::dbSBox_create $swire $stack_v4 $cut $y STRIPE
      }
      incr removed
      incr index
      continue
    }
    incr index
    incr kept
    ::draw_stack $parts $swire $x $y $column_cuts M4
    set fingers [::stack_fingers $x $y $column_cuts]
    foreach finger $fingers {
      odb::dbSBox_create $swire $stack_v7_pad $finger $y STRIPE
    }
    odb::dbSBox_create $swire $m8 [expr {[lindex $fingers 0] - [::um 0.016]}] [expr {$y - $m8_pad_half}] \
      [expr {[lindex $fingers end] + [::um 0.016]}] [expr {$y + $m8_pad_half}] STRIPE
    set pad_via [::grid_via m8_pad_via_$column_cuts M8 V8 M9 0.04 0.04 1 $column_cuts 0 0.02 0.02 0.02 0.1]
    odb::dbSBox_create $swire $pad_via $x $y STRIPE
  }
  foreach cut $columns {
    odb::dbSBox_create $swire $m5 [expr {$cut - [::um 0.012]}] [expr {$low - [::um 0.042]}] \
      [expr {$cut + [::um 0.012]}] [expr {$high + [::um 0.042]}] STRIPE
  }
}
utl::info FLW 960 "macro via stacks: $kept kept to M9, $removed ending on M5, $left_out left out"
