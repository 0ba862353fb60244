proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Every net on a new, moved or resized cell loses its wires, to be routed again.
proc unroute_touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return [list [dict size $touched] $removed]
}

proc drop_stale_wires {before} {
  lassign [unroute_touched_nets $before] touched removed
  puts "stale wires: $removed of $touched nets on new, moved or resized cells lost their wires"
}

# The detailed router can stop on a pin that it finds no access point for (DRT-1231), on a net that
# the round did not touch, as in the second round of the fifth pass's trial. That net loses its
# wires and the route starts again.
proc detailed_route_retrying {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 40 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      puts "detailed route: no access point on $pin, net [$net getName] loses its wires"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "detailed route kept stopping on pins without access points"
}

proc route_with_antennas {stage} {
  set drc $::report_dir/${stage}_drc.rpt
  detailed_route_retrying $drc
  # The fifth pass's last round ended its second antenna round with one net at 208 against 200.
  for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    set violations [check_antennas]
    sta::redirect_string_end
    puts "$stage: antenna round $round, $violations nets over the rule"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    clear_guide_congestion
    detailed_route_retrying $drc
  }
  # One clock leaf net kept a Metal2 wire of 216 times its register's clock gate area through three
  # diode rounds in every round of the sixth pass, the diode landing on another part of the net each
  # time. A gate still over the rule after the diode rounds gets an sg13g2_buf_8 beside it, whose
  # input has three times the gate area of a register's clock pin, and the design is routed again.
  if {$violations > 0} {
    set before [snapshot_cells]
    global_route -start_incremental
    set buffered [buffer_antenna_gates $stage]
    legalise_changed_cells $before
    unroute_touched_nets $before
    global_route -end_incremental -allow_congestion
    clear_guide_congestion
    detailed_route_retrying $drc
    sta::redirect_string_begin
    set violations [check_antennas]
    sta::redirect_string_end
    puts "$stage: $buffered gates over the antenna rule given a buffer, $violations nets over the rule after"
  }
  sta::redirect_file_begin $::report_dir/${stage}_antenna.rpt
  check_antennas -verbose
  sta::redirect_file_end
  set channel [open $drc]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  puts "$stage: $count routing violations"
}

# Clock wires that detour round the macro rows leave registers on a slow edge even behind an
# sg13g2_buf_16. Such a register gets an sg13g2_buf_8 of its own beside its clock pin.
# Each leaf net driven by an sg13g2_buf_16 with a register clock pin over the limit gets an
# sg13g2_buf_8 for each group of its register loads that lie within 50 um of one another, at the
# group's centre, and not only one at the slow pin: in the seventh pass the last round gave one such
# pin on clknet_4_7_0__23498_ a buffer, and the net, routed again round frame 4's neighbour, left
# the three registers 230 um from it at 293 ps at the typical corner.
proc buffer_slow_clock_pins {limit} {
  set nets [dict create]
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_16"} continue
    dict set nets [get_full_name $net] $net
  }
  set count 0
  set grouped 0
  dict for {name net} $nets {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || ![dict exists $register_clocks [get_full_name $pin]]} continue
      lappend loads [list $pin {*}[centre $inst]]
    }
    # greedy groups: a load joins the first group with a member within 50 um of it
    set groups {}
    foreach load $loads {
      lassign $load pin x y
      set joined -1
      for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach member [lindex $groups $index] {
          lassign $member other ox oy
          if {abs($x - $ox) + abs($y - $oy) <= 50.0} {
            set joined $index
            break
          }
        }
        if {$joined >= 0} break
      }
      if {$joined < 0} {
        lappend groups [list $load]
      } else {
        lset groups $joined [concat [lindex $groups $joined] [list $load]]
      }
    }
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set pins [lmap member $group {get_full_name [lindex $member 0]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clock_pin_buffer_$count -net_name clock_pin_$count
      incr count
      incr grouped [llength $group]
    }
  }
  puts "leaf nets with a clock pin over $limit ns: [dict size $nets], given $count buffers for $grouped register clock pins"
  return $count
}

# The resizer buffers a net along its Steiner tree, so a routed net that detours far round a macro
# row keeps its overload after repair_design. Each data net whose driver or load breaks the slew or
# capacitance limit on the extracted wires gets an sg13g2_buf_16 beside the driver.
proc buffer_overloaded_drivers {tag} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set listed 0
  foreach line [split $report \n] {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "unread line in the electrical report: $line"
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [sta::sta_to_db_master [get_lib_cells -of_objects $cell]]
    if {[$master isBlock] || [$master isPad] || [string match clock_* [get_full_name $cell]]} continue
    dict set drivers [get_full_name $net] [sta::sta_to_db_inst $cell]
  }
  set count 0
  dict for {net inst} $drivers {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location [list [microns $x] [microns $y]] \
      -buffer_name ${tag}_drive_$count -net_name ${tag}_drive_$count
    incr count
  }
  puts "$tag: $listed electrical violations, $count drivers given an sg13g2_buf_16"
  return $count
}

proc changed_cells {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr count
    }
  }
  return $count
}

