# New and changed nets of a metal-only ECO, on routed wires

namespace eval eco_metal_nets {}

proc eco_metal_nets::last_number {text pattern} {
  if {![regexp $pattern $text -> numbers]} {
    return ""
  }
  lindex [regexp -all -inline {[0-9.]+} $numbers] end
}

proc eco_metal_nets::worst_slew {pins scene} {
  set worst ""
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $scene -digits 1 $pin]
    foreach value [regexp -all -inline {:([-0-9.]+)} $text] {
      if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

proc eco_metal_nets::slack {net delay corner} {
  set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# One line a net: driver, loads, routed length, capacitance and slew at SS,
# setup slack at SS and hold slack at FF through the net
proc eco_metal_nets::report {names path source} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "# parasitics: $source"
  puts $out [format "%-24s %-36s %-20s %5s %9s %7s %7s %8s %8s  %s" net driver cell loads length_um cap_fF \
    slew_ps setup_ps hold_ps first_load]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 994 "metal-only ECO: no net $name to report"
    }
    set driver "-"
    set cell "-"
    set loads {}
    foreach iterm [$net getITerms] {
      set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
        set cell [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]

    set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    if {$sta_net eq "" || [llength $loads] == 0} {
      set cap "-"
      set slew "-"
      set setup "-"
      set hold "-"
    } else {
      with_output_to_variable text [list report_net -corner slow -digits 3 [get_full_name $sta_net]]
      set cap [last_number $text {Total capacitance: *([-0-9.]+(?:-[0-9.]+)?)}]
      set load_pins [get_pins -quiet [lmap load $loads {expr {[string first / $load] < 0 ? [continue] : $load}}]]
      set slew [worst_slew $load_pins slow]
      set setup [slack $sta_net max slow]
      set hold [slack $sta_net min fast]
    }
    puts $out [format "%-24s %-36s %-20s %5d %9.1f %7s %7s %8s %8s  %s" [string map {\\ {}} $name] $driver $cell \
      [llength $loads] $length $cap $slew $setup $hold [lindex $loads 0]]
  }
  close $out
}

# On its own, the report reads the metal variant and sign-off's parasitics
# of it, one file a corner.
if {[info exists ::env(ECO_NETS_PARASITICS)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 6_1_fill.sdc
  foreach {corner file} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner $::env(ECO_NETS_PARASITICS)/$file
  }
  set list [open $::env(REPORTS_DIR)/7_eco_metal_nets.txt]
  set names [split [string trim [read $list]] \n]
  close $list
  eco_metal_nets::report $names $::env(REPORTS_DIR)/7_eco_metal_nets_signoff.rpt "sign-off, $::env(ECO_NETS_PARASITICS)"
}
