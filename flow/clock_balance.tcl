# The tree builder balances each clock net on its own. Behind the branch gates and the synthesis
# clock gates the registers came out up to 2 ns later than on the ungated trunk, so each gate's
# subtree, and the trunk, gets a delay chain at its root that brings its registers' mean arrival
# up to the latest group's. Arrivals are read at the slow corner with placement parasitics.

# delay steps at the slow corner, set a little above the Liberty values so that a round never
# overshoots and the next one tops up
set balance_cells {
  sg13g2_dlygate4sd3_1 0.75
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.35
  sg13g2_buf_8 0.16
}
set balance_tolerance 0.08
set balance_parasitics placement
set macro_tolerance 0.05
set balance_count 0

# At global route the cells go in on placement estimates, because insert_buffer crashed in the
# legaliser (SIGFPE in pointOffMacro) inside an incremental global route. They are legalised and
# the design is routed again before the next estimate.
proc balance_estimate {} {
  estimate_parasitics -$::balance_parasitics
}

proc balance_edit_begin {} {
  if {$::balance_parasitics eq "global_routing"} {
    estimate_parasitics -placement
  }
}

proc balance_edit_end {} {
  if {$::balance_parasitics eq "global_routing"} {
    detailed_placement
    global_route -allow_congestion
  }
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[string match clock_trunk* [$inst getName]] || [string match clock_split* [$inst getName]]} {
    return 0
  }
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the nearest clock gate, mux or trunk buffer above a clock pin
proc group_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $driver
    }
    set net NULL
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers of clk by group, with the groups' parents
proc clock_groups {} {
  array set arrivals {}
  array set parent {}
  set clk [get_clocks clk]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set root [group_root $iterm]
    if {$root eq ""} continue
    lappend arrivals($root) $arrival
  }
  set pending [array names arrivals]
  while {[llength $pending] > 0} {
    set root [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists parent($root)]} continue
    set parent($root) ""
    if {[string match clock_trunk* [$root getName]]} continue
    set input [clock_input $root]
    if {$input eq "NULL"} continue
    set above [group_root $input]
    if {$above ne "" && ([[$above getMaster] getName] eq "sg13g2_slgcp_1" || [string match clock_trunk* [$above getName]]
        || [string match clock_split* [$above getName]])} {
      set parent($root) $above
      lappend pending $above
    }
  }
  return [list [array get arrivals] [array get parent]]
}

proc insert_delay {root delay} {
  set inst_location [$root getLocation]
  set x [microns [lindex $inst_location 0]]
  set y [microns [lindex $inst_location 1]]
  set cells {}
  if {$delay > 0} {
    lappend cells sg13g2_buf_8
    set delay [expr {$delay - [dict get $::balance_cells sg13g2_buf_8]}]
  }
  foreach {cell step} $::balance_cells {
    while {$delay >= $step - $::balance_tolerance / 2} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  # A branch gate at the root takes its delay ahead of its clock pin, the buffer last, so that the
  # gate's own clock comes as late as its registers allow: behind the gate, the chain left the
  # enable of the frame read gate, launched from a leaf register at 7.09 ns against the gate's clock
  # at 0.34 ns, at -1.313 ns at global route in a trial, and at -2.106 ns after the eighth pass's
  # third repair round.
  if {[lsearch -exact $::branch_gates [$root getName]] >= 0} {
    set clock_pin [get_pins [$root getName]/CLK]
    foreach cell [concat [lrange $cells 1 end] [lrange $cells 0 0]] {
      incr ::balance_count
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
        -location [list $x [expr {$y - $::row_height}]] -buffer_name clock_balance_$::balance_count -net_name clock_balance_$::balance_count
    }
    return [llength $cells]
  }
  foreach cell $cells {
    set net [[clock_output $root] getNet]
    incr ::balance_count
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x [expr {$y + $::row_height}]] \
      -buffer_name clock_balance_$::balance_count -net_name clock_balance_$::balance_count
  }
  return [llength $cells]
}

