source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

# The signal nets of a round's input database whose functional setup slack at the slow corner lies
# under a margin, read with the functional constraints and the round's extracted parasitics, and
# written one name a line. A shift round holds these nets against its hold repair (flow/eco.tcl),
# which sees no functional path.
set input $::env(CRITICAL_INPUT)
set margin $::env(CRITICAL_MARGIN)
set output $::env(CRITICAL_LIST)

load_stage $build_dir/$input.odb {slow fast}
set_propagated_clock [all_clocks]
mute_forwarded_outputs
read_corner_spef $build_dir/$input.spef {slow fast}

set nets [dict create]
set drivers 0
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  incr drivers
  set slack [get_property $driver slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  if {$slack < $margin} {
    dict set nets [get_full_name $net] $slack
  }
}
if {$drivers == 0} {
  error "no driven nets read from $input"
}
set channel [open $output.tmp w]
puts $channel "# functional setup slack under $margin ns at the slow corner, $input, [dict size $nets] of $drivers driven nets"
foreach name [dict keys $nets] {
  puts $channel $name
}
close $channel
file rename -force $output.tmp $output
puts "func_critical: [dict size $nets] of $drivers driven nets under $margin ns"
