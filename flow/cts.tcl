source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl

load_stage $build_dir/6_place.odb {slow fast}
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set core [$block getCoreArea]
set middle [expr {[microns [[$block getDieArea] dx]] / 2.0}]

# branch gates at the root
# The guides left the three gates anywhere in a 300 um box. They move next to the clk pad, where
# the root buffer lands, so that standby stops each gated branch at its base.
set gate_y [expr {[microns [$core yMin]] + 2 * $row_height}]
set gate_x [expr {$middle - 30.0}]
foreach name $branch_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "branch gate $name is not in the design"
  }
  $inst setLocation [dbu $gate_x] [dbu $gate_y]
  set gate_x [expr {$gate_x + 20.0}]
}

# Root and trunk buffers sit at the south centre. The root drives only the branch gates and the
# trunk buffer, so each gated branch starts within a few rows of the root and the ungated trunk
# gets a tree of its own.
set root_location [list $middle [expr {$gate_y + 2 * $row_height}]]
insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -location $root_location -buffer_name clock_root -net_name clock_root
set pad_net [get_nets -of_objects [get_pins u_pad_clk/p2c]]
set root [get_cells -of_objects [get_pins -of_objects $pad_net -filter "direction == input"]]
set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
# test clock feed
# In test mode clk reaches the host and SPI registers through their clock muxes. Taken from the
# trunk's leaves, it came in after the trunk's whole insertion and then the muxed tree's, and the
# host reset synchronizer clocked 1.85 ns after the mean in shift at sign-off. The muxes' test
# inputs get a branch of their own from the root, and the shift repair round delays it to the mean.
set test_pins [get_pins -of_objects [get_cells $clock_mux_cells] -filter "lib_pin_name == A1"]
if {[llength $test_pins] != 2} {
  error "expected two clock mux test inputs, found [llength $test_pins]"
}
set trunk_loads {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {[lsearch -exact $branch_gates [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
  if {[lsearch -exact [lmap test $test_pins {get_full_name $test}] [get_full_name $pin]] >= 0} continue
  lappend trunk_loads $pin
}
insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -load_pins $test_pins \
  -location [list [expr {$middle - 40.0}] [lindex $root_location 1]] -buffer_name clock_test -net_name clock_test
set test_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells clock_test*] -filter "direction == output"]]]
insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -load_pins $trunk_loads \
  -location [list [expr {$middle + 20.0}] [lindex $root_location 1]] -buffer_name clock_trunk -net_name clock_trunk
set trunk [get_cells clock_trunk*]
set trunk_net [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]
puts "clock root [get_full_name $root] drives [llength [get_pins -of_objects $root_net -filter {direction == input}]] pins,\
  trunk [get_full_name $trunk] drives [get_full_name $trunk_net]"

# The trunk and each branch gate drive registers and further clock gates. Each gets a local
# sg13g2_buf_16 for its registers and one for its clock gates, so that the balancing below can
# delay the registers apart from the gated subtrees, and so that a branch gate (sg13g2_slgcp_1)
# never drives a long wire: at global route of the first balanced tree the transform gate drove
# 0.28 pF with a slew of 1.76 ns and came out 2 ns late.
set split_nets {}
set split_count 0
foreach driver [concat [list [get_pins -of_objects $trunk -filter "direction == output"]] [lmap name $branch_gates {get_pins $name/GCLK}]] {
  set net [get_nets -of_objects $driver]
  set register_loads {}
  set gate_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
      lappend gate_loads $pin
    } else {
      lappend register_loads $pin
    }
  }
  lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]] x y
  foreach {kind loads} [list split $register_loads gates $gate_loads] {
    if {[llength $loads] == 0} continue
    incr split_count
    set name clock_${kind}_${split_count}_
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location [list $x [expr {$y + ($split_count % 3 + 1) * $row_height}]] \
      -buffer_name $name -net_name $name
    lappend split_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name*] -filter "direction == output"]]]
    puts "clock $kind: [llength $loads] pins of [get_full_name $net]"
  }
}

# regions between the macro rows
# Leaf clusters that took registers on both sides of a macro row were routed round the row's end,
# so each split net's registers are divided by the rows' midlines and the die's centre line. Each
# region gets its own sg13g2_buf_16 at the centre of its registers, and the tree builder joins the
# regions from the split buffer.
set row_lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [centre $inst] x y
  lappend row_lines [expr {round($y)}]
}
set row_lines [lsort -integer -unique $row_lines]