proc balance_round {round} {
  balance_estimate
  lassign [clock_groups] arrival_list parent_list
  array set arrivals $arrival_list
  array set parent $parent_list
  array set mean {}
  set target 0.0
  foreach root [array names arrivals] {
    set mean($root) [mean $arrivals($root)]
    set target [expr {max($target, $mean($root))}]
  }

  # the most a group's root can take is the least need among the groups below it
  array set need {}
  foreach root [array names mean] {
    set shift [expr {$target - $mean($root)}]
    set node $root
    while {$node ne ""} {
      if {![info exists need($node)] || $shift < $need($node)} {
        set need($node) $shift
      }
      set node $parent($node)
    }
  }

  # top down: each root takes its need less what its ancestors took
  set inserted 0
  set spread 0.0
  foreach root [array names mean] {
    set spread [expr {max($spread, $target - $mean($root))}]
  }
  set ordered {}
  foreach root [array names need] {
    set depth 0
    for {set node $parent($root)} {$node ne ""} {set node $parent($node)} {
      incr depth
    }
    lappend ordered [list $depth $root]
  }
  array set taken {}
  balance_edit_begin
  foreach item [lsort -integer -index 0 $ordered] {
    set root [lindex $item 1]
    set above 0.0
    for {set node $parent($root)} {$node ne ""} {set node $parent($node)} {
      if {[info exists taken($node)]} {
        set above [expr {$above + $taken($node)}]
      }
    }
    set delay [expr {$need($root) - $above}]
    set taken($root) 0.0
    if {$delay > $::balance_tolerance} {
      set taken($root) $delay
      incr inserted [insert_delay $root $delay]
    }
  }
  balance_edit_end
  puts [format "clock balance round %d: %d groups, target %.3f ns, largest shortfall %.3f ns, %d cells inserted" \
    $round [array size mean] $target $spread $inserted]
  return $inserted
}

proc balance_clock_tree {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[balance_round $round] == 0} break
  }
  balance_estimate
}

# Each macro's clock pins that share a net (the functional and the BIST clock pins are on two
# branches) arrive 0.3 to 0.5 ns before the registers within 150 um. A net that comes early gets a
# delay chain ahead of the macro's pins; one that comes late is reported.
proc align_macro_clocks {lead rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[align_macro_round $lead] == 0} break
  }
}

