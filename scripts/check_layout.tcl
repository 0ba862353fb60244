source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/report.tcl

set odb [env_or CHECK_ODB $build_dir/final.odb]
set spef [env_or CHECK_SPEF [file rootname $odb].spef]
set sdc_dir [env_or CHECK_SDC_DIR $project_dir/constraints]
set modes {func shift bist}
set known_checks {utilization spares decap-share tm2-spacing net-names clock-transition}
set selected [env_or LAYOUT_CHECKS $known_checks]
foreach name $selected {
  if {$name ni $known_checks} {
    puts "unknown check $name in LAYOUT_CHECKS"
    exit 1
  }
}
set failures 0
set checks 0

set corner_suffix(typ) {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
set corners {slow fast}
set typical [expr {[file exists $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  && [file exists $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]}]
foreach master $macro_masters {
  if {[catch {macro_view $master lib typ_1p20V_25C}]} {
    set typical 0
  }
}
if {$typical} {
  lappend corners typ
}

proc verdict {name state detail} {
  incr ::checks
  puts [format "%-17s %-5s %s" $name $state $detail]
  if {$state eq "FAIL"} {
    incr ::failures
  }
}

proc pass_or_fail {passed} {
  return [expr {$passed ? "pass" : "FAIL"}]
}

source $project_dir/scripts/spare_reach.tcl

# clock pin slews of one mode, run as a child process per mode
if {[env_or LAYOUT_CLOCK_MODE ""] ne ""} {
  set mode $::env(LAYOUT_CLOCK_MODE)
  set_thread_count 4
  read_libraries $corners
  read_db $odb
  read_sdc $sdc_dir/$mode.sdc
  source $platform_dir/setRC.tcl
  read_spef $spef
  set_propagated_clock [all_clocks]

  set pins [all_registers -clock_pins]
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
  if {[llength $gates] > 0} {
    lappend pins {*}[get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
  }
  foreach corner $corners {
    sta::redirect_string_begin
    foreach pin $pins {
      report_slews -scenes $corner -digits 4 $pin
    }
    set text [sta::redirect_string_end]
    set worst -1.0
    set worst_pin ""
    set parsed 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+) \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> name rise fall]} {
        incr parsed
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
    }
    if {$parsed != [llength $pins] || $parsed == 0} {
      puts "clock-slew $mode $corner error $parsed slews read for [llength $pins] pins"
      exit 1
    }
    puts "clock-slew $mode $corner $worst $parsed $worst_pin"
  }
  exit 0
}

read_libraries slow
read_db $odb
set block [ord::get_db_block]
puts "checking $odb"

# broken copies for the bad-input tests
set break_kind [env_or LAYOUT_BREAK ""]
set core [box_of [$block getCoreArea]]
switch -- $break_kind {
  "" {}
  cells {
    # 50,000 unplaced buf_16 cells add about 1.4 mm2 of cells
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    for {set index 0} {$index < 50000} {incr index} {
      odb::dbInst_create $block $master BROKEN_CELL_$index
    }
  }
  spares {
    set limit [expr {[lindex $core 0] + 700.0}]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [lindex [box_of $inst] 0] < $limit} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  decap {
    # decap_8 spans 7 sites, so it becomes fill_4, fill_2 and fill_1
    set db [ord::get_db]
    set added 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$name eq "sg13g2_decap_4"} {
        $inst swapMaster [$db findMaster sg13g2_fill_4]
      } elseif {$name eq "sg13g2_decap_8"} {
        $inst swapMaster [$db findMaster sg13g2_fill_4]
        lassign [$inst getLocation] x y
        foreach {size offset} {2 1.92 1 2.88} {
          set fill [odb::dbInst_create $block [$db findMaster sg13g2_fill_$size] BROKEN_FILL_[incr added]]
          $fill setOrient [$inst getOrient]
          $fill setLocation [expr {$x + [dbu $offset]}] $y
          $fill setPlacementStatus PLACED
        }
      }
    }
  }
  tm2 {
    # a VSS strap moved to 4 um from the VDD strap beside it
    set moved 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach shape [$swire getWires] {
        if {$moved || [$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
        lassign [box_of $shape] x0 y0 x1 y1
        if {abs($y1 - $y0 - $topmetal2_width) > 0.01 || $x1 - $x0 < 1000.0 || $y0 < [lindex $core 1] + 200.0} continue
        set shift [expr {$topmetal2_pitch / 2.0 - $topmetal2_width - 4.0}]
        odb::dbSBox_create $swire [$shape getTechLayer] [dbu $x0] [dbu [expr {$y0 - $shift}]] \
          [dbu $x1] [dbu [expr {$y1 - $shift}]] STRIPE
        odb::dbSBox_destroy $shape
        puts [format "moved the VSS strap at y %.2f down by %.2f um" $y0 $shift]
        set moved 1
      }
    }
  }
  net-name {
    # the first signal net with a driving cell takes that cell's name
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      puts "renamed net [$net getName] to [$driver getName]"
      $net rename [$driver getName]
      break
    }
  }
  default {
    puts "unknown LAYOUT_BREAK $break_kind"
    exit 1
  }
}
if {$break_kind ne ""} {
  puts "broken copy: $break_kind"
}