# Only new and resized cells move when the repairs are legalised, so that the nets of their
# neighbours keep their wires. Held cells left no room for 165 new and resized cells in the
# fourth pass (DPL-0036), so the decap cells within 8 um and one row of each changed cell
# make way first. Where the legaliser still finds no room, every cell may move.
proc legalise_changed_cells {before} {
  set block [ord::get_db_block]
  set margin_x [dbu 8.0]
  set margin_y [dbu [expr {$::row_height * 0.5}]]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      set box [$inst getBBox]
      lappend changed [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $changed {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "legalising: $cleared decap cells cleared beside [llength $changed] changed cells"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    puts "legalised with [llength $locked] cells held in place"
    return
  }
  puts "legalising with [llength $locked] cells held in place failed ($message), so every cell may move"
  detailed_placement
}

# The SRAM outputs may drive 64 fF, and 29 of them drove up to 107 fF on the extracted wires of
# the third routed database. Each such output gets an sg13g2_buf_8 beside its pin.
proc buffer_macro_outputs {tag} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "unread line in the capacitance report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] $iterm
  }
  set count 0
  dict for {net iterm} $nets {
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name ${tag}_macro_output_$count -net_name ${tag}_macro_output_$count
    incr count
  }
  puts "$tag: $count macro outputs given an sg13g2_buf_8"
}

# The counts that decide whether a round has work, written before its repairs.
proc report_violations {stage} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set electrical [regexp -all {VIOLATED} $report]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d slew and capacitance violations" \
    $stage $setup $hold $electrical]
}

# The detailed route can end with a few violations. Every signal net that the router's report
# names loses its wires and is routed again, up to three times; from the second time on, so do the
# signal nets whose global-route guides come within 10 um a time of a violation, to give the router room. In the
# seventh pass one reroute cleared the first three rounds' violations, and left the fourth round's
# 7 Metal5 shorts to the supply straps above frame 4 and symbol 0 for sign-off. The second time, a
# net that has to cross a macro row also gets a buffer beside the row's end (detour_macro_crossings).
proc reroute_violating_nets {stage} {
  set block [ord::get_db_block]
  set drc $::report_dir/${stage}_drc.rpt
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    set channel [open $drc]
    set report [read $channel]
    close $channel
    set violations [regexp -all {violation type} $report]
    set nets [dict create]
    set boxes {}
    foreach {match names x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      lappend boxes [list $x0 $y0 $x1 $y1]
      foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets $name $net
      }
    }
    if {[llength $boxes] != $violations} {
      error "$stage: $violations routing violations in $drc, [llength $boxes] of them read"
    }
    puts "$stage: attempt $attempt, $violations routing violations on [dict size $nets] signal nets"
    if {[dict size $nets] == 0 || $attempt > 3} break
    set grow [expr {($attempt - 1) * 10.0}]
    if {$grow > 0} {
      set near 0
      set grown {}
      foreach violation $boxes {
        lassign $violation x0 y0 x1 y1
        lappend grown [list [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
          [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
      }
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          set gx0 [$box xMin]
          set gy0 [$box yMin]
          set gx1 [$box xMax]
          set gy1 [$box yMax]
          set hit 0
          foreach violation $grown {
            lassign $violation x0 y0 x1 y1
            if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            dict set nets [$net getName] $net
            incr near
            break
          }
        }
      }
      puts "$stage: attempt $attempt, $near more nets within $grow um of a violation lose their wires"
    }
    global_route -start_incremental
    if {$attempt == 2} {
      set before [snapshot_cells]
      if {[detour_macro_crossings $stage $nets] > 0} {
        legalise_changed_cells $before
        unroute_touched_nets $before
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
    clear_guide_congestion
    detailed_route_retrying $drc
  }
  puts "$stage: $violations routing violations left"
  sta::redirect_file_begin $::report_dir/${stage}_antenna.rpt
  check_antennas -verbose
  sta::redirect_file_end
  return $violations
}

# An incremental global route with -allow_congestion still marks the guides of an overflowing
# region as congested, and the detailed router then refuses the whole design (DRT-0352). Such
# guides are made again without the mark, as a full global route with -allow_congestion leaves
# them, and the detailed router settles the overflow.
proc clear_guide_congestion {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set to_term [$guide isConnectedToTerm]
      set jumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      set fresh [odb::dbGuide_create $net $layer $via_layer $box 0]
      $fresh setIsConnectedToTerm $to_term
      $fresh setIsJumper $jumper
      incr cleared
    }
  }
  puts "congestion marks cleared on $cleared guides"
  return $cleared
}

# In shift every register is clocked by clk, the host and SPI registers through their clock muxes'
# test inputs. A chain of delay cells at each test input brings the mean arrival behind the mux to
# the mean of all registers at the slow corner, so that the port registers stay within sign-off's
# port skew. The functional clocks do not pass the chain.
proc balance_test_clocks {tag} {
  set steps {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_8 0.16}
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend all $arrival
    }
  }
  set target [mean $all]
  set count 0
  foreach name $::clock_mux_cells {
    set mux [get_cells $name]
    set test_pin [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
    lassign [centre [sta::sta_to_db_inst $mux]] x y
    # The middle of the muxed registers' range goes to the mean, not their own mean: in the fifth
    # pass the SPI side's mean came to the tree's mean and its earliest register,
    # u_spi_slave.u_ack_sync.stage2_q, stayed 1.50 ns before it against the 1.2 ns port skew limit.
    # The arrivals are read again after each pass, since a chain's delay is not the sum of its
    # cells' steps.
    for {set pass 1} {$pass <= 3} {incr pass} {
      set behind {}
      foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[clock_source [sta::sta_to_db_pin $pin]] ne $name} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
          lappend behind $arrival
        }
      }
      if {[llength $behind] == 0} {
        error "no clocked registers behind $name"
      }
      set low [tcl::mathfunc::min {*}$behind]
      set high [tcl::mathfunc::max {*}$behind]
      set delay [expr {$target - ($low + $high) / 2.0}]
      puts [format "%s: pass %d, %d registers behind %s from %.3f to %.3f ns (mean %.3f), mean of all %.3f ns" \
        $tag $pass [llength $behind] $name $low $high [mean $behind] $target]
      set inserted 0
      foreach {cell step} $steps {
        while {$delay >= $step - 0.04} {
          insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $test_pin]] -location [list $x [expr {$y + $::row_height}]] \
            -buffer_name ${tag}_test_delay_$count -net_name ${tag}_test_delay_$count
          set delay [expr {$delay - $step}]
          incr count
          incr inserted
        }
      }
      if {$inserted == 0} break
    }
  }
  puts "$tag: $count delay cells on the clock muxes' test inputs"
}