proc align_macro_round {lead} {
  set inserted 0
  balance_estimate
  balance_edit_begin
  set registers [register_arrivals]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set inst [sta::sta_to_db_inst $cell]
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set near {}
    foreach item $registers {
      lassign [lindex $item 1] x y
      if {$x > [microns [$box xMin]] - 150.0 && $x < [microns [$box xMax]] + 150.0
          && $y > [microns [$box yMin]] - 150.0 && $y < [microns [$box yMax]] + 150.0} {
        lappend near [lindex $item 0]
      }
    }
    set target [expr {[mean $near] - $lead}]

    array unset pins_on
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *CLK [get_property $pin lib_pin_name]]} continue
      lappend pins_on([get_full_name [get_nets -of_objects $pin]]) $pin
    }
    foreach net [lsort [array names pins_on]] {
      set pins $pins_on($net)
      set arrival [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
      set pin_names [join [lmap pin $pins {get_property $pin lib_pin_name}] ,]
      set delay [expr {$target - $arrival}]
      if {$delay < -$::balance_tolerance} {
        puts [format "macro clock %s %s: arrives %.3f ns, %.3f ns after its target" $name $pin_names $arrival [expr {-$delay}]]
        continue
      }
      if {$delay <= $::macro_tolerance} continue
      set cells {sg13g2_buf_8}
      set delay [expr {$delay - [dict get $::balance_cells sg13g2_buf_8]}]
      foreach {cell step} $::balance_cells {
        while {$delay >= $step - $::balance_tolerance / 2} {
          lappend cells $cell
          set delay [expr {$delay - $step}]
        }
      }
      set pin_box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
      set location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]]
      set loads $pins
      foreach cell $cells {
        incr ::balance_count
        set buffer clock_balance_${::balance_count}_
        insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $loads -location $location \
          -buffer_name $buffer -net_name $buffer
        set loads [get_pins -of_objects [get_cells $buffer*] -filter "direction == input"]
      }
      puts [format "macro clock %s %s: %d cells ahead of its pins" $name $pin_names [llength $cells]]
      incr inserted [llength $cells]
    }
  }
  balance_edit_end
  balance_estimate
  return $inserted
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree builder puts each macro's clock pins into the leaf clusters of the registers round it,
# below the delay chain that the balancing puts at the region's buffer, so a macro can arrive no
# earlier than its region's registers; at global route frames 0 to 3 came 0.75 to 1.21 ns after
# their target of 0.4 ns before the registers within 150 um. Each macro clock net is cut from its
# leaf buffer and hung, through an sg13g2_buf_16 beside the macro's pins, on the net that feeds the
# region buffer above it, or on a tree net up to three levels higher where that net already has
# the fanout limit; align_macro_clocks then delays it to its target. Leaf buffers left with no load
# are removed.
proc hoist_macro_clocks {fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set inst [sta::sta_to_db_inst $cell]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match *CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend nets [$net getName] $iterm
    }
    dict for {name iterms} $nets {
      set net [$block findNet $name]
      set pins [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,]
      set above $net
      set driver [clock_driver $above]
      while {$driver ne "" && ([string match clkbuf_* [$driver getName]] || [string match clock_fanout_* [$driver getName]])} {
        set above [[clock_input $driver] getNet]
        set driver [clock_driver $above]
      }
      if {$driver eq "" || ![string match *_region_* [$driver getName]]} {
        puts "macro clock [$inst getName] $pins: no region buffer above, left on its leaf"
        continue
      }
      # the net that feeds the region buffer, or a tree net further up where that one is full
      set feed [[clock_input $driver] getNet]
      for {set climb 0} {1} {incr climb} {
        set loads 0
        foreach iterm [$feed getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set feed_driver [clock_driver $feed]
        if {$loads < $fanout || $climb >= 3 || $feed_driver eq "" || ![string match clkbuf_* [$feed_driver getName]]} break
        set feed [[clock_input $feed_driver] getNet]
      }
      if {$loads >= $fanout} {
        puts "macro clock [$inst getName] $pins: [$feed getName] drives $loads pins already, left on its leaf"
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set y [expr {$sum_y / [llength $iterms]}]
      set buffer [odb::dbInst_create $block $master clock_macro_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # The net's name differs from the buffer's: a SPEF node of a net named like an instance
      # (clock_macro_13:10) reads as that instance's pin, and the reader dropped the node's
      # resistance and capacitance (2,578 STA-1652 warnings in the ninth pass).
      set out [odb::dbNet_create $block clock_macro_net_$count]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      # leaf buffers left with no load
      set removed 0
      set idle $net
      while {$idle ne "NULL"} {
        set loaded 0
        foreach iterm [$idle getITerms] {
          if {[$iterm isInputSignal]} {
            incr loaded
          }
        }
        if {$loaded > 0} break
        set idle_driver [clock_driver $idle]
        if {$idle_driver eq "" || ![string match clkbuf_* [$idle_driver getName]]} break
        set next [[clock_input $idle_driver] getNet]
        odb::dbInst_destroy $idle_driver
        odb::dbNet_destroy $idle
        incr removed
        set idle $next
      }
      puts "macro clock [$inst getName] $pins: hung on [$feed getName] above [$driver getName], $removed idle tree buffers removed"
      incr count
    }
  }
  puts "macro clocks: $count nets hung above their region buffers"
  return $count
}
