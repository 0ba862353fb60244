source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_common.tcl
source $flow_dir/clock_balance.tcl

# One round of repair on the extracted routed database, in the mode that flow/physical.mk names.
# The rounds alternate between the functional and the shift constraints until neither finds work.
set round [env_or ECO_ROUND 1]
set mode [env_or ECO_MODE func]
set input [env_or ECO_INPUT 8_route]
set stage 8_eco_$round
# Cell and net names must not start with a digit, which write_verilog leaves unescaped: the
# fifth pass's final netlist named 37 repair cells 8_eco_*, and Verilator refused it.
set tag eco_round_$round
file delete -force $build_dir/$stage.unchanged

load_stage $build_dir/$input.odb {slow fast}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  mute_forwarded_outputs
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_corner_spef $build_dir/$input.spef {slow fast}
# With no parasitics source, a net that a repair splits keeps its whole extracted wire on the
# driver's side and the new part has none, so repair_design sized its wire buffers as if they drove
# pins alone: on the eleventh pass's routed database it put in 17 buffers, 16 of them sg13g2_buf_1,
# and in a trial round one of them, wire11617, drove 0.229 pF at 1.44 ns into the transform
# branch gate's enable (-1.11 ns). With placement as the source, the split nets are estimated and
# the same call put in 16 sg13g2_buf_8 among its 17; the nets that no repair touches keep their
# extracted parasitics, and it found the same violations.
est::set_parasitics_src placement
report_corners ${stage}_initial
report_violations ${stage}_initial

# room for repair cells: fill cells come out, and decap cells make way only beside changed cells
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$stage: $removed fill cells removed"

set before [snapshot_cells]
global_route -start_incremental

set clock_pin_slew 0.16
# Clock wires that detour round the macro rows leave some leaf buffers with slow edges at the
# register pins. Each clock buffer that drives a pin slower than 0.16 ns at the slow corner
# becomes sg13g2_buf_16. At 0.18 ns (about the 150 ps that sign-off allows at typical) the fifth
# pass ended with 4 pins at up to 169 ps, moved by the last round's own legalising and routing.
# Both modes mend them: the sixth pass ended on a functional round, and from the seventh pass a
# shift round follows it, whose routing moves clock wires too.
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $clock_pin_slew} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
    dict set clock_drivers [get_full_name $cell] 1
  }
}
foreach name [dict keys $clock_drivers] {
  replace_cell [get_cells $name] sg13g2_buf_16
}
puts "$stage: [dict size $clock_drivers] clock buffers made sg13g2_buf_16"
buffer_slow_clock_pins $clock_pin_slew

if {$mode eq "shift" && $round == 2} {
  balance_test_clocks $tag
}

# The resizer builds a net's buffer tree from its detailed wire when it has one, and stops when the
# wire misses one of the net's pins (RSZ-0074): the fifteenth pass stopped so in its third round's
# second electrical repair, on _02981_, one of the two nets that the round's macro-input diodes had
# just joined. Ahead of each repair, every net on a cell that is new, moved or resized since the
# round's start loses its wire (unroute_touched_nets, which the round's routing runs anyway), so
# that the resizer estimates it from placement.
drop_stale_wires $before
repair_design -max_wire_length $max_wire_length
buffer_overloaded_drivers $tag
if {$mode eq "shift"} {
  buffer_macro_outputs $tag
} else {
  port_skew_setup
  skew_macro_captures $tag 0.15
  # Slow drivers are buffered ahead of the setup repair, whose own rebuffering failed on them
  # (RSZ-0075), and once more on what it leaves. The margin of 0.5 ns keeps a slow edge off paths
  # that a later round can still push over: in the twelfth pass the last, shift round's fanout
  # repair put an sg13g2_buf_1 on u_xform_engine.bank_write_data[116]'s path at +0.145 ns, past
  # an sg13g2_nand4_1 at 2.12 ns of slew, and the endpoint closed at -0.611 ns. Hold cells
  # count from 0.3 ns of slew, the routed wire on their output having outgrown the hold repair's
  # estimate (flow/eco_common.tcl, buffer_slow_drivers).
  buffer_slow_drivers $tag 0.5 0.8 0.3
  drop_stale_wires $before
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp -max_utilization 72
  if {[buffer_slow_drivers $tag 0.5 0.8 0.3] > 0} {
    drop_stale_wires $before
    repair_timing -setup -setup_margin 0.0 -skip_last_gasp -max_utilization 72
  }
  skew_clock_gates $tag 0.15 1.0
  balance_port_registers $tag 0.15
  balance_shift_port_groups $tag 0.4
}

# With both corners in one session the fast corner's hold read up to 30 ps better than sign-off's
# on two endpoints of the fourth pass. The sixth pass's last round repaired func hold to +0.060 ns
# in this view, and sign-off read -0.006 ns on two endpoints after the round's routing, so hold is
# repaired with a 100 ps margin.
set held {}
if {$mode eq "shift"} {
  set held [hold_functional_nets $tag $input 1.0 0.1]
  # ahead of the hold repair, so that it sees their final size; once more after the second repair
  strengthen_repair_buffers $tag $before $build_dir/${input}_func_critical.txt 0
}
drop_stale_wires $before
repair_timing -hold -hold_margin 0.1 -max_utilization 72 -max_buffer_percent 10
release_functional_nets $held
diode_macro_inputs $tag 150
# The hold buffers and diodes load nets after the first electrical repair, and the round's routing
# adds wire to them: the ninth and tenth passes both ended their last, shift round with a repair
# buffer, fanout13591 and fanout13819 (sg13g2_buf_1), at 348 fF against its 300 fF at the slow
# corner, and 313 fF at the typical one. A second repair, with 10% of margin on slew and
# capacitance, follows them.
set before_second [snapshot_cells]
drop_stale_wires $before
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
# The repairs' new one- and two-unit buffers on functionally critical nets become sg13g2_buf_4
# (flow/eco_common.tcl, strengthen_repair_buffers): a shift round's, from the round's start, on
# the nets of its list (functional setup slack under 1.0 ns at its input); a functional round's,
# from the second electrical repair, which no setup repair follows, under 0.5 ns of slack.
if {$mode eq "shift"} {
  strengthen_repair_buffers $tag $before $build_dir/${input}_func_critical.txt 0
} else {
  strengthen_repair_buffers $tag $before_second "" 0.5
}

set changed [changed_cells $before]
if {$changed == 0} {
  puts "$stage: nothing to repair"
  global_route -end_incremental -allow_congestion
  clear_guide_congestion
  set channel [open $build_dir/$stage.unchanged w]
  puts $channel "no cell changed in $mode mode"
  close $channel
} else {
  puts "$stage: $changed cells new or changed"
  legalise_changed_cells $before
  lassign [unroute_touched_nets $before] touched rerouted
  puts "$stage: $touched nets touched, $rerouted wires removed"
  global_route -end_incremental -allow_congestion
  clear_guide_congestion

  # Diodes put in on the round's global route left neighbouring pins without an access point
  # (DRT-1231 on 7 pins in the fifth pass's first round), so they wait for the detailed route.
  route_with_antennas $stage
  reroute_violating_nets $stage
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
save_stage $stage
write_area_report $stage
