source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

set_thread_count 4
read_libraries slow
read_db $build_dir/3_scan.odb
read_checked_sdc $sdc_file

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Metal5 runs across the macros too, where it meets their Metal4 supply stripes. Each strap sits in
# the middle of a row, because nearer a rail pdngen drops that rail's stacked via to TopMetal1.
# pdngen's offset places the strap's centre line. With the offset at the strap's lower edge, the
# straps stood 0.18 um from the Metal5 landing of each rail's stacked via where a TopMetal1 stripe
# crosses (1,082 M5.b markers in the first routed database, rule 0.21 um); centred they keep 0.88 um.
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] \
  -offset [expr {3 * $row_height + $row_height / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4.0}] \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -spacing [expr {$topmetal2_pitch / 2.0 - $topmetal2_width}] -offset [expr {$topmetal2_pitch / 4.0}] \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid: vias from the SRAM pins up to the Metal5 straps above them
define_pdn_grid -macro -name sram_grid -cells $macro_masters -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# pad straps

# pdngen joins the ring to the pad-ring rail of every I/O cell but makes no strap on the supply
# pads themselves, so all of a pad's current ran along the narrow rail to its neighbours' straps
# (about 10 mV of the static drop). Each VDD pad gets a TopMetal2 strap from its TopMetal2 pin
# (141.5 to 156.5 um deep), and each VSS pad one from its TopMetal1 rail (160 to 178 um deep),
# onto its own net's ring line.
proc box_um {shape} {
  return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc shapes_on {layer} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          lappend found [list $name [$shape getWireShapeType] {*}[box_um $shape]]
        }
      }
    }
  }
  return $found
}

# TopVia2 cut areas that pdngen has already placed on a net: each via's outline less the 0.5 um
# enclosure. Where a core stripe meets the ring under a pad strap, pdngen's own via array lies inside
# the strap, and cuts of both arrays overlapped (TV2.a 228 and TV2.b 708 markers in the first routed
# database).
proc topvia2_cut_areas {net} {
  set areas {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} continue
      lassign [box_um $shape] x0 y0 x1 y1
      lappend areas [list [expr {$x0 + 0.5}] [expr {$y0 + 0.5}] [expr {$x1 - 0.5}] [expr {$y1 - 0.5}]]
    }
  }
  return $areas
}