# utilization
if {"utilization" in $selected} {
  set figures [area_figures]
  set utilization [dict get $figures utilization]
  verdict utilization [pass_or_fail [expr {$utilization <= $final_utilization_limit}]] \
    [format "%.1f%% of the core (%.0f um2 of cells, %.0f um2 of macros), at most %.1f after the tree and repairs" $utilization \
      [dict get $figures cell_area] [dict get $figures macro_area] $final_utilization_limit]
}

# spare groups, measured as in the floorplan check
if {"spares" in $selected} {
  lassign [spare_reach $block $spare_reach] count worst worst_site
  verdict spares [pass_or_fail [expr {$count > 0 && $worst <= $spare_reach}]] \
    [spare_reach_text $count $worst $worst_site $spare_reach]
}

# A net named like an instance: in a SPEF, the net's node name:index then reads as that instance's
# pin, and a reader drops the node's resistance and capacitance (the ninth pass's macro clock nets,
# 2,578 STA-1652 warnings).
if {"net-names" in $selected} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend shared [$net getName]
    }
  }
  verdict net-names [pass_or_fail [expr {[llength $shared] == 0 && [dict size $instances] > 0}]] \
    [format "%d of %d nets share their name with an instance%s" [llength $shared] [llength [$block getNets]] \
      [expr {[llength $shared] > 0 ? " ([join [lrange $shared 0 4] {, }])" : ""}]]
}

# decap share of the filler area
if {"decap-share" in $selected} {
  set decap_area 0.0
  set fill_area 0.0
  set decap_cells 0
  set fill_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
      incr decap_cells
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
      incr fill_cells
    }
  }
  set share [expr {$decap_area + $fill_area > 0 ? 100.0 * $decap_area / ($decap_area + $fill_area) : 0.0}]
  verdict decap-share [pass_or_fail [expr {$decap_area + $fill_area > 0 && $share >= 50.0}]] \
    [format "%.1f%% of %.0f um2 filler area is decap (%d decap, %d fill cells), limit 50%%" \
      $share [expr {$decap_area + $fill_area}] $decap_cells $fill_cells]
}

# TopMetal2 wide-line spacing (TM2.bR)

# Instance shapes are placed by hand from the orientation, because dbTransform takes no Rect from Tcl.
proc oriented {orient x y} {
  switch -- $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orient"
}

proc placed_box {inst box} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [oriented $orient [$master getWidth] [$master getHeight]] ox oy
  set offset_x [expr {[[$inst getBBox] xMin] - min(0, $ox)}]
  set offset_y [expr {[[$inst getBBox] yMin] - min(0, $oy)}]
  lassign [oriented $orient [$box xMin] [$box yMin]] ax ay
  lassign [oriented $orient [$box xMax] [$box yMax]] bx by
  return [list [microns [expr {min($ax, $bx) + $offset_x}]] [microns [expr {min($ay, $by) + $offset_y}]] \
    [microns [expr {max($ax, $bx) + $offset_x}]] [microns [expr {max($ay, $by) + $offset_y}]]]
}

# Collinear pieces that touch are one line for the rule, so they are joined before the run is measured.
proc join_collinear {shapes across along} {
  set groups {}
  foreach shape $shapes {
    dict lappend groups [lmap index $across {lindex $shape $index}] $shape
  }
  set joined {}
  dict for {key members} $groups {
    set members [lsort -real -index [lindex $along 0] $members]
    set current [lindex $members 0]
    foreach shape [lrange $members 1 end] {
      if {[lindex $shape [lindex $along 0]] <= [lindex $current [lindex $along 1]]} {
        lset current [lindex $along 1] [expr {max([lindex $current [lindex $along 1]], [lindex $shape [lindex $along 1]])}]
      } else {
        lappend joined $current
        set current $shape
      }
    }
    lappend joined $current
  }
  return $joined
}

