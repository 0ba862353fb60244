source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_common.tcl

set start_time [clock seconds]

# The released database is read from the copy in the ECO folder, and every file is written there.
set released_dir [file normalize [env_or ECO_RELEASED $build_dir/released]]
set change_file [file normalize [env_or ECO_CHANGE $flow_dir/eco_metal_example.tcl]]
load_stage $released_dir/final.odb {slow fast}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# change commands
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Spare cells are marked dont_touch, which odb enforces on every reconnection, so the mark is
# lifted for the edit and set again after it.
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco: $net_name is a [string tolower [$net getSigType]] net"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  puts "eco: $inst_name/$pin on $net_name"
}

# snapshots
proc net_connections {} {
  set connections [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set codes {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
      }
      dict set signatures [$net getName] $codes
    }
  }
  return $signatures
}

# checks
proc changed_cells {before} {
  set now [snapshot_cells]
  set changed {}
  dict for {name state} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      lappend changed $name
    }
  }
  return $changed
}

proc changed_wires {before touched} {
  set changed {}
  dict for {name signature} [wire_signatures] {
    if {[dict exists $touched $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

proc require_none {what names} {
  if {[llength $names] == 0} {
    puts "eco check: no $what"
    return
  }
  puts stderr "eco check FAIL: [llength $names] $what: [lrange $names 0 19]"
  error "eco: [llength $names] $what"
}

# nets over the antenna rule, from check_antennas -verbose
proc antenna_nets {} {
  sta::redirect_string_begin
  set count [check_antennas -verbose]
  set report [sta::redirect_string_end]
  set names [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} $report] {set name}]
  if {[llength $names] != $count} {
    error "eco: the antenna report lists [llength $names] nets for $count violations"
  }
  return $names
}

set cells_before [snapshot_cells]
set connections_before [net_connections]
set wires_before [wire_signatures]
# The released database may already hold a net over the antenna rule (release 1.0 holds one, a
# clock leaf net), which no metal-only change can mend without a diode. The stage fails on a net
# that breaks the rule after the change and did not before; sign-off judges every net.
set antenna_before [antenna_nets]
puts "eco: [llength $antenna_before] nets over the antenna rule in the released database: $antenna_before"

# change
global_route -start_incremental
puts "eco: change from $change_file"
source $change_file

# touched nets
set touched [dict create]
dict for {name pins} [net_connections] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name pins} $connections_before {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: net $name was removed"
  }
}
puts "eco: [dict size $touched] nets touched: [dict keys $touched]"
if {[dict size $touched] == 0} {
  error "eco: the change touches no net"
}

require_none "instances added, removed, moved, turned or resized" [changed_cells $cells_before]
require_none "untouched nets with changed wires after the change" [changed_wires $wires_before $touched]

# reroute
set removed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $removed wires removed"

# An incremental route leaves congestion marks on the guides of regions that already overflow,
# and the detailed router would then refuse the whole design (DRT-0352).
global_route -end_incremental -allow_congestion
clear_guide_congestion

# Repair by diodes would add cells, so antenna violations are only compared here.
set drc_report $report_dir/eco_metal_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
set antenna_after [antenna_nets]
set antenna_nets [llength $antenna_after]
set antenna_new {}
foreach name $antenna_after {
  if {$name ni $antenna_before} {
    lappend antenna_new $name
  }
}
sta::redirect_file_begin $report_dir/eco_metal_antenna.rpt
check_antennas -verbose
sta::redirect_file_end
set channel [open $drc_report]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $drc_count routing violations, $antenna_nets nets over the antenna rule, [llength $antenna_new] of them new"

# write
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# final checks
set unrouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set failed [catch {
  require_none "instances added, removed, moved, turned or resized after routing" [changed_cells $cells_before]
  require_none "untouched nets with changed wires after routing" [changed_wires $wires_before $touched]
  require_none "touched nets left without wires" $unrouted
  require_none "nets over the antenna rule that were not over it before the change" $antenna_new
  if {$drc_count > 0} {
    error "eco: $drc_count routing violations"
  }
} message]

# timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_timing_stage eco_metal
report_corners eco_metal
sta::redirect_file_begin $report_dir/eco_metal_paths.rpt
dict for {name flag} $touched {
  if {[string match spare_* $name]} continue
  report_checks -through [get_nets $name] -path_delay min_max -format full_clock_expanded -fields {slew cap fanout}
}
sta::redirect_file_end

if {$failed} {
  error $message
}
puts "eco: done in [expr {[clock seconds] - $start_time}] s, [dict size $touched] nets touched"
