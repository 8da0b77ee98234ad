# Reset request and answer from spare cells

# The netlist change of eco/rtl.patch in fabric_core_bridge, built from spares of the base's routed
# top. The core lowers reset_request_n (a spare flop) for each core reset, the fabric sees it through
# its CORE_RESET synchroniser, whose first stage now takes reset_request_n in place of the stretch
# flop, and answers through reset_seen and reset_ack (two fabric_clk spare flops without a reset).
# The answer comes back through a two-flop synchroniser of spare flops, and reset_waiting gates the
# arming of RUN and the release of a blocked CLEAR.
# SDFH has only QN, so each flop's stored value is the RTL register's and its output is inverted.
# A spare gate pin that is not named below stays on its tie: an AO22 with B1 and B2 tied low is an
# AND2.

# Registers and gates of the base that the change touches
set armed [cell {u_bridge.run_armed$_DFFE_PP_}]
set blocked [cell {u_bridge.clear_blocked$_DFFE_PP_}]
set run_sync [cell {u_bridge.u_mode_sync.second_stage\[0\]$_DFF_P_}]
set clear_sync [cell {u_bridge.u_clear_request_sync.second_stage$_DFF_P_}]
set reset_first [cell {u_bridge.u_core_reset_sync.first_stage$_DFF_P_}]
set reset_second [cell {u_bridge.u_core_reset_sync.second_stage$_DFF_P_}]

# Check the structure that the change relies on: the arming gate ORs the unsynchronised RUN's
# complement into the armed state under the core reset, and the clear gate does the same for the
# clear request
proc gate_of {register pattern input source} {
  lassign [driver [pin_net [$register getName] D]] name
  set master [[[cell $name] getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$register getName] is driven by $name ($master), not $pattern"
  }
  if {[pin_net $name $input] ne [pin_net [$source getName] QN]} {
    error "eco: $name/$input is not [$source getName]/QN"
  }
  return $name
}
set armed_gate [gate_of $armed OA21x* A2 $run_sync]
set blocked_gate [gate_of $blocked OAI21x* A2 $clear_sync]
set core_reset_n [[pin_net $armed_gate B] getName]
set core_in_reset [[pin_net [$reset_second getName] QN] getName]
set not_run_synced [[pin_net [$run_sync getName] QN] getName]
set not_clear_synced [[pin_net [$clear_sync getName] QN] getName]
puts "eco: core reset $core_reset_n, CORE_RESET $core_in_reset, arming $armed_gate, clear $blocked_gate"

# Fabric side: reset_seen follows CORE_RESET, and reset_ack follows reset_seen a cycle later
set fabric_near [list [$reset_first getName] [$reset_second getName]]
set seen [take_spare SDFH* $fabric_near fabric_clk]
set ack [take_spare SDFH* $fabric_near fabric_clk]
connect $seen D $core_in_reset
set seen_inv [take_spare INVx* $fabric_near]
connect $seen_inv A [[pin_net $seen QN] getName]
connect $seen_inv Y eco_reset_seen
connect $ack D eco_reset_seen

