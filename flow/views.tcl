# Hand-off views of the routed block, for the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# Sign-off's extraction of this corner
# The SDC places each port budget against the mean arrival of the built
# tree, so it is read after the parasitics, and the parasitics are read
# again after the SDC's output loads.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# Functional constraints without the driving cell of the inputs. A driving
# cell on the clock port would be counted into every arc of the timing model.
read_sdc $::env(RESULTS_DIR)/6_views.sdc
read_spef $::env(VIEWS_SPEF)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tdisp_engine.lef

  # The top's grid lands on the supply pins, so their layers are left free
  # of the whole-outline obstruction.
  set supply_layers {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set handle [open $views/tdisp_engine.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  foreach layer [lsort -unique $supply_layers] {
    regsub -all "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $obstructions "\n" obstructions
  }
  # Supply metal on those layers that is no pin, such as the landing pads
  # of the via stacks on M8, stays an obstruction shape by shape.
  set block [ord::get_db_block]
  set pads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin_boxes {}
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer ni $supply_layers} {
            continue
          }
          set covered 0
          foreach pin_box $pin_boxes {
            lassign $pin_box pin_layer px0 py0 px1 py1
            if {$pin_layer eq $layer && $px0 <= $x0 && $py0 <= $y0 && $px1 >= $x1 && $py1 >= $y1} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            dict set pads $layer [list $x0 $y0 $x1 $y1] 1
          }
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set pad_text ""
  dict for {layer boxes} $pads {
    append pad_text "    LAYER $layer ;\n"
    foreach box [dict keys $boxes] {
      append pad_text "      RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
    }
  }
  set end [string last "  END\n" $obstructions]
  set obstructions [string range $obstructions 0 $end-1]$pad_text[string range $obstructions $end end]

  set handle [open $views/tdisp_engine.lef w]
  puts -nonewline $handle [string range $text 0 $start-1]$obstructions
  close $handle
}

# Timing model
# The model carries the tree's own delay. The source latency belongs to the
# chip, so it is zero here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tdisp_engine_$corner $views/tdisp_engine_$corner.lib
