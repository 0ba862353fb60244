source [file dirname [file normalize [info script]]]/../../flow/common.tcl

source [file dirname [file normalize [info script]]]/inputs.tcl

# The LEF views alone are enough to walk the database, so no Liberty is read.
proc read_database {odb} {
  need_file $odb
  read_views
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }
  return $block
}

# physical-only masters: core fill and decap, antenna diodes, pad fillers and corners
set physical_patterns {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner *tap*}

proc physical_only {master} {
  foreach pattern $::physical_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc run_guarded {body} {
  if {[catch {uplevel #0 $body} message]} {
    puts stderr "handoff: $message"
    exit 1
  }
}
