# Reset request and answer from spare cells

# The netlist change of eco/rtl.patch in fabric_core_bridge, built from spares of the base's routed
# top. The core raises reset_request (a spare flop) for each core reset, the fabric sees it through
# its CORE_RESET synchroniser, which a fabric reset now sets, and answers through reset_seen and
# reset_ack (two fabric_clk spare flops). The answer comes back through a two-flop synchroniser, and
# reset_waiting gates the arming of RUN and the release of a blocked CLEAR.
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
set fabric_reset_n [[[[ord::get_db_block] findBTerm fabric_rst_n] getNet] getName]
set not_run_synced [[pin_net [$run_sync getName] QN] getName]
set not_clear_synced [[pin_net [$clear_sync getName] QN] getName]
puts "eco: core reset $core_reset_n, CORE_RESET $core_in_reset, arming $armed_gate, clear $blocked_gate"

# Fabric side: reset_seen follows CORE_RESET under the fabric reset, and reset_ack follows it a
# cycle later
set fabric_near [list [$reset_first getName] [$reset_second getName]]
set seen [take_spare SDFH* $fabric_near fabric_clk]
set ack [take_spare SDFH* $fabric_near fabric_clk]
set seen_and [take_spare AO22x* $fabric_near]
connect $seen_and A1 $core_in_reset
connect $seen_and A2 $fabric_reset_n
connect $seen_and Y eco_reset_seen_d
connect $seen D eco_reset_seen_d
set seen_inv [take_spare INVx* $fabric_near]
connect $seen_inv A [[pin_net $seen QN] getName]
connect $seen_inv Y eco_reset_ack_d
connect $ack D eco_reset_ack_d

# Core side: the answer's synchroniser
set core_near [list [$armed getName] [$blocked getName] [$run_sync getName]]
set first [take_spare SDFH* $core_near core_clk]
set second [take_spare SDFH* $core_near core_clk]
set first_inv [take_spare INVx* $core_near]
connect $first_inv A [[pin_net $ack QN] getName]
connect $first_inv Y eco_reset_ack_first_d
connect $first D eco_reset_ack_first_d
set second_inv [take_spare INVx* $core_near]
connect $second_inv A [[pin_net $first QN] getName]
connect $second_inv Y eco_reset_ack_second_d
connect $second D eco_reset_ack_second_d
set not_ack [[pin_net $second QN] getName]

# Core side: reset_waiting and reset_request
set waiting [take_spare SDFH* $core_near core_clk]
set request [take_spare SDFH* $core_near core_clk]
set not_waiting [[pin_net $waiting QN] getName]
set not_request [[pin_net $request QN] getName]

# Answered: reset_request && reset_ack_synced
set answered [take_spare NOR2x* $core_near]
connect $answered A $not_request
connect $answered B $not_ack
connect $answered Y eco_reset_answered

# reset_waiting <= !core_reset_n || (reset_waiting && !answered)
set waiting_gate [take_spare OAI21x* $core_near]
connect $waiting_gate A1 $not_waiting
connect $waiting_gate A2 eco_reset_answered
connect $waiting_gate B $core_reset_n
connect $waiting_gate Y eco_reset_waiting_d
connect $waiting D eco_reset_waiting_d

# reset_request <= (answered && !core_reset_n) || (!reset_ack_synced && (reset_request || reset_waiting))
set not_answered [take_spare INVx* $core_near]
connect $not_answered A eco_reset_answered
connect $not_answered Y eco_reset_not_answered
set raised [take_spare NAND2x* $core_near]
connect $raised A $not_request
connect $raised B $not_waiting
connect $raised Y eco_reset_raised
set holding [take_spare NAND2x* $core_near]
connect $holding A $not_ack
connect $holding B eco_reset_raised
connect $holding Y eco_reset_not_holding
set request_gate [take_spare OAI21x* $core_near]
connect $request_gate A1 eco_reset_not_answered
connect $request_gate A2 $core_reset_n
connect $request_gate B eco_reset_not_holding
connect $request_gate Y eco_reset_request_d
connect $request D eco_reset_request_d

# The fabric's view of the request: both stages take the request's complement, and a fabric
# reset sets them
set request_true [take_spare INVx* $fabric_near]
connect $request_true A $not_request
connect $request_true Y eco_reset_request
set view_first [take_spare NAND2x* $fabric_near]
connect $view_first A eco_reset_request
connect $view_first B $fabric_reset_n
connect $view_first Y eco_reset_view_first_d
connect [$reset_first getName] D eco_reset_view_first_d
set view_second [take_spare NAND2x* $fabric_near]
connect $view_second A [[pin_net [$reset_first getName] QN] getName]
connect $view_second B $fabric_reset_n
connect $view_second Y eco_reset_view_second_d
connect [$reset_second getName] D eco_reset_view_second_d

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