# the first cell above a clock pin that is neither a buffer, a delay cell nor a clock gate
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_slgcp_1"} {
      return [$driver getName]
    }
    set net NULL
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set net [$other getNet]
      }
    }
  }
  return ""
}

# the gates that check_antennas finds over the rule, each given an sg13g2_buf_8 beside it
proc buffer_antenna_gates {stage} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  set count [check_antennas -verbose]
  set report [sta::redirect_string_end]
  set pins [dict create]
  set pin ""
  foreach line [split $report \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {VIOLATED} $line]} {
      if {$pin eq ""} {
        error "$stage: an antenna violation with no pin before it: $line"
      }
      dict set pins $pin 1
    }
  }
  if {$count > 0 && [dict size $pins] == 0} {
    error "$stage: $count nets over the antenna rule, but no violating pin read from the report"
  }
  set buffered 0
  foreach name [dict keys $pins] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "$stage: no instance for the antenna pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      puts "$stage: antenna pin $name is not a standard cell input, left to sign-off"
      continue
    }
    set load [get_pins -quiet $name]
    if {[llength $load] != 1} {
      error "$stage: the antenna pin $name is not found in the timing graph"
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $load]] \
      -location [list [microns $x] [microns $y]] -buffer_name antenna_buffer_${stage}_$buffered -net_name antenna_buffer_${stage}_$buffered
    puts "$stage: antenna gate $name given an sg13g2_buf_8"
    incr buffered
  }
  return $buffered
}

# The SRAMs' read data goes straight to read-data registers, which a clock gate loads only on a
# read. The balancing works on placement and global-route estimates, and on the sixth pass's
# extracted wires frame 3's read-data registers clocked 1.39 ns before their macro at the slow
# corner (4.72 against 6.11 ns), so that 211 read paths missed setup by up to 0.562 ns at sign-off.
# Each leaf clock net whose registers capture a macro path with less than the margin gets a delay
# chain ahead of those registers: as long as the largest shortfall among them, and no longer than
# the least setup slack of the paths that they launch, less the margin. The read paths then borrow
# from the next stage, on the extracted wires that sign-off reads. The steps are the cells' delays
# at the slow corner in the sixth pass's sign-off paths; the chains are measured again after each
# pass and topped up ahead of their first cell.
proc skew_macro_captures {tag margin} {
  set steps {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.245 sg13g2_buf_8 0.10}
  set register_clocks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set count 0
  set chains [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    port_skew_measure
    set need [dict create]
    set endpoints 0
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
      foreach path [find_timing_paths -from $macro -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        if {[[sta::sta_to_db_master [get_lib_cells -of_objects $register]] isBlock]} continue
        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1 || ![dict exists $register_clocks [get_full_name $clock_pin]]} continue
        set leaf [get_full_name [get_nets -of_objects $clock_pin]]
        set shortfall [expr {$margin - [get_property $path slack]}]
        if {![dict exists $need $leaf] || [dict get $need $leaf] < $shortfall} {
          dict set need $leaf $shortfall
        }
        incr endpoints
      }
    }
    set inserted 0
    dict for {leaf shortfall} $need {
      set registers {}
      set allow 1e9
      foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        if {![dict exists $register_clocks [get_full_name $pin]]} continue
        set register [get_cells -of_objects $pin]
        if {[[sta::sta_to_db_master [get_lib_cells -of_objects $register]] isBlock]} continue
        lappend registers $pin
        foreach output [get_pins -of_objects $register -filter "direction == output"] {
          set slack [get_property $output slack_max]
          if {$slack ne "" && abs($slack) < 1e6} {
            set allow [expr {min($allow, $slack)}]
          }
        }
      }
      if {[llength $registers] == 0} continue
      set room [port_skew_room $registers $margin]
      set delay [expr {min($shortfall, $allow - $margin, $room)}]
      puts [format "%s: pass %d, leaf %s, %d registers, read shortfall %.3f ns, launch slack %.3f ns, port skew room %.3f ns, delay %.3f ns" \
        $tag $pass $leaf [llength $registers] $shortfall $allow $room $delay]
      if {$delay < 0.05} continue
      # A leaf that a chain already drives gets its new cells ahead of the chain's first cell.
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
      set chained [dict exists $chains [get_full_name $driver]]
      if {$chained} {
        set head [dict get $chains [get_full_name $driver]]
        set loads [list [get_full_name [get_pins -of_objects [get_cells $head] -filter "direction == input"]]]
        lassign [centre [sta::sta_to_db_inst [get_cells $head]]] x y
        set cells {}
      } else {
        set loads [lmap pin $registers {get_full_name $pin}]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $registers {
          lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
        }
        set x [expr {$sum_x / [llength $registers]}]
        set y [expr {$sum_y / [llength $registers]}]
        # an sg13g2_buf_8 drives the registers, and the delay cells go ahead of it
        set cells {sg13g2_buf_8}
        set delay [expr {$delay - [dict get $steps sg13g2_buf_8]}]
      }
      set cells [concat $cells [delay_steps $delay $steps]]
      if {[llength $cells] == 0} continue
      set last ""
      foreach cell $cells {
        set name ${tag}_capture_skew_${count}_
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name -net_name $name
        set last [get_full_name [get_cells $name*]]
        set loads [list [get_full_name [get_pins -of_objects [get_cells $name*] -filter "direction == input"]]]
        incr count
        incr inserted
      }
      # the chain's last cell drives the registers and its first cell is the head
      if {$chained} {
        dict set chains [get_full_name $driver] $last
      } else {
        set first_name ${tag}_capture_skew_[expr {$count - [llength $cells]}]_
        dict set chains [get_full_name [get_cells $first_name*]] $last
      }
    }
    puts "$tag: pass $pass, $endpoints macro read endpoints under a margin of $margin ns, $inserted skew cells"
    if {$inserted == 0} break
  }
  puts "$tag: $count skew cells ahead of macro read registers"
  return $count
}

