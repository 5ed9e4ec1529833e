# Metal-only change on the spare cells of release 1.4: none yet
#
# Sourced by the metal-only mode (flow/eco_metal.tcl), which gives the
# commands spare, connect, net_of and disconnect and checks every touched
# net afterwards. Release 1.3's mapping onto release 1.2's layout is in the
# history (tag v1.3); its function is now in rtl/. The helpers below serve
# the next change.

# Helpers

proc short_name {inst} {
  regsub {\$.*$} [lindex [split $inst /] end] {} name
  regsub -all {[][]} $name _ name
  return [string trimright $name _]
}

# Functional input pins on a net, as {instance pin} pairs. Scan inputs stay
# where they are, since the chains run through every flop's QN.
proc functional_loads {net_name} {
  set loads {}
  foreach iterm [[::eco_metal::net $net_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SI SE}} {
      lappend loads [list [string map {\\ {}} [[$iterm getInst] getName]] $pin]
    }
  }
  return $loads
}

# The cell that drives a net
proc driver_of {net_name} {
  foreach iterm [[::eco_metal::net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  error "no cell drives $net_name"
}

# Inverter loads of a net, such as the one that gives a flop's true value
proc inverter_on {net_name} {
  foreach load [functional_loads $net_name] {
    lassign $load inst pin
    if {[string match INV* [[[::eco_metal::inst $inst] getMaster] getName]]} {
      return $inst
    }
  }
  error "no inverter on $net_name"
}

# True when a load of an instance's output reaches a flop whose name
# matches pattern within depth gates
proc reaches {inst pattern depth} {
  set queue [list [list [::eco_metal::inst $inst] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item cell level
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[string match $pattern [string map {\\ {}} [$next getName]]]} {
          return 1
        }
        if {$level < $depth && ![string match SDF* [[$next getMaster] getName]]} {
          lappend queue [list $next [expr {$level + 1}]]
        }
      }
    }
  }
  return 0
}
