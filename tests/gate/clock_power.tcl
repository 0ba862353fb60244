# The clock group of report_power holds the cells whose every output is on a clock network, and so
# also every cell without an output (decap, fill, antenna diodes), which gets a row of its own. Their
# switching power charges the wires and every pin on their nets, and the share that charges the
# sinks' clock pins (registers, latches and macros) is taken out of the driver's row, in proportion
# to the pins' capacitance, into a row of its own.
proc clock_part {master} {
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_inv_* { return tree }
    sg13g2_dlygate* { return delay }
    sg13g2_*lgcp_* { return gate }
    default { return other }
  }
}

proc clock_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return 1
  }
  return [get_property $pin is_register_clock]
}

proc write_clock_power {path} {
  set scene [sta::cmd_scene]
  set parts {tree delay gate other unloaded sinks}
  foreach part $parts {
    dict set count $part 0
    foreach kind {internal switching leakage} {
      dict set watts $part $kind 0.0
    }
  }

  set sink_pins {}
  # the macro and pad groups come first in report_power, and cells without a Liberty view count nowhere
  foreach cell [get_cells *] {
    if {[regexp {^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner)} [get_property $cell ref_name]]} continue
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} continue
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] in {output inout tristate bidirect}} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] == 0} {
      lassign [sta::instance_power $cell $scene] internal switching leakage
      dict incr count unloaded
      foreach kind {internal switching leakage} {
        dict set watts unloaded $kind [expr {[dict get $watts unloaded $kind] + [set $kind]}]
      }
      continue
    }
    set clocked 1
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set clocked 0
        break
      }
    }
    if {!$clocked} continue

    set part [clock_part [get_property $cell ref_name]]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    dict incr count $part
    dict set watts $part internal [expr {[dict get $watts $part internal] + $internal}]
    dict set watts $part leakage [expr {[dict get $watts $part leakage] + $leakage}]

    # sinks' share of the switching power, by capacitance
    set total_cap 0.0
    set sink_cap 0.0
    foreach pin $outputs {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      set total_cap [expr {$total_cap + [$net capacitance $scene max]}]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[clock_sink $load]} {
          set port [$load liberty_port]
          if {$port eq "NULL"} {
            error "clock sink [get_full_name $load] has no Liberty pin"
          }
          set sink_cap [expr {$sink_cap + [$port capacitance $scene max]}]
          lappend sink_pins [get_full_name $load]
        }
      }
    }
    set share [expr {$total_cap > 0.0 ? $switching * $sink_cap / $total_cap : 0.0}]
    dict set watts $part switching [expr {[dict get $watts $part switching] + $switching - $share}]
    dict set watts sinks switching [expr {[dict get $watts sinks switching] + $share}]
  }
  dict set count sinks [llength [lsort -unique $sink_pins]]

  set channel [open $path w]
  puts $channel "part,cells,internal_w,switching_w,leakage_w,total_w"
  foreach part $parts {
    set internal [dict get $watts $part internal]
    set switching [dict get $watts $part switching]
    set leakage [dict get $watts $part leakage]
    puts $channel [format "%s,%d,%.6e,%.6e,%.6e,%.6e" $part [dict get $count $part] $internal $switching $leakage \
      [expr {$internal + $switching + $leakage}]]
  }
  close $channel
  puts "clock power parts written"
}
