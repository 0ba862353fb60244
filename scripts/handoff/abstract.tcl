source [file dirname [file normalize [info script]]]/database.tcl

run_guarded {
  set lef [need_env HANDOFF_LEF]
  set port_csv [need_env HANDOFF_PORT_CSV]
  set block [read_database [need_env HANDOFF_ODB]]

  # The LEF keeps the writer's CLASS BLOCK. LEF has no class for a whole die, and the package and
  # board tools place a die as a block with its pins on the bond pads. Every layer that the die uses
  # is obstructed over the whole die, because nothing may be routed across it.
  write_abstract_lef -bloat_occupied_layers $lef

  # ports as the database holds them, for the check of the LEF
  set die [$block getDieArea]
  set bonds {}
  foreach inst [$block getInsts] {
    if {[string match IO_BOND_* [$inst getName]]} {
      lappend bonds [$inst getBBox]
    }
  }
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set on_bond 0
        foreach outline $bonds {
          if {[$outline xMin] <= [$box xMin] && [$outline yMin] <= [$box yMin] &&
              [$outline xMax] >= [$box xMax] && [$outline yMax] >= [$box yMax]} {
            set on_bond 1
            break
          }
        }
        if {!$on_bond} {
          error "port $name has a shape off every bond pad"
        }
        lappend boxes "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
    if {[llength $boxes] == 0} {
      error "port $name has no pin shape"
    }
    lappend rows [list $name [$bterm getIoType] [$bterm getSigType] [join [lsort $boxes] { / }]]
  }
  if {[llength $rows] == 0} {
    error "the database has no ports"
  }

  set channel [open $port_csv w]
  puts $channel "port,direction,use,shapes"
  puts $channel "die,none,none,[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  foreach row [lsort -index 0 $rows] {
    puts $channel [join $row ,]
  }
  close $channel
  puts "abstract: [llength $rows] ports on a die of [microns [$die dx]] by [microns [$die dy]] um"
}