proc clock_region {x y} {
  set slab 0
  foreach line $::row_lines {
    if {$y > $line} {
      incr slab
    }
  }
  return $slab[expr {$x < $::middle ? "w" : "e"}]
}

# The synthesis clock gates' nets are divided the same way: in the eighth pass _50460_, above
# symbol 0, drove registers below it through one leaf net round the macro, and its
# u_frame_buffer.word_q registers clocked 1.94 ns after the shift mean against sign-off's port
# skew limit of 1.2 ns. Their region buffers are named as split buffers, so that the balancing
# takes each region as a group of its own under the gate.
set gate_nets {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_1"] -filter "lib_pin_name == GCLK"] {
  if {[lsearch -exact $branch_gates [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
  lappend gate_nets [get_full_name [get_nets -of_objects $pin]]
}
set region_nets {}
foreach net_name [concat $split_nets $gate_nets] {
  set net [get_nets $net_name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[get_property [get_cells -of_objects [lindex $loads 0]] ref_name] eq "sg13g2_slgcp_1"} continue
  array unset region_loads
  foreach pin $loads {
    lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    lappend region_loads([clock_region $x $y]) $pin
  }
  if {[array size region_loads] < 2} continue
  foreach region [lsort [array names region_loads]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $region_loads($region) {
      lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $region_loads($region)]
    if {[lsearch -exact $gate_nets $net_name] >= 0} {
      set name clock_split_gate_[string trim $net_name _]_region_${region}_
    } else {
      set name [string trimright $net_name _]_region_${region}_
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins $region_loads($region) \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name $name -net_name $name
    lappend region_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name*] -filter "direction == output"]]]
  }
  puts "clock regions: [array size region_loads] for $net_name"
}
set split_nets [concat $split_nets $region_nets]
detailed_placement

# The tree builder moves a clock gate to the middle of its sinks, so the branch gates are held firm
# while it runs.
foreach name $branch_gates {
  [$block findInst $name] setPlacementStatus FIRM
}

# tree
# IHP's Liberty limits every net to a fanout of 8, the clock nets included, so the leaf clusters
# hold 8 sinks at most and the trunk is buffered every 100 um.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100

# The tree builder skips a net that one of its own buffer types already drives, so the trunk
# buffer (sg13g2_buf_16) stays out of its list, and the trunk and every gated or muxed net are named.
set tree_nets [concat $split_nets [list $test_net]]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_1"] -filter "lib_pin_name == GCLK"] {
  if {[lsearch -exact $branch_gates [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
  lappend tree_nets [get_full_name [get_nets -of_objects $pin]]
}
foreach pattern {*u_host_clock_mux* *u_spi_clock_mux*} {
  foreach pin [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == output"] {
    lappend tree_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
puts "clock tree on [llength $tree_nets] nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -repair_clock_nets
foreach name $branch_gates {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement

# The tree builder gave the root buffer of one synthesis gate's net 16 loads in the fifth pass,
# against IHP's fanout limit of 8. A tree buffer with more than 8 loads drives a new sg13g2_buf_8
# for each group of up to 8 of them, taken in order of x, so that every load gets the same one
# stage more and the balancing below sees the result.
proc split_wide_clock_nets {limit} {
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      lassign [centre [[sta::sta_to_db_pin $pin] getInst]] x y
      lappend loads [list $x $y [get_full_name $pin]]
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [mean [lmap item $group {lindex $item 0}]]
      set y [mean [lmap item $group {lindex $item 1}]]
      set pins [lmap item $group {lindex $item 2}]
      incr split
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_fanout_$split -net_name clock_fanout_$split
    }
    puts "clock fanout: [$inst getName] drove [llength $loads] loads, now $groups buffers"
  }
  return $split
}
puts "clock fanout: [split_wide_clock_nets 8] buffers for tree nets over 8 loads"

# Port budgets follow the built tree, so the constraints are read again once clocks propagate.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
mute_forwarded_outputs
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# macro clock nets above their region buffers, delay chains at the group roots, then the macros'
# clock pins ahead of their registers
source $flow_dir/clock_balance.tcl
hoist_macro_clocks 8
estimate_parasitics -placement
balance_clock_tree 5
align_macro_clocks 0.4 3
detailed_placement
estimate_parasitics -placement
report_clock_tree 7_cts_balanced

# repair at both corners
set hold_slack_margin 0.05
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin $hold_slack_margin -max_utilization 70 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_stage 7_cts
report_corners 7_cts
report_clock_tree 7_cts
write_area_report 7_cts
save_stage 7_cts