# Core side: reset_waiting and reset_request_n, whose outputs are reset_waiting's and
# reset_request's complements. Their loop runs through four gates, so both flops and their gates
# come from the one group nearest the arming and clear gates that has two free core_clk flops.
proc group_with_flops {near clock count} {
  set xs {}
  set ys {}
  foreach name $near {
    lassign [[cell $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y0 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set free [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {![regexp {^(spare_[0-9]+)_flop_[0-9]+$} $name -> group] || $name in $::taken
        || ![spare_is_free $instance] || [clock_root [[$instance findITerm CLK] getNet]] ne $clock} {
      continue
    }
    dict lappend free $group $name
  }
  set best ""
  set best_distance 0
  dict for {group flops} $free {
    if {[llength $flops] < $count} {
      continue
    }
    lassign [[cell [lindex $flops 0]] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $flops 0]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no group with $count free spare flops on $clock"
  }
  return $best
}
set core_near [list [$armed getName] [$blocked getName] [$run_sync getName]]
set handshake_group [group_with_flops $core_near core_clk 2]
set waiting [take_spare SDFH* [list $handshake_group] core_clk]
set request [take_spare SDFH* [list $handshake_group] core_clk]
set handshake_near [list $waiting $request]
set waiting_output [[pin_net $waiting QN] getName]
set request_true [[pin_net $request QN] getName]

# Core side: the answer's synchroniser, with both stages in the group nearest the handshake's
# that has two free core_clk flops, so that the wire between the stages stays short
set sync_group [group_with_flops $handshake_near core_clk 2]
set first [take_spare SDFH* [list $sync_group] core_clk]
set second [take_spare SDFH* [list $sync_group] core_clk]
set sync_near [list $first $second]
# The answer's inverter sits beside reset_ack and drives the wire to the synchroniser, which the
# flop's own output would drive too slowly
set first_inv [take_spare INVx* [list $ack]]
connect $first_inv A [[pin_net $ack QN] getName]
connect $first_inv Y eco_reset_ack
connect $first D eco_reset_ack
set second_inv [take_spare INVx* $sync_near]
connect $second_inv A [[pin_net $first QN] getName]
connect $second_inv Y eco_reset_ack_first
connect $second D eco_reset_ack_first
set ack_buffer [take_spare BUFx* $sync_near]
connect $ack_buffer A [[pin_net $second QN] getName]
connect $ack_buffer Y eco_reset_not_ack
set not_ack eco_reset_not_ack

# The handshake's gates, beside its two flops
# A group has two inverters, so a NAND2 with both inputs joined gives the third
set ack_true [take_spare NAND2x* $handshake_near]
connect $ack_true A $not_ack
connect $ack_true B $not_ack
connect $ack_true Y eco_reset_ack_synced
set request_inv [take_spare INVx* $handshake_near]
connect $request_inv A $request_true
connect $request_inv Y eco_reset_request_n
set waiting_inv [take_spare INVx* $handshake_near]
connect $waiting_inv A $waiting_output
connect $waiting_inv Y eco_reset_waiting

# A flop's output is also its scan path, so reset_waiting's complement reaches the gates through
# a buffer and the scan path keeps a light load
set waiting_buffer [take_spare BUFx* $handshake_near]
connect $waiting_buffer A $waiting_output
connect $waiting_buffer Y eco_reset_not_waiting
set not_waiting eco_reset_not_waiting

# Answered: !reset_request_n && reset_ack_synced
set answered [take_spare NOR2x* $handshake_near]
connect $answered A eco_reset_request_n
connect $answered B $not_ack
connect $answered Y eco_reset_answered

# reset_waiting <= !core_reset_n || (reset_waiting && !answered)
set waiting_gate [take_spare OAI21x* $handshake_near]
connect $waiting_gate A1 $not_waiting
connect $waiting_gate A2 eco_reset_answered
connect $waiting_gate B $core_reset_n
connect $waiting_gate Y eco_reset_waiting_d
connect $waiting D eco_reset_waiting_d

# reset_request_n <= (reset_request_n && (reset_ack_synced || !reset_waiting))
#                    || (reset_ack_synced && core_reset_n)
set keep_gate [take_spare NAND2x* $handshake_near]
connect $keep_gate A $not_ack
connect $keep_gate B eco_reset_waiting
connect $keep_gate Y eco_reset_request_keep
set request_gate [take_spare AO22x* $handshake_near]
connect $request_gate A1 eco_reset_request_n
connect $request_gate A2 eco_reset_request_keep
connect $request_gate B1 eco_reset_ack_synced
connect $request_gate B2 $core_reset_n
connect $request_gate Y eco_reset_request_d
connect $request D eco_reset_request_d

# The fabric's view of the request: the first stage of the CORE_RESET synchroniser takes
# reset_request_n in place of the stretch flop's output
connect [$reset_first getName] D eco_reset_request_n

# Arm RUN and release a blocked CLEAR only once the fabric has answered
set arm_and [take_spare AO22x* $core_near]
connect $arm_and A1 $not_run_synced
connect $arm_and A2 $not_waiting
connect $arm_and Y eco_run_dropped_answered
connect $armed_gate A2 eco_run_dropped_answered
set clear_and [take_spare AO22x* $core_near]
connect $clear_and A1 $not_clear_synced
connect $clear_and A2 $not_waiting
connect $clear_and Y eco_clear_dropped_answered
connect $blocked_gate A2 eco_clear_dropped_answered

# CORE_WAS_RESET through a fabric reset: keep_was_reset (the last free fabric_clk spare flop)
# records a CORE_RESET of 1 since the fabric reset began, and the flag's next state becomes its
# base function ORed with keep_was_reset's. With reset_n the fabric reset's complement:
#   keep_was_reset <= !reset_n && (keep_was_reset || core_in_reset)
#   core_was_reset <= base || that same term, where base is the old next state,
#                     reset_n && (core_in_reset || (core_was_reset && !clear_write))
set was_reset [cell {u_ahb.core_was_reset$_SDFFE_PP0P_}]
set was_reset_name [$was_reset getName]

# Net that a net follows through buffers and inverters, and the number of inversions on the way
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 10} {incr depth} {
    lassign [driver $net] name
    if {$name eq ""} {
      break
    }
    set master [[[cell $name] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [pin_net $name A]
  }
  return [list $net $inversions]
}

# Check the base's next-state gate: an OA331 whose A1 and B1 carry CORE_RESET and whose C1 carries
# fabric_rst_n, each through an even number of inverters
lassign [driver [pin_net $was_reset_name D]] was_reset_gate
set master [[[cell $was_reset_gate] getMaster] getName]
if {![string match OA331x* $master]} {
  error "eco: $was_reset_name is driven by $was_reset_gate ($master), not OA331"
}
foreach pin {A1 B1} {
  lassign [source_of [pin_net $was_reset_gate $pin]] net inversions
  if {[$net getName] ne $core_in_reset || $inversions % 2} {
    error "eco: $was_reset_gate/$pin does not follow CORE_RESET ($core_in_reset)"
  }
}
set reset_n [pin_net $was_reset_gate C1]
lassign [source_of $reset_n] net inversions
if {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "fabric_rst_n" || $inversions % 2} {
  error "eco: $was_reset_gate/C1 does not follow fabric_rst_n"
}
set reset_n [$reset_n getName]
set base [[pin_net $was_reset_name D] getName]

# CORE_RESET's complement, from the base's inverter on the synchroniser's output
set not_in_reset ""
foreach iterm [[[ord::get_db_block] findNet $core_in_reset] getITerms] {
  set instance [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match spare_* [$instance getName]]
      && [string match INVx* [[$instance getMaster] getName]]} {
    set not_in_reset [[pin_net [$instance getName] Y] getName]
    break
  }
}
if {$not_in_reset eq ""} {
  error "eco: no inverter on CORE_RESET ($core_in_reset)"
}
puts "eco: CORE_WAS_RESET $was_reset_name, next state $was_reset_gate, fabric reset $reset_n, CORE_RESET complement $not_in_reset"

# keep_was_reset and its next state, an AOI21 of its complement, CORE_RESET's and reset_n
set was_reset_near [list $was_reset_name $was_reset_gate]
set keep [take_spare SDFH* $was_reset_near fabric_clk]
set keep_gate [take_spare AOI21x* $was_reset_near]
connect $keep_gate A1 [[pin_net $keep QN] getName]
connect $keep_gate A2 $not_in_reset
connect $keep_gate B $reset_n
connect $keep_gate Y eco_keep_was_reset_d
connect $keep D eco_keep_was_reset_d

# The flag's next state: the base's ORed with keep_was_reset's, a NOR2 and an inverter
set was_reset_nor [take_spare NOR2x* $was_reset_near]
connect $was_reset_nor A $base
connect $was_reset_nor B eco_keep_was_reset_d
connect $was_reset_nor Y eco_core_was_reset_kept_n
set was_reset_inv [take_spare INVx* $was_reset_near]
connect $was_reset_inv A eco_core_was_reset_kept_n
connect $was_reset_inv Y eco_core_was_reset_d
connect $was_reset_name D eco_core_was_reset_d
