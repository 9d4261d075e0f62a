# Usage: ODB=design.odb CORNER=name SDC=func.sdc SPEF=corner.spef ARRIVALS=out.txt [LIBERTY=out.lib]
#   openroad -exit -no_init scripts/write_views_model.tcl
# With LIBERTY the model is written from the kit's libraries. Without it the
# design is timed on the sign-off's libraries alone, for the comparison.

foreach name {PDK_ROOT FLOW_HOME ODB CORNER SDC SPEF ARRIVALS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "write_views: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set model [expr { [info exists ::env(LIBERTY)] && $::env(LIBERTY) != "" }]
foreach file [list $::env(ODB) $::env(SDC) $::env(SPEF)] {
  if { ![file exists $file] } {
    puts "write_views: missing $file"
    exit 1
  }
}

# standard cells, pads and SRAM by corner
# The kit characterises the SRAM at -55 C for its fast corner, and has no -40 C view.
set corner_views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
    RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
    RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
if { ![dict exists $corner_views $corner] } {
  puts "write_views: no views for corner $corner"
  exit 1
}

read_db $::env(ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach view [dict get $corner_views $corner] {
  set library [lindex [glob -nocomplain $kit/*/lib/$view.lib] 0]
  # the sign-off times the standard cells on the flow's copy of the kit's library
  if { !$model && [string match sg13g2_stdcell_* $view] } {
    set library [lindex [glob -nocomplain $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$view.lib] 0]
  }
  if { $library == "" } {
    puts "write_views: no $view.lib"
    exit 1
  }
  read_liberty $library
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/read_parasitics.tcl
source [file dirname [info script]]/arrivals.tcl
read_parasitics $::env(SPEF) write_views

set design [[ord::get_db_block] getName]
if { $model } {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY)
}

# clock-to-output of every output at its board load
# write_timing_model leaves out the derates, so the arrivals are taken
# without them as well.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set problem [write_arrivals $::env(ARRIVALS)]
if { $problem != "" } {
  puts "write_views: $problem"
  exit 1
}