# A clock gate's enable is timed against the gate's own clock pin, which comes before the registers
# that it gates by the depth of its subtree and of the balancing chain after it (1.16 ns for a read
# gate of the sixth pass at the slow corner). That pass ended with the enable of _50354_ at -0.384 ns
# at sign-off, which sizing could not close. A gate whose enable still misses the margin after the
# round's setup repair gets delay cells ahead of its clock pin: as many as the shortfall, no more
# than the least setup slack of the paths that its registers and macros launch, nor than the
# enable's own hold slack, each less the margin, and at most the limit in one round. Each pass
# reads the slack again. Put ahead of the setup repair in a trial of the seventh pass, it gave
# _50354_ 3.47 ns before sizing had worked, and hold repair then left 1.89 ns of hold unmended.
# The branch gates at the root are left to sizing: they gate hundreds of registers (the output
# gate's registers launched at -0.091 ns in a probe), and a probe that put 0.95 ns ahead of the
# frame read gate read a worst setup slack of -13.075 ns in the design, on no path that
# find_timing_paths reports; the cause is not found.
proc skew_clock_gates {tag margin limit} {
  set steps {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.245 sg13g2_buf_8 0.10}
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
  set count 0
  set given [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    port_skew_measure
    set need [dict create]
    foreach path [find_timing_paths -to $enables -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set gate [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {$gate in $::branch_gates} continue
      dict set need $gate [expr {$margin - [get_property $path slack]}]
    }
    set inserted 0
    dict for {gate shortfall} $need {
      if {![dict exists $given $gate]} {
        dict set given $gate 0.0
      }
      # the registers and macros behind the gate, through buffers, delay cells and further gates
      set allow 1e9
      set sinks 0
      set sink_clocks {}
      set pending [list [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
      while {[llength $pending] > 0} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set master [get_property $cell ref_name]
          if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_slgcp_1"} {
            lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            continue
          }
          incr sinks
          if {[dict exists $::port_skew_registers [get_full_name $load]]} {
            lappend sink_clocks $load
          }
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && abs($slack) < 1e6} {
              set allow [expr {min($allow, $slack)}]
            }
          }
        }
      }
      # The same delay takes hold slack from the enable, which repair cannot give back without
      # taking setup from it again.
      set enable_hold [get_property [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == GATE"] slack_min]
      if {$enable_hold eq "" || abs($enable_hold) > 1e6} {
        error "$tag: no hold slack at the enable of $gate"
      }
      set room [port_skew_room $sink_clocks $margin]
      set delay [expr {min($shortfall, $allow - $margin, $enable_hold - $margin, $limit - [dict get $given $gate], $room)}]
      puts [format "%s: pass %d, clock gate %s, %d sinks, enable shortfall %.3f ns, launch slack %.3f ns, enable hold slack %.3f ns, port skew room %.3f ns, delay %.3f ns" \
        $tag $pass $gate $sinks $shortfall $allow $enable_hold $room $delay]
      # An sg13g2_buf_8 drives the gate's clock pin, and the delay cells go ahead of it: a delay
      # cell's slow edge at the clock pin lengthens the enable's setup time. A chain from an
      # earlier pass or round gets its new cells ahead of that buffer.
      set clock_pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
      set chained [expr {[string match *_gate_skew_* [get_full_name $driver]] && [get_property $driver ref_name] eq "sg13g2_buf_8"}]
      set cells {}
      if {!$chained && $delay >= [dict get $steps sg13g2_buf_8] * 0.75} {
        lappend cells sg13g2_buf_8
        set delay [expr {$delay - [dict get $steps sg13g2_buf_8]}]
      }
      set cells [concat $cells [delay_steps $delay $steps]]
      if {$chained} {
        set loads [list [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]]
      } else {
        set loads [list [get_full_name $clock_pin]]
      }
      lassign [centre [sta::sta_to_db_inst [get_cells $gate]]] x y
      foreach cell $cells {
        dict set given $gate [expr {[dict get $given $gate] + [dict get $steps $cell]}]
        set name ${tag}_gate_skew_${count}_
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name -net_name $name
        # the first cell is the buffer at the clock pin, and the delay cells go ahead of it
        if {$cell eq "sg13g2_buf_8"} {
          set loads [list [get_full_name [get_pins -of_objects [get_cells $name*] -filter "direction == input"]]]
        }
        incr count
        incr inserted
      }
    }
    puts "$tag: pass $pass, [dict size $need] clock gate enables under a margin of $margin ns, $inserted skew cells"
    if {$inserted == 0} break
  }
  return $count
}

