proc hard_blockages {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# Rectangles of placement sites: each row less the hard blockages, with pieces that stack exactly
# joined into one rectangle.
proc free_rectangles {} {
  set obstacles [hard_blockages]
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle oleft obottom oright otop
      if {$obottom < $top - 0.01 && $otop > $bottom + 0.01 && $oleft < $right && $oright > $left} {
        lappend taken [list $oleft $oright]
      }
    }
    set start $left
    foreach span [lsort -real -index 0 $taken] {
      lassign $span oleft oright
      if {$oleft > $start} {
        lappend pieces [list $start $bottom $oleft $top]
      }
      set start [expr {max($start, $oright)}]
    }
    if {$start < $right} {
      lappend pieces [list $start $bottom $right $top]
    }
  }
  set open {}
  set done {}
  foreach piece [lsort -real -index 1 $pieces] {
    lassign $piece left bottom right top
    set key [format "%.3f %.3f %.3f" $left $right $bottom]
    if {[dict exists $open $key]} {
      set rectangle [dict get $open $key]
      dict unset open $key
      lset rectangle 3 $top
    } else {
      set rectangle $piece
    }
    dict set open [format "%.3f %.3f %.3f" $left $right $top] $rectangle
  }
  return [dict values $open]
}

# One group in the middle of each cell of a grid no coarser than the spare pitch, so no site of a
# rectangle is more than half a diagonal of a cell (141 um at a 200 um pitch) from a group.
proc spare_sites {} {
  set sites {}
  foreach rectangle [free_rectangles] {
    lassign $rectangle left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    if {$width < 5.0 || $height < $::row_height} continue
    set columns [expr {max(1, int(ceil($width / $::spare_pitch)))}]
    set rows [expr {max(1, int(ceil($height / $::spare_pitch)))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend sites [list [expr {$left + ($column + 0.5) * $width / $columns}] \
          [expr {$bottom + ($row + 0.5) * $height / $rows}]]
      }
    }
  }
  return $sites
}

proc add_spare_group {index x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tielo]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${index}_tiehi]
  set low_net [odb::dbNet_create $block spare_${index}_low]
  set high_net [odb::dbNet_create $block spare_${index}_high]
  [$low findITerm L_LO] connect $low_net
  [$high findITerm L_HI] connect $high_net
  set members [list $low $high]
  set number 0
  foreach master $::spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_[incr number]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $high_net }
        default { $iterm connect $low_net }
      }
    }
    lappend members $inst
  }
  set offset 0.0
  foreach inst $members {
    set width [microns [[$inst getMaster] getWidth]]
    $inst setLocation [dbu [expr {$x + $offset - 20.0}]] [dbu [expr {$y - $::row_height / 2.0}]]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
  }
  return $members
}

# Spare flops hang on the transform branch's gated clock, so they are ordinary sinks of the tree
# and stay timed, and they stop in standby with the branch. On the ungated trunk in the fifth pass
# they were 136 of its 333 sinks, spread over the die, and with the trunk's tree that reached them
# they took about 1.3 mW of the 7.50 mW standby power (runs/sixth_route.rst).
proc insert_spare_groups {} {
  set gate [[ord::get_db_block] findInst $::spare_clock_gate]
  if {$gate eq "NULL"} {
    error "no clock gate $::spare_clock_gate for the spare flops"
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} {
    error "$::spare_clock_gate drives no clock net"
  }
  set index 0
  set members {}
  foreach site [spare_sites] {
    lappend members {*}[add_spare_group $index {*}$site $clock_net]
    incr index
  }

  # supplies first: global_connect skips cells marked dont_touch
  connect_supplies
  foreach inst $members {
    if {![string match *sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $index groups"
  return $index
}
