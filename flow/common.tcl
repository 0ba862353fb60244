set design carillon_exc
# paths stay as given, relative to the project root in the flow's stages, and symbolic links are
# not resolved, so that no string depends on where the clone or its build folder lies
set flow_dir [file dirname [info script]]
set project_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# paths
set build_dir [env_or FLOW_BUILD [file join $project_dir build flow]]
set report_dir $build_dir/reports
set netlist [env_or FLOW_NETLIST $build_dir/synth/$design.v]
set sdc_file [env_or FLOW_SDC $project_dir/constraints/func.sdc]
file mkdir $build_dir $report_dir

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner_suffix(slow) {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
set corner_suffix(fast) {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
set corner_suffix(typ) {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}

# The platform's copy of a macro view wins over the kit's, as in sign-off.
proc macro_view {master kind {suffix ""}} {
  set file $master[expr {$suffix eq "" ? "" : "_$suffix"}].$kind
  foreach folder [list $::platform_dir/$kind $::kit_dir/sg13g2_sram/$kind] {
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no $kind view $file for $master"
}

# The platform's 512x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# the pF, which stops repair_design (RSZ-0169). The flow reads a copy with the value in pF (0.064).
proc macro_liberty {master suffix} {
  set path [macro_view $master lib $suffix]
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set changed 0
  set fixed {}
  foreach line $lines {
    if {[regexp {^(\s*max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?\s*;} $line -> head value] && $value < 1e-6} {
      set line "$head[format %.4f [expr {$value * 1e12}]] ;"
      set changed 1
    }
    lappend fixed $line
  }
  if {!$changed} {
    return $path
  }
  file mkdir $::build_dir/views
  set copy $::build_dir/views/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel [join $fixed \n]
  close $channel
  return $copy
}

proc read_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/sg13g2_io.lef
  read_lef $::platform_dir/lef/bondpad_70x70.lef
  foreach master $::macro_masters {
    read_lef [macro_view $master lef]
  }
}

proc read_libraries {corners} {
  read_views
  define_corners {*}$corners
  foreach corner $corners {
    array set suffix $::corner_suffix($corner)
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix(stdcell).lib
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_io_$suffix(io).lib
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_liberty $master $suffix(sram)]
    }
  }
}

# Read the SDC and fail on any warning, so that a constraint that matches nothing stops the flow.
proc read_checked_sdc {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $path failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    puts stderr [join $warnings \n]
    error "$path: [llength $warnings] warnings while reading the constraints"
  }
}

# With both corners in one session the forwarded tx_clk takes a mix of their latencies, and its
# outputs read about 3 to 5 ns short at the slow corner. The repair sessions leave those outputs
# out; flow/tx_report.tcl times them one corner at a time, as sign-off does.
proc mute_forwarded_outputs {} {
  set_false_path -to [get_ports {tx_data[*] tx_strobe}]
}

# Sign-off extracts once and scales the capacitance by 1.12 at the slow corner and 0.88 at the
# fast one (the SPEF's C_UNIT), while the platform's wire estimates are the same at every corner.
# The estimates and the flow's extracted SPEF take the same scales, so that repairs see sign-off's
# loads: with one SPEF for both corners, two fast-corner hold endpoints of the fourth pass passed in
# the flow and missed by 30 ps at sign-off.
array set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc scale_corner_rc {corners} {
  set channel [open $::platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach corner $corners {
    set scale $::capacitance_scale($corner)
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
        set_layer_rc -corner $corner -via $via -resistance $res
      } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^\s*set_} $line]} {
        error "unread line in setRC.tcl: $line"
      }
    }
  }
}

# the flow's nominal SPEF with a corner's capacitance scale in its header
# Each session writes its own scaled copy beside the SPEF and removes it once read. With one copy
# for all, an OpenSTA session that read the fourteenth pass's first-round parasitics rewrote
# 8_eco_1.fast.spef while the pass's second round read it, and the round stopped (STA-1670).
proc read_corner_spef {path corners} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    set scaled [file rootname $path].$corner.[pid].spef
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale($corner) PF" copy]
    if {$count != 1} {
      error "$path: no *C_UNIT 1 PF line"
    }
    set channel [open $scaled w]
    puts -nonewline $channel $copy
    close $channel
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

proc load_stage {odb corners} {
  set_thread_count [env_or NUM_THREADS 4]
  read_libraries $corners
  read_db $odb
  read_checked_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  scale_corner_rc $corners
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_sdc -no_timestamp $::build_dir/$name.sdc
}

# The macros' supply pins are VDD!, VDDARRAY! and VSS!, and the pad ring's are in lower case.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A flat netlist separates levels with '.' or '/', so names are compared with '/'.
proc plain_name {name} {
  return [string map {\\ "" . /} $name]
}

# floorplan
# The core is sized for 52% utilization from the first synthesis: 463,613 um2 of cells, 68,165 um2
# more once 4,701 flops take their scan twins, and 1,435,783 um2 of macros need 3.78 mm2, a core of
# 1,944 um. The core offset holds the I/O row (320 um) and the ring, so the die is 2,670 um.
set die_size 2670.0
set core_offset 362.88
set site_width 0.48
set row_height 3.78
set io_offset 140.0
set io_length 180.0
set pad_width 80.0
set pad_pitch 90.0
set target_utilization 52.0

# Repair at placement adds about two points; the tolerance leaves room for it.
set utilization_tolerance 4.0

# The tree, hold buffers and repairs add cells after the floorplan; the repairs stop at this ceiling.
set final_utilization_limit 70.0
set macro_channel 130.0
set macro_edge_gap 80.0
set bank_gap 88.0
set keepout_pin_edge 20.0
set keepout_edge 10.0
set pin_channel_min 100.0
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chains 4
set pad_input_pin p2c
set pad_output_pin c2p
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lockup_master sg13g2_dllrq_1
set sync_first_stage {*stage1_q*}
set clock_branch_cells {*u_transform_gate* *u_output_gate* *u_bist_gate* *u_frame_read_gate* *u_host_clock_mux* *u_spi_clock_mux*}

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
set metal5_width 1.4
set metal5_pitch 45.36
set topmetal1_width 4.0
set topmetal1_pitch 90.0
set topmetal2_width 20.0
set topmetal2_pitch 90.0
set wide_line_spacing 5.0
# widest top-metal line that needs no slit (Slt.c.TM1, Slt.c.TM2)
set slit_free_width 30.0

# placement
set place_density 0.45
set max_wire_length 1000.0
set spare_pitch 200.0
set spare_reach 150.0
set spare_clock_gate u_core.u_clock_reset.u_transform_gate.u_cell
set spare_cells {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set setup_slack_margin 0.0

# setup target at placement, 5% of the clk period
set placed_wns_limit -0.43
