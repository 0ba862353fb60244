foreach name {NETLIST SPEF SDC SAIF SCOPE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name not set"
    exit 1
  }
}
foreach name {NETLIST SPEF SDC SAIF} {
  if {![file readable $::env($name)]} {
    puts "error: cannot read $::env($name)"
    exit 1
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design carillon_exc
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

report_power > $::env(OUT)/power.rpt
report_power -format json -digits 6 > $::env(OUT)/power.json

# the macro and pad groups again, instance by instance, to show what the groups hold
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
puts "macros [llength $macros], pads [llength $pads]"
report_power -instances $macros -format json -digits 6 > $::env(OUT)/macros.json
report_power -instances $pads -format json -digits 6 > $::env(OUT)/pads.json

# the clock group by part
source [file join [file dirname [info script]] clock_power.tcl]
write_clock_power $::env(OUT)/clock.csv
puts "power reports written"
