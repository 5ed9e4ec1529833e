# Release 1.3 on the spare cells of release 1.2, in metal alone
#
# Sourced by the metal-only mode (flow/eco_metal.tcl), which gives the
# commands spare, connect, net_of and disconnect and checks every touched
# net afterwards. Each AND is an inverter and a NOR2, each OR a NOR and an
# inverter, so only the spare NAND, NOR, AOI and inverters are taken.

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

# A flop's next state cleared by the next state of its domain's reset, so
# that a ready or valid falls at the edge where the reset asserts. The
# gates take the spares nearest to the flop.
proc clear_with_reset {row flop reset_next} {
  set name [short_name $flop]
  set d [net_of $flop D]
  spare ${row}_${name}_inv INVx1 $flop [list A $d Y eco_${name}_d_n]
  spare ${row}_${name}_nor NOR2x1 $flop [list A eco_${name}_d_n B $reset_next Y eco_${name}_d]
  connect $flop D eco_${name}_d
}

# Row 22, AXI port
# The AXI reset's next state is the inverted second stage of its
# synchroniser, which is the D input of the reset flop.
set axi_rst_next [net_of {u_reset_ctrl/u_axi_sync/rst$_DFF_P_} D]
foreach flop {
  {u_axi_port/axi_awready$_DFF_P_}
  {u_axi_port/axi_wready$_DFF_P_}
  {u_axi_port/axi_bvalid$_DFF_P_}
  {u_axi_port/axi_arready$_DFF_P_}
  {u_axi_port/axi_rvalid$_DFF_P_}
} {
  clear_with_reset row22 $flop $axi_rst_next
}

# Row 23, west, entropy and message ports
set core_rst_next [net_of {u_reset_ctrl/core_rst$_DFFE_PP_} D]
set msg_rst_next [net_of {u_reset_ctrl/u_msg_sync/rst$_DFF_P_} D]
clear_with_reset row23 {u_checker/west_ready$_DFFE_PP_} $core_rst_next
clear_with_reset row23 {u_responder/u_nonce_pool/rng_ready$_DFF_P_} $core_rst_next
clear_with_reset row23 {u_responder/u_message_port/req_ready$_DFF_P_} $msg_rst_next
clear_with_reset row23 {u_responder/u_message_port/rsp_valid$_DFFE_PP_} $msg_rst_next

# Row 20, message drop into the commit engine
# Synthesis already builds the inverted drop as one AND4 of the inverted
# msg_rst_core and the three request FIFO holds. A NAND2 of it and the
# inverted lock_abort gives lock_abort or drop, which replaces lock_abort at
# the commit engine's phase logic.
set drop_inputs [list \
  [net_of {u_reset_ctrl/u_msg_rst_core/stage2$_DFF_P_} QN] \
  [net_of {u_responder/u_request_fifo/flush_ack$_DFF_P_} QN] \
  [net_of {u_responder/u_request_fifo/rd_request$_DFF_P_} QN] \
  [net_of {u_responder/u_request_fifo/u_flush_req/stage2$_DFF_P_} QN]]
set drop_gate ""
foreach load [functional_loads [lindex $drop_inputs 0]] {
  set inst [lindex $load 0]
  set inputs {}
  foreach iterm [[::eco_metal::inst $inst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [string map {\\ {}} [[$iterm getNet] getName]]
    }
  }
  if {[lsort $inputs] eq [lsort $drop_inputs]} {
    set drop_gate $inst
  }
}
if {$drop_gate eq ""} {
  error "no gate joins the four drop terms"
}
set drop_n [net_of $drop_gate Y]

set lock_abort_n [net_of {u_responder/lock_abort$_DFFE_PP_} QN]
set lock_abort [net_of [inverter_on $lock_abort_n] Y]
set commit_loads {}
foreach load [functional_loads $lock_abort] {
  if {[reaches [lindex $load 0] {u_checker/u_commit/phase*} 3]} {
    lappend commit_loads $load
  }
}
if {[llength $commit_loads] == 0} {
  error "lock_abort reaches no commit phase flop"
}
spare row20_abort NAND2x1 [lindex $commit_loads 0 0] [list A $lock_abort_n B $drop_n Y eco_commit_abort]
foreach load $commit_loads {
  connect {*}$load eco_commit_abort
}

# Row 19, register writes held behind a request
# The hold window is responder steps 1 to 11, decoded next to the step
# flops from their QN outputs. With s the step,
# hold = !s4 & (s3 ? !s2 : (s2 | s1 | s0)).
foreach bit {0 1 2 3 4} {
  set step_n($bit) [net_of "u_responder/step\[$bit\]\$_DFFE_PP_" QN]
}
set near_step {u_responder/step[3]$_DFFE_PP_}
spare row19_low_steps NAND3x1 $near_step [list A $step_n(2) B $step_n(1) C $step_n(0) Y eco_step_low_any]
spare row19_step3 INVx1 $near_step [list A $step_n(3) Y eco_step3]
spare row19_window_n AOI22x1 $near_step \
  [list A1 $step_n(3) A2 eco_step_low_any B1 eco_step3 B2 $step_n(2) Y eco_hold_window_n]
spare row19_step4 INVx1 $near_step [list A $step_n(4) Y eco_step4]
spare row19_hold NOR2x1 $near_step [list A eco_step4 B eco_hold_window_n Y eco_map_hold]

# In the register file a write goes ahead only outside the window, and a
# taken write stays taken while the window lasts. A reset of the core or the
# AXI side still clears it. That condition (the register file's block) is
# already inverted at the B input of the gate that drives the taken flop.
set taken {u_reg_file/write_taken$_DFF_P_}
set taken_n [net_of $taken QN]
set taken_d [net_of $taken D]
set not_block [net_of [driver_of $taken_d] B]
set block_inverter [driver_of $not_block]
if {![string match INV* [[[::eco_metal::inst $block_inverter] getMaster] getName]]} {
  error "$not_block is not driven by an inverter"
}
set block [net_of $block_inverter A]
set taken_loads [functional_loads $taken_n]
spare row19_hold_n INVx1 $taken [list A eco_map_hold Y eco_map_hold_n]
spare row19_go NOR2x1 $taken [list A $taken_n B eco_map_hold Y eco_write_go]
spare row19_go_n INVx1 $taken [list A eco_write_go Y eco_write_go_n]
foreach load $taken_loads {
  connect {*}$load eco_write_go_n
}
spare row19_stay NOR3x1 $taken [list A $taken_n B eco_map_hold_n C $block Y eco_write_stay]
spare row19_taken_n NOR2x1 $taken [list A $taken_d B eco_write_stay Y eco_write_taken_d_n]
spare row19_taken INVx1 $taken [list A eco_write_taken_d_n Y eco_write_taken_d]
connect $taken D eco_write_taken_d