# The delay cells for a delay, largest first: a step is taken while the delay left is at least three
# quarters of it.
proc delay_steps {delay steps} {
  set cells {}
  foreach {cell step} $steps {
    while {$delay >= $step * 0.75} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

# Sign-off holds each register on a port path within a limit of its clock's mean arrival at the
# registers, at every corner: 0.5 ns for clk in the functional and BIST modes, and 1.2 ns in shift,
# where scan_en makes every scan register a port register. The functional rounds' clock delays
# (macro captures, clock gates, port registers) are bounded here at the slow corner, which spreads
# the arrivals most. The seventh pass bounded them by slack alone: its capture chains left
# u_frame_buffer.word_q[21] 2.01 ns after the shift mean, and the mean that they raised stood
# 0.54 ns after the tx_data registers in the functional mode.
set port_skew_shift 1.2
set port_skew_func 0.5
set port_skew_registers [dict create]
set port_skew_mean 0.0
set port_delay_count 0

# The registers that only clk reaches, macros left out, each with its limit: the functional one for
# the registers behind the forwarded outputs tx_data and tx_strobe, which sign-off counts as the
# functional port registers of clk (13 in the seventh pass), the shift one for the rest. The flow
# leaves test_mode free, so clk reaches the host and SPI registers through their clock muxes as
# well: those are left out, as sign-off's functional mode leaves them out of clk's mean. The
# forwarded outputs are false paths in the flow (mute_forwarded_outputs), so their registers are
# found through the netlist. The mean is read again by port_skew_measure.
proc port_skew_setup {} {
  set clk [get_clocks clk]
  set ::port_skew_registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clk] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set others 0
    foreach clock [get_property $pin clocks] {
      if {$clock ne $clk} {
        incr others
      }
    }
    if {$others > 0} continue
    dict set ::port_skew_registers [get_full_name $pin] [list $pin $::port_skew_shift]
  }
  if {[dict size $::port_skew_registers] == 0} {
    error "port skew: no registers clocked by clk alone"
  }
  set count 0
  foreach cell [get_fanin -to [get_ports {tx_data[*] tx_strobe}] -flat -only_cells -startpoints_only] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} continue
    set name [get_full_name $clock_pin]
    if {![dict exists $::port_skew_registers $name]} {
      error "port skew: $name drives a forwarded output but is not a register of clk alone"
    }
    dict set ::port_skew_registers $name [list $clock_pin $::port_skew_func]
    incr count
  }
  if {$count == 0} {
    error "port skew: no register found behind tx_data and tx_strobe"
  }
  port_skew_measure
  puts [format "port skew: %d registers of clk alone, %d of them behind the forwarded outputs, mean arrival %.3f ns" \
    [dict size $::port_skew_registers] $count $::port_skew_mean]
  return $count
}

proc port_skew_measure {} {
  set values {}
  dict for {name entry} $::port_skew_registers {
    set arrival [get_property [lindex $entry 0] arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "port skew: no clock arrival at the registers of clk"
  }
  set ::port_skew_mean [mean $values]
  return $::port_skew_mean
}

# How much later the given register clock pins may be clocked: the least of the mean plus each
# pin's limit, less the margin, less its arrival. Pins of other clocks do not bound it.
proc port_skew_room {pins margin} {
  set room 1e9
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $::port_skew_registers $name]} continue
    set limit [lindex [dict get $::port_skew_registers $name] 1]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "port skew: no clock arrival at $name"
    }
    set room [expr {min($room, $::port_skew_mean + $limit - $margin - $arrival)}]
  }
  return $room
}

# A register on a functional port path that the tree clocks earlier than the mean by more than its
# limit less the margin gets a delay chain of its own, an sg13g2_buf_8 at its clock pin and delay
# cells ahead of it, as long as brings it to the mean and no longer than the least setup slack of
# the paths that it launches, less the margin. A chain from an earlier round is topped up ahead of
# its first cell. A register later than the mean by more than that is reported; nothing here can
# clock it earlier.
proc balance_port_registers {tag margin} {
  set steps {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.245 sg13g2_buf_8 0.10}
  port_skew_measure
  set count 0
  set late 0
  set given {}
  dict for {name entry} $::port_skew_registers {
    lassign $entry pin limit
    if {$limit != $::port_skew_func} continue
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival - $::port_skew_mean}]
    if {$offset > $limit - $margin} {
      puts [format "%s: port register %s at %.3f ns, %.3f ns after the mean" $tag $name $arrival $offset]
      incr late
      continue
    }
    if {-$offset <= $limit - $margin} continue
    set register [get_cells -of_objects $pin]
    set allow 1e9
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && abs($slack) < 1e6} {
        set allow [expr {min($allow, $slack)}]
      }
    }
    set delay [expr {min(-$offset, $allow - $margin)}]
    puts [format "%s: port register %s at %.3f ns, mean %.3f ns, launch slack %.3f ns, delay %.3f ns" \
      $tag $name $arrival $::port_skew_mean $allow $delay]
    if {$delay <= 0} continue
    incr count [delay_register_clock $tag $pin $delay $steps]
    lappend given $delay
  }
  # The transmitter's outputs are timed against the forwarded clock tx_clk, whose register is no
  # port register to sign-off but launches the clock that the data are checked against: in the
  # eighth pass the data registers came 0.6 ns later and the forwarded clock did not, and
  # output setup missed by 0.102 ns at tx_data[11]. The tx_clk register takes the mean of the
  # delays given to the port registers, in the same way.
  if {[llength $given] > 0} {
    set delay [mean $given]
    foreach cell [get_fanin -to [get_ports tx_clk] -flat -only_cells -startpoints_only] {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      if {[llength $pin] != 1} continue
      incr count [delay_register_clock $tag $pin $delay $steps]
      puts [format "%s: forwarded clock register %s delayed by %.3f ns" $tag [get_full_name $pin] $delay]
    }
  }
  puts "$tag: $count delay cells ahead of port registers, $late port registers late"
  return $count
}

