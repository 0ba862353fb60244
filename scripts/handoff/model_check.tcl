# OpenSTA session: the die's Liberty model as a black box under the functional constraints
source [file dirname [file normalize [info script]]]/inputs.tcl

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

if {[catch {
  set model [need_file [need_env HANDOFF_MODEL]]
  set port_csv [need_file [need_env HANDOFF_PORT_CSV]]
  set sdc [need_file [need_env HANDOFF_SDC]]
  set out [need_env HANDOFF_MODEL_SLACKS]

  # wrapper: every port of the database on a top port of the same name
  set channel [open $port_csv]
  set lines [lrange [split [string trim [read $channel]] \n] 2 end]
  close $channel
  set ports {}
  foreach line $lines {
    lassign [split $line ,] name direction
    switch $direction {
      INPUT { set kind input }
      OUTPUT { set kind output }
      INOUT { set kind inout }
      default { error "$port_csv: port $name has the direction $direction" }
    }
    lappend ports $name $kind
  }
  # buses keep their bus form, as the model groups the bits into buses
  set buses {}
  foreach {name kind} $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_kind $base $kind
    } else {
      dict set buses $name {}
      dict set bus_kind $name $kind
    }
  }
  set wrapper [file rootname $out].v
  set channel [open $wrapper w]
  puts $channel "module carillon_exc_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $channel "  [dict get $bus_kind $base] $range$base;"
  }
  puts $channel "  carillon_exc u_die ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_liberty $model
  read_verilog $wrapper
  link_design carillon_exc_top
  foreach {name kind} $ports {
    if {[llength [get_pins u_die/$name]] != 1} {
      error "the model has no pin $name"
    }
  }

  # Same clocks and port budgets as sign-off. The tree lies inside the model's arcs, so the clocks
  # are propagated through the model and tx_clk takes its latency from the clk to tx_clk arc.
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set channel [open $out w]
  puts $channel "port\tdirection\tsetup_ns\thold_ns"
  foreach {name kind} $ports {
    set port [get_ports $name]
    set option [expr {$kind eq "input" ? "-from" : "-to"}]
    puts $channel [join [list $name $kind [worst_slack $option $port -path_delay max] [worst_slack $option $port -path_delay min]] \t]
  }
  close $channel
  puts "model check: [expr {[llength $ports] / 2}] ports timed through [file tail $model]"
} message]} {
  puts stderr "handoff: $message"
  exit 1
}