# TopVia2 cuts (0.9 um, 1.96 um pitch) over the box, none nearer than the rule's 1.06 um to a cut
# that is already there
proc via_array {swire box} {
  set via [[[ord::get_db_block] getTech] findVia TopVia2EWNS]
  set existing [topvia2_cut_areas [$swire getNet]]
  set skipped 0
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + 1.0}]} {$x <= $x1 - 1.0} {set x [expr {$x + 1.96}]} {
    for {set y [expr {$y0 + 1.0}]} {$y <= $y1 - 1.0} {set y [expr {$y + 1.96}]} {
      set clear 1
      foreach area $existing {
        lassign $area ax0 ay0 ax1 ay1
        if {$x + 0.45 + 1.06 > $ax0 && $x - 0.45 - 1.06 < $ax1 && $y + 0.45 + 1.06 > $ay0 && $y - 0.45 - 1.06 < $ay1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
      } else {
        incr skipped
      }
    }
  }
  if {$skipped > 0} {
    puts "via array on [[$swire getNet] getName]: $skipped cuts left out beside pdngen's vias"
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc pad_strap {pad net edge} {
  set block [ord::get_db_block]
  lassign [box_um [[$block findInst $pad] getBBox]] px0 py0 px1 py1
  set vertical_edge [expr {$edge in {west east}}]
  set ring_layer [expr {$vertical_edge ? "TopMetal1" : "TopMetal2"}]
  if {$net eq "VDD"} {
    set layer TopMetal2
    lassign {141.5 156.5} pin_low pin_high
  } else {
    set layer [expr {$vertical_edge ? "TopMetal2" : "TopMetal1"}]
    lassign {160.0 178.0} pin_low pin_high
  }

  # this net's ring line on the pad's side
  set line {}
  foreach shape [shapes_on $ring_layer] {
    lassign $shape name type x0 y0 x1 y1
    if {$name ne $net || $type ne "RING"} continue
    set long [expr {$vertical_edge ? $y1 - $y0 > $x1 - $x0 : $x1 - $x0 > $y1 - $y0}]
    set near [switch $edge {
      west {expr {$x1 < $::core_offset}}
      east {expr {$x0 > $::die_size - $::core_offset}}
      south {expr {$y1 < $::core_offset}}
      north {expr {$y0 > $::die_size - $::core_offset}}
    }]
    if {$long && $near} {
      set line [list $x0 $y0 $x1 $y1]
    }
  }
  if {$line eq ""} {
    error "no $net ring line beside $pad"
  }
  lassign $line lx0 ly0 lx1 ly1

  # strap span from the pad pin to the far side of the ring line
  switch $edge {
    west { set span [list [expr {$px0 + $pin_low}] $lx1] }
    east { set span [list $lx0 [expr {$px1 - $pin_low}]] }
    south { set span [list [expr {$py0 + $pin_low}] $ly1] }
    north { set span [list $ly0 [expr {$py1 - $pin_low}]] }
  }
  lassign $span low high
  set across [expr {$vertical_edge ? [list [expr {$py0 + 8.0}] [expr {$py1 - 8.0}]] : [list [expr {$px0 + 8.0}] [expr {$px1 - 8.0}]]}]

  # the widest stretch of the pad clear of the other net on the strap layer
  set taken {}
  set own {}
  foreach shape [shapes_on $layer] {
    lassign $shape name type x0 y0 x1 y1
    set along [expr {$vertical_edge ? [list $x0 $x1] : [list $y0 $y1]}]
    set side [expr {$vertical_edge ? [list $y0 $y1] : [list $x0 $x1]}]
    if {[lindex $along 1] <= $low || [lindex $along 0] >= $high} continue
    if {$name eq $net} {
      lappend own $side
    } else {
      lappend taken [list [expr {[lindex $side 0] - $::wide_line_spacing}] [expr {[lindex $side 1] + $::wide_line_spacing}]]
    }
  }
  set best {}
  set start [lindex $across 0]
  foreach interval [concat [lsort -real -index 0 $taken] [list [list [lindex $across 1] inf]]] {
    lassign $interval from to
    set end [expr {min($from, [lindex $across 1])}]
    if {$end - $start > 10.0 && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    if {$to ne "inf"} {
      set start [expr {max($start, $to)}]
    }
  }
  if {$best eq ""} {
    error "no room for a strap on $pad"
  }
  lassign $best first last

  # A top-metal area over 30 um wide needs slits, which the flow does not draw, so the stretch is
  # split into fingers with the wide-line spacing between them. The net's own lines along the strap
  # (pdngen's pad connection, a core stripe) join the finger they touch, so each such group is kept
  # half a micron under the limit.
  set gap $::wide_line_spacing
  set limit [expr {$::slit_free_width - 0.5}]
  set along_lines {}
  foreach side $own {
    lassign $side side_low side_high
    if {$side_high - $side_low < $::slit_free_width && $side_high > $first - $gap && $side_low < $last + $gap} {
      lappend along_lines $side
    }
  }
  set along_lines [lsort -real -index 0 $along_lines]

  set fingers {}
  set from $first
  while {$last - $from >= $gap} {
    set to [expr {min($from + $limit, $last)}]
    set group_low $from
    set group_high $to
    set next {}
    foreach side $along_lines {
      lassign $side side_low side_high
      if {$side_low >= $to + $gap || $side_high <= $from - $gap} continue
      if {$side_low <= $from} {
        set group_low [expr {min($group_low, $side_low)}]
        set to [expr {min($to, $group_low + $limit)}]
      } elseif {max($group_high, $side_high) - $group_low > $limit} {
        set next $side_low
        set to [expr {$side_low - $gap}]
        break
      }
      set group_high [expr {max($group_high, $side_high)}]
    }
    if {$to - $from < $gap} {
      set from [expr {$next eq "" ? $group_high + $gap : $next}]
      continue
    }
    lappend fingers [list $from $to]
    set from [expr {$next eq "" ? max($to, $group_high) + $gap : $next}]
  }
  if {$fingers eq ""} {
    error "no room for a strap finger on $pad"
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach finger $fingers {
    lassign $finger from to
    set strap [expr {$vertical_edge ? [list $low $from $high $to] : [list $from $low $to $high]}]
    odb::dbSBox_create $swire [[$block getTech] findLayer $layer] {*}[lmap value $strap {dbu $value}] STRIPE
    if {$layer ne $ring_layer} {
      via_array $swire [overlap $strap $line]
    }
    if {$net eq "VSS" && $vertical_edge} {
      set rail [expr {$edge eq "west" ? [list [expr {$px0 + $pin_low}] $py0 [expr {$px0 + $pin_high}] $py1]
        : [list [expr {$px1 - $pin_high}] $py0 [expr {$px1 - $pin_low}] $py1]}]
      via_array $swire [overlap $strap $rail]
    }
  }
  puts [format "pad strap %s: %s, fingers %s um wide over %.1f um" $pad $layer \
    [join [lmap finger $fingers {format %.2f [expr {[lindex $finger 1] - [lindex $finger 0]}]}] ", "] [expr {$last - $first}]]
}

foreach edge {west north east south} {
  pad_strap u_pad_vdd_$edge VDD $edge
  pad_strap u_pad_vss_$edge VSS $edge
}

save_stage 4_pdn
write_area_report 4_pdn