# In shift every scan register is a port register, held to 1.2 ns of the mean. A group of
# registers that the repairs left earlier than that, less the margin, gets a delay chain at its root
# (the nearest clock gate or region buffer above it), as long as its latest register and the setup
# slack of the paths that its registers launch allow. Only groups with no group below them are
# delayed. The sixteenth pass ended with the 64 read-data registers of frame 0 behind their load
# gate 1.33 ns before the shift mean at sign-off. Sign-off reads the early registers with the early
# derate, about 0.26 ns before this view at 5.2 ns of insertion, which the margin covers.
proc balance_shift_port_groups {tag margin} {
  set steps {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.245 sg13g2_buf_8 0.10}
  port_skew_measure
  array set members {}
  dict for {name entry} $::port_skew_registers {
    lassign $entry pin limit
    if {$limit != $::port_skew_shift} continue
    set root [group_root [sta::sta_to_db_pin $pin]]
    if {$root eq ""} continue
    lappend members([$root getName]) $pin
  }
  set parents {}
  foreach name [array names members] {
    set input [clock_input [$::block findInst $name]]
    if {$input eq "NULL"} continue
    set above [group_root $input]
    if {$above ne ""} {
      dict set parents [$above getName] 1
    }
  }
  set count 0
  set groups 0
  foreach name [lsort [array names members]] {
    if {[dict exists $parents $name] || $name in $::branch_gates || [string match clock_trunk* $name]} continue
    set arrivals [lmap pin $members($name) {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set need [expr {$::port_skew_mean - ($::port_skew_shift - $margin) - $earliest}]
    if {$need <= 0.05} continue
    set room [expr {$::port_skew_mean + $::port_skew_shift - $margin - $latest}]
    set allow 1e9
    foreach pin $members($name) {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && abs($slack) < 1e6} {
          set allow [expr {min($allow, $slack - 0.15)}]
        }
      }
    }
    set delay [expr {min($need, $room, $allow)}]
    puts [format "%s: shift port group %s, %d registers from %.3f to %.3f ns, mean %.3f ns, need %.3f ns, room %.3f ns, launch allows %.3f ns, delay %.3f ns" \
      $tag $name [llength $members($name)] $earliest $latest $::port_skew_mean $need $room $allow $delay]
    if {$delay < 0.1} continue
    set root [$::block findInst $name]
    set net [[clock_output $root] getNet]
    lassign [centre $root] x y
    # named apart from the port registers' chains, which delay_register_clock tops up
    foreach cell [lreverse [delay_steps $delay $steps]] {
      set cell_name ${tag}_group_delay_${::port_delay_count}_
      incr ::port_delay_count
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x [expr {$y + $::row_height}]] \
        -buffer_name $cell_name -net_name $cell_name
      incr count
    }
    incr groups
  }
  puts "$tag: $count delay cells at the roots of $groups shift port groups"
  return $count
}

# A delay chain of its own ahead of a register's clock pin, an sg13g2_buf_8 at the pin and delay
# cells ahead of it, or new delay cells ahead of the chain that an earlier round put there.
proc delay_register_clock {tag pin delay steps} {
  set register [get_cells -of_objects $pin]
  set head ""
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  while {[string match *_port_delay_* [get_full_name $driver]]} {
    set head $driver
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  }
  if {$head ne ""} {
    set loads [list [get_full_name [get_pins -of_objects $head -filter "direction == input"]]]
    set cells {}
  } else {
    set loads [list [get_full_name $pin]]
    set cells {sg13g2_buf_8}
    set delay [expr {$delay - [dict get $steps sg13g2_buf_8]}]
  }
  set cells [concat $cells [delay_steps $delay $steps]]
  lassign [centre [sta::sta_to_db_inst $register]] x y
  set count 0
  foreach cell $cells {
    set cell_name ${tag}_port_delay_${::port_delay_count}_
    incr ::port_delay_count
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $cell_name -net_name $cell_name
    set loads [list [get_full_name [get_pins -of_objects [get_cells $cell_name*] -filter "direction == input"]]]
    incr count
  }
  return $count
}

# OpenROAD's abstract of an SRAM has no antenna values, so check_antennas passes a long net into a
# macro input while the kit's rule, read on the GDS with the macro's own gates, fails it. The
# stricter antenna deck failed the seventh pass at 6 gates of transform bank 0, on address nets of
# 220 to 260 um that hold buffers had split off their diodes. Each signal net into a macro input
# whose pins span more than the reach (half-perimeter) and that has no diode gets an
# sg13g2_antennanp beside the macro pin, which the round's legalising places and routing joins.
proc diode_macro_inputs {tag reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "$tag: no sg13g2_antennanp in the library"
  }
  set limit [dbu $reach]
  set seen [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set name [$net getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set span [$net getTermBBox]
      if {[$span dx] + [$span dy] < $limit} continue
      set diodes 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
          incr diodes
        }
      }
      if {$diodes > 0} continue
      # beside the pin, outside the macro edge that it sits on
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gap [dbu 2.0]
      if {abs($y - [$macro yMin]) <= abs($y - [$macro yMax])} {
        set y [expr {[$macro yMin] - $gap - [dbu $::row_height]}]
      } else {
        set y [expr {[$macro yMax] + $gap}]
      }
      set diode [odb::dbInst_create $block $master ${tag}_macro_diode_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  puts "$tag: $count diodes beside macro inputs whose nets reach over $reach um"
  return $count
}