if {"tm2-spacing" in $selected} {
  set shapes {}
  set wire_shapes 0
  set outside_core 0
  lassign $core cx0 cy0 cx1 cy1
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
        lassign [box_of $shape] x0 y0 x1 y1
        lappend shapes [list $x0 $y0 $x1 $y1 [$net getName]]
        incr wire_shapes
        if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
          incr outside_core
        }
      }
    }
  }
  set master_boxes {}
  set cell_shapes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
              lappend boxes $box
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend boxes $box
        }
      }
      dict set master_boxes $name $boxes
    }
    foreach box [dict get $master_boxes $name] {
      lappend shapes [list {*}[placed_box $inst $box] [$inst getName]]
      incr cell_shapes
    }
  }
  set shapes [join_collinear [join_collinear $shapes {0 2} {1 3}] {1 3} {0 2}]

  set wide_lines 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide_line_spacing} {
      incr wide_lines
    }
  }
  set shapes [lsort -real -index 0 $shapes]
  set count [llength $shapes]
  set close {}
  set nearest 1e9
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 aname
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_line_spacing}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] bx0 by0 bx1 by1 bname
      if {$bx0 >= $ax1 + $wide_line_spacing} break
      if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide_line_spacing} continue
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
      foreach {run gap} [list $run_x $gap_y $run_y $gap_x] {
        if {$run > 50.0 && $gap > 0.0} {
          set nearest [expr {min($nearest, $gap)}]
          if {$gap < $wide_line_spacing} {
            lappend close [format "%s and %s %.2f um apart at (%.1f, %.1f)" $aname $bname $gap $bx0 $by0]
          }
        }
      }
    }
  }
  verdict tm2-spacing [pass_or_fail [expr {$wire_shapes > 0 && $wide_lines > 0 && [llength $close] == 0}]] \
    [expr {[llength $close] ? "[llength $close] pairs closer than $wide_line_spacing um: [join [lrange $close 0 4] "; "]"
      : [format "%d special-wire shapes (%d outside the core), %d cell shapes, %d lines after joining, %d wide, nearest %.2f um over 50 um" \
          $wire_shapes $outside_core $cell_shapes $count $wide_lines $nearest]}]
}

# clock-path transition at every corner and mode
proc sdc_sources {path} {
  set found [list $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![regexp {^\s*source\s} $line]} continue
    if {![regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      error "[file tail $path] sources a file it does not name plainly: [string trim $line]"
    }
    lappend found {*}[sdc_sources [file join [file dirname $path] $name]]
  }
  return $found
}

if {"clock-transition" in $selected} {
  set problems {}
  set limits {}
  foreach mode $modes {
    if {![file exists $sdc_dir/$mode.sdc]} {
      lappend problems "no $sdc_dir/$mode.sdc"
      continue
    }
    if {[catch {sdc_sources $sdc_dir/$mode.sdc} paths]} {
      lappend problems $paths
      continue
    }
    foreach path $paths {
      set channel [open $path]
      foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        set values {}
        foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
          if {[string is double -strict $word]} {
            lappend values $word
          }
        }
        if {[llength $values] == 1} {
          set value [lindex $values 0]
          dict set limits $mode [expr {[dict exists $limits $mode] ? min([dict get $limits $mode], $value) : $value}]
        } else {
          lappend problems "unread limit in [file tail $path]: [string trim $line]"
        }
      }
      close $channel
    }
  }
  if {![file exists $spef]} {
    lappend problems "no parasitics $spef"
  }
  set figures {}
  set over {}
  if {[llength $problems] == 0} {
    foreach mode $modes {
      set log [env_or LAYOUT_LOG_DIR $report_dir]/layout_clock_$mode.log
      set failed [catch {exec env LAYOUT_CLOCK_MODE=$mode CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_SDC_DIR=$sdc_dir \
        openroad -no_init -exit [info script] > $log 2>@1} message]
      set channel [open $log]
      set text [read $channel]
      close $channel
      set seen 0
      foreach {-> corner worst pins pin} [regexp -all -inline -line {^clock-slew \S+ (\S+) ([0-9.]+) (\d+) (\S+)$} $text] {
        incr seen
        lappend figures [format "%s %s %.3f ns" $mode $corner $worst]
        if {[dict exists $limits $mode] && $worst > [dict get $limits $mode]} {
          lappend over [format "%s %s %.3f ns at %s over %.3f" $mode $corner $worst $pin [dict get $limits $mode]]
        }
      }
      if {$failed || $seen != [llength $corners]} {
        lappend problems "the $mode run gave $seen of [llength $corners] corners (log $log)"
      }
    }
  }
  if {[llength $problems] > 0} {
    verdict clock-transition FAIL [join $problems "; "]
  } elseif {[dict size $limits] == 0} {
    verdict clock-transition n/a "not applicable, no clock-path transition limit is set; worst clock pin slew [join $figures ", "]"
  } else {
    verdict clock-transition [pass_or_fail [expr {[llength $over] == 0 && [dict size $limits] == [llength $modes]}]] \
      [expr {[llength $over] ? [join $over "; "]
        : "limits [join [dict values $limits] /] ns for [join [dict keys $limits] /]; worst clock pin slew [join $figures ", "]"}]
  }
}

if {$checks == 0} {
  puts "layout check ran no check of '$selected'"
  exit 1
}
if {$failures > 0} {
  puts "layout check failed: $failures of $checks checks"
  exit 1
}
puts "layout check passed: $checks checks"
