source [file dirname [file normalize [info script]]]/database.tcl

run_guarded {
  set corner [need_env HANDOFF_CORNER]
  set model [need_env HANDOFF_MODEL]
  set spef [need_file [need_env HANDOFF_SPEF]]
  set odb [need_file [need_env HANDOFF_ODB]]
  set short [lindex [split $corner _] 0]
  if {![info exists corner_suffix($short)]} {
    error "unknown corner $corner"
  }

  # one corner in each session, or every corner takes the slow clock-to-output
  set_thread_count [env_or NUM_THREADS 4]
  read_libraries $short
  read_db $odb
  read_checked_sdc [need_env HANDOFF_SDC]
  set_propagated_clock [all_clocks]
  read_spef $spef

  # The writer counts a clock port's driving cell into every arc. constraints/common.sdc gives the
  # inputs a 1 ns transition and no driving cell, so none is taken off, and one added later stops here.
  set written [file rootname $model].sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written
  if {[regexp -line {^set_driving_cell.*$} $text line]} {
    error "the constraints set a driving cell: $line"
  }

  # The model has no generated clocks. With tx_clk defined on its own port the writer relates the
  # port's arcs to tx_clk itself, so the clock is removed here and tx_clk gets a clock-to-output
  # arc from clk. A session that reads the model defines tx_clk on the port again.
  delete_generated_clock [get_clocks tx_clk]

  write_timing_model -library_name carillon_exc_$corner -cell_name carillon_exc $model
  puts "timing model: $corner in [file tail $model]"
}