# No vertical layer crosses an SRAM: the macros block Metal1 to Metal4, and Metal5 runs across
# them with the supply straps 22.68 um apart. A net whose driver and load lie above and below a
# macro, both within its width, leaves the router only wrong-way Metal5 over the straps when the
# global route's guides cross the macro: in the eighth pass's first repair round net10280, from
# max_length10281 below symbol 0 to wire10280 above it, kept 5 Metal5 shorts to a VSS strap through
# three reroutes, the last two with up to 65 neighbouring nets routed again. Each such load of a
# violating net gets an sg13g2_buf_8 beside the nearer end of the macro, 20 um out and at its
# middle height, so that both parts of the net can go round the end.
proc detour_macro_crossings {stage nets} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach load $loads {
      set box [$load getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $macros {
        set across [expr {(min($dy, $ly) < [$macro yMin] && max($dy, $ly) > [$macro yMax])}]
        set within [expr {min($dx, $lx) >= [$macro xMin] && max($dx, $lx) <= [$macro xMax]}]
        if {!$across || !$within} continue
        set middle [expr {($dx + $lx) / 2}]
        if {$middle - [$macro xMin] < [$macro xMax] - $middle} {
          set x [expr {max([$macro xMin] - [dbu 20.0], [$core xMin] + [dbu 5.0])}]
        } else {
          set x [expr {min([$macro xMax] + [dbu 20.0], [$core xMax] - [dbu 5.0])}]
        }
        set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
        set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
          error "$stage: the load $pin_name of $name is not found in the timing graph"
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $pin]] \
          -location [list [microns $x] [microns $y]] -buffer_name detour_${stage}_$count -net_name detour_${stage}_$count
        puts [format "%s: %s crosses a macro from (%.1f, %.1f) to (%.1f, %.1f), buffer at (%.1f, %.1f)" \
          $stage $pin_name [microns $dx] [microns $dy] [microns $lx] [microns $ly] [microns $x] [microns $y]]
        incr count
        break
      }
    }
  }
  puts "$stage: $count loads across a macro given a buffer beside its end"
  return $count
}

# A shift round's hold repair sees no functional path. In the ninth pass the last round, in shift
# mode, put an sg13g2_dlygate4sd3_1 (0.87 ns) behind u_symbol_timer.output_start_q for a scan
# input further down its fanout tree, and the functional enable of clock gate _50351_ on the same
# tree closed at -0.327 ns. The nets whose functional setup slack lies under the margin, read from
# the round's input in a child session with the functional constraints (flow/func_critical.tcl),
# are held against the hold repair; each scan input on them that misses hold first gets a buffer of
# its own, on a net that the repair may delay. The margin, 1.0 ns, is the slow-corner delay of the
# largest cell that the hold repair inserts (0.87 ns for that sg13g2_dlygate4sd3_1) and its wire.
proc hold_functional_nets {tag input margin hold_margin} {
  set list $::build_dir/${input}_func_critical.txt
  file delete -force $list
  set saved $::env(FLOW_SDC)
  set ::env(FLOW_SDC) [file join $::project_dir constraints func.sdc]
  set ::env(CRITICAL_INPUT) $input
  set ::env(CRITICAL_MARGIN) $margin
  set ::env(CRITICAL_LIST) $list
  set failed [catch {exec openroad -no_init -exit $::flow_dir/func_critical.tcl >& $::build_dir/logs/${input}_func_critical.log} message]
  set ::env(FLOW_SDC) $saved
  if {$failed || ![file exists $list]} {
    error "the functional slack of $input could not be read: $message (logs/${input}_func_critical.log)"
  }
  set channel [open $list]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names $line
  }
  close $channel

  set held {}
  set missing 0
  set split 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      incr missing
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "SCD"} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6 || $slack >= $hold_margin} continue
      lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
      incr split
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [get_full_name $pin]] -location [list $x [expr {$y + $::row_height}]] \
        -buffer_name ${tag}_scan_split_$split -net_name ${tag}_scan_split_$split
    }
    lappend held $net
  }
  if {$missing > 0} {
    error "$missing of [llength $names] nets in $list are not in the database"
  }
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  puts "$tag: [llength $held] nets under $margin ns of functional setup slack held from hold repair, $split scan inputs on them given a buffer of their own"
  return $held
}

proc release_functional_nets {held} {
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}

