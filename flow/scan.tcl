proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "no pad $pad"
  }
  return [[$inst findITerm $pin] getNet]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in $::scan_masters && ![string match spare_* [$inst getName]]}]
}

proc is_first_stage {inst} {
  set q [$inst findITerm Q]
  set names [list [plain_name [$inst getName]]]
  if {[$q getNet] ne "NULL"} {
    lappend names [plain_name [[$q getNet] getName]]
  }
  foreach name $names {
    if {[string match $::sync_first_stage $name]} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin, keeping its name and nets. odb can't swap masters with
# different pins, so the flop is rebuilt. SCD stays open until the chains are stitched after placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [pad_net u_pad_scan_en $::pad_input_pin]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {[info exists ::scan_twin($old_master)]} {
      set master [$db findMaster $::scan_twin($old_master)]
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      incr swapped
    } elseif {$old_master in $::scan_masters} {
      [$inst findITerm SCD] disconnect
      incr kept
    } else {
      continue
    }
    [$inst findITerm SCE] connect $enable
  }
  puts "scan: $swapped flops swapped, $kept scan flops from synthesis"
  return $swapped
}

# The branch is the first gate, clock mux or pad met walking up from the clock pin, through
# buffers, inverters and the clock gates that synthesis inferred.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list unclocked $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [plain_name [$net getName]] $inverted]
    }
    set source [$driver getInst]
    set name [plain_name [$source getName]]
    set master [[$source getMaster] getName]
    foreach pattern $::clock_branch_cells {
      if {[string match $pattern $name]} {
        return [list $name $inverted]
      }
    }
    if {[[$source getMaster] isPad]} {
      return [list $name $inverted]
    }
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* { set net [[$source findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$source findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[$source findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default { return [list $name $inverted] }
    }
  }
  error "clock of [$inst getName] does not reach a source"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order flops in bands of 40 um, west to east and back, from south to north or north to south.
proc serpentine {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign [dict get $flop place] x y
    set band [expr {int(floor($y / 40.0))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set across [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $across $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc end_off_first_stage {stretch chain} {
  if {![dict get [lindex $stretch end] first_stage]} {
    return $stretch
  }
  for {set index [expr {[llength $stretch] - 2}]} {$index >= 0} {incr index -1} {
    if {![dict get [lindex $stretch $index] first_stage]} break
  }
  if {$index < 0} {
    error "a stretch of chain $chain holds only synchroniser first stages"
  }
  set moved [lindex $stretch $index]
  return [linsert [lreplace $stretch $index $index] end $moved]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "can't create net $name"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "scan_[string map {. _ / _} [$inst getName]]_[string tolower $pin]"]
  }
  return [$iterm getNet]
}

proc place_beside {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A latch open while the launching clock is low holds the bit through its high phase, so the next
# branch, whose edge may come later, still captures the old value. The latch stands beside the flop
# that it feeds: its path to that flop starts at the falling edge and has half a cycle, while the
# path into it has the whole cycle. Placed beside the launching flop in the fifth pass, the latch
# reached its flop over up to 900 um of wire, and scan_lockup_1_8 missed setup by 0.131 ns at the
# slow corner in the functional mode.
proc insert_lockup {name from_flop to_flop} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [new_net ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from_flop Q]
  lassign [centre $to_flop] x y
  place_beside $latch $x $y
  place_beside $tie [expr {$x + 6.0}] $y
  return [output_net $latch Q]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    lassign [clock_branch $inst] branch inverted
    lappend flops [dict create inst $inst place [centre $inst] branch $branch inverted $inverted \
      first_stage [is_first_stage $inst]]
  }
  set total [llength $flops]
  if {$total < $::scan_chains} {
    error "only $total scan flops"
  }

  # chains in strips from west to east, equal in length
  set flops [lmap item [lsort -real -index 0 [lmap flop $flops {list [lindex [dict get $flop place] 0] $flop}]] {
    lindex $item 1
  }]
  set report [open $::report_dir/scan_chains.rpt w]
  set lockups 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $total / $::scan_chains}]
    set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
    set members [lrange $flops $first $last]

    # one stretch a branch, rising-edge branches first, each swept from where the last one ended
    set branches {}
    foreach flop $members {
      dict lappend branches [list [dict get $flop inverted] [dict get $flop branch]] $flop
    }
    # A stretch ends at a lockup latch or at the chain's end, and a synchroniser's first stage
    # must feed nothing there but its own second stage.
    set order {}
    set upward 1
    foreach key [lsort -index 0 [dict keys $branches]] {
      lappend order {*}[end_off_first_stage [serpentine [dict get $branches $key] $upward] $chain]
      set upward [expr {!$upward}]
    }

    set net [pad_net u_pad_scan_in_$chain $::pad_input_pin]
    if {$net eq "NULL"} {
      set net [new_net scan_in_$chain]
      [[$block findInst u_pad_scan_in_$chain] findITerm $::pad_input_pin] connect $net
    }
    puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
    set previous ""
    foreach flop $order {
      set inst [dict get $flop inst]
      if {$previous ne "" && [dict get $previous branch] ne [dict get $flop branch]
          && [dict get $previous inverted] == [dict get $flop inverted]} {
        set net [insert_lockup scan_lockup_${chain}_$lockups [dict get $previous inst] $inst]
        incr lockups
        puts $report "  lockup [dict get $previous branch] -> [dict get $flop branch]"
      }
      [$inst findITerm SCD] connect $net
      puts $report "  [plain_name [$inst getName]] [dict get $flop branch]"
      set net [output_net $inst Q]
      set previous $flop
    }
    set out [[$block findInst u_pad_scan_out_$chain] findITerm $::pad_output_pin]
    $out disconnect
    $out connect $net
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $report
  puts "scan: $lockups lockup latches"
}