# A cell that the library has in one drive strength only cannot be sized up, and repair_timing may
# fail to buffer its output: in the tenth pass's third round it left _40912_, an sg13g2_nand4_1 on
# the path to u_xform_engine.bank_write_data[81], driving 0.109 pF at 1.96 ns of slew (RSZ-0075,
# makeBufferedNet failed), and the endpoint closed at -0.231 ns. Each output pin of a logic cell
# whose setup slack is under the margin and whose slew at the slow corner is over the limit gets an
# sg13g2_buf_4 beside its cell that drives the whole net, and a one- or two-unit buffer becomes an
# sg13g2_buf_4; repair_timing then runs again. On the eleventh pass's routed database, before any
# repair, 80 such drivers (68 given a buffer, 12 buffers resized) took the worst setup at the slow
# corner from -2.92 ns (tns -51.1) to +0.02 ns, with the new nets estimated from placement; the
# transform gate _50354_'s enable, behind an sg13g2_a22oi_1 with 0.170 pF at 1.60 ns and an
# sg13g2_o21ai_1 with 0.158 pF at 2.36 ns, went from -2.013 to +0.596 ns.
#
# A hold cell (sg13g2_dlygate*) has one drive strength too, and the delay that the hold repair
# reckoned with grows with the wire that the round's routing gives its output. In the fourteenth
# pass's first round the hold repair put five sg13g2_dlygate4sd3_1 cells on the compare path of
# u_frame_2's BIST collar with the worst setup slack at +0.20 ns in its own view, with the new nets
# estimated from placement; routed next to the macro's pin edge, three of their output nets
# took 0.078 to 0.111 pF (0.51 to 0.70 ns of slew, 0.96 to 1.23 ns of delay against about 0.75
# unloaded), and the extracted round read -0.97 ns there. A replay of a functional round on that
# database with hold cells left out of this step ended at -0.174 ns on the same path, through the
# same three cells. With HOLD_SLEW_LIMIT given, a hold cell on a path under the margin whose slew
# is over that limit gets an sg13g2_buf_4 beside it that drives its net, so that the cell drives
# the buffer's pin alone; the hold repair that follows in the round makes up any hold it loses.
proc buffer_slow_drivers {tag margin slew_limit {hold_slew_limit ""}} {
  set chosen [dict create]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
    set ref [$master getName]
    set limit $slew_limit
    if {[string match sg13g2_dlygate* $ref]} {
      if {$hold_slew_limit eq "" || [string match clock_* [$inst getName]]} continue
      set limit $hold_slew_limit
    }
    if {[string match sg13g2_buf_4 $ref] || [string match sg13g2_buf_8 $ref] || [string match sg13g2_buf_16 $ref] \
          || [string match sg13g2_*lgcp_* $ref] \
          || [string match sg13g2_antenna* $ref] || [string match sg13g2_fill* $ref] || [string match sg13g2_decap* $ref] \
          || [string match sg13g2_tie* $ref] || [string match clock_* [$inst getName]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slack eq "" || $slew eq "" || abs($slack) > 1e6} continue
      if {$slack >= $margin || $slew <= $limit} continue
      dict set chosen [$net getName] [list $inst $ref $slack $slew $cell]
    }
  }
  set count 0
  set resized 0
  # The nets keep the extracted parasitics that the round read, which would leave the whole wire on
  # the driver's side of a new buffer: the driver's net and the buffer's are estimated again from
  # their placement (flow/eco.tcl sets placement as the parasitics source).
  dict for {net entry} $chosen {
    lassign $entry inst ref slack slew cell
    puts [format "%s: %s (%s) drives %s at %.3f ns of slew, setup slack %.3f ns" $tag [$inst getName] $ref $net $slew $slack]
    # a one- or two-unit buffer, as repair_design puts on long nets, becomes an sg13g2_buf_4 itself
    if {$ref in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell $cell sg13g2_buf_4
      incr resized
      continue
    }
    lassign [centre $inst] x y
    set name ${tag}_slow_driver_${count}_
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name $name -net_name $name
    set buffer [get_cells $name*]
    foreach direction {input output} {
      est::estimate_parasitic_net [lindex [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == $direction"]] 0]
    }
    incr count
  }
  puts "$tag: [dict size $chosen] slow drivers on paths under a setup margin of $margin ns, $count given an sg13g2_buf_4, $resized buffers made sg13g2_buf_4"
  return [dict size $chosen]
}

# The electrical repairs buffer a net's loads with the smallest buffer, sg13g2_buf_1, and no setup
# repair follows them in a shift round, or after the second repair of a functional one. On the
# twelfth pass the last, shift round put fanout13875 (sg13g2_buf_1, +0.76 ns) on a functional path
# met at +0.145 ns, and a replay of its rounds 3 and 4 with a431adb put fanout13884 (sg13g2_buf_1,
# 10 loads, 0.834 ns at 0.933 ns of slew) on u_core.u_projection.projection_write_enable's tree,
# which closed u_xform_engine.bank_write_data[121] at -0.047 ns. Each sg13g2_buf_1 or _2 that is
# new since BEFORE and hangs on a functionally critical net becomes an sg13g2_buf_4. CRITICAL is a
# list file of net names (a shift round, which reads no functional slack) or empty, when the
# driver's setup slack in the loaded, functional constraints is compared with MARGIN. A buffer
# behind a strengthened one counts as critical too. Hold buffers, and the scan-input buffers that
# hold_functional_nets puts on critical nets to keep the scan load off them, stay as they are.
proc strengthen_repair_buffers {tag before critical margin} {
  set nets [dict create]
  if {$critical ne ""} {
    if {![file exists $critical]} {
      error "$tag: no list of functionally critical nets $critical"
    }
    set channel [open $critical]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      dict set nets $line 1
    }
    close $channel
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    if {[string match *_scan_split_* $name] || [regexp {^hold[0-9]+$} $name]} continue
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    lappend candidates $inst
  }
  set strengthened 0
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $candidates {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || $output eq "NULL"} {
        lappend rest $inst
        continue
      }
      if {$critical ne ""} {
        set hit [dict exists $nets [$input getName]]
      } else {
        set driver [get_pins -quiet -of_objects [get_nets [$input getName]] -filter "direction == output"]
        set slack [expr {[llength $driver] == 1 ? [get_property $driver slack_max] : ""}]
        set hit [expr {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $margin}]
      }
      if {!$hit} {
        lappend rest $inst
        continue
      }
      puts "$tag: [$inst getName] ([[$inst getMaster] getName]) on critical net [$input getName] made sg13g2_buf_4"
      replace_cell [get_cells [$inst getName]] sg13g2_buf_4
      dict set nets [$output getName] 1
      incr strengthened
      set changed 1
    }
    set candidates $rest
  }
  puts "$tag: $strengthened new repair buffers on functionally critical nets made sg13g2_buf_4"
  return $strengthened
}
