foreach name {PDK_ROOT FLOW_HOME ODB} {
  if { ![info exists ::env($name)] } {
    puts "power: $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set odb $::env(ODB)
set activity build/scripts/activity
if { [info exists ::env(ACTIVITY)] } {
  set activity $::env(ACTIVITY)
}

foreach file [list $odb $activity/database $activity/virus.saif $activity/idle.saif] {
  if { ![file exists $file] } {
    puts "power: missing $file"
    exit 1
  }
}
set traced [string trim [read [open $activity/database]]]
if { $traced != "[file normalize $odb] [file mtime $odb]" } {
  puts "power: the activity was traced on $traced, not on $odb as it is now"
  exit 1
}

read_db $odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
# POWER_SDC names the constraints of another speed grade
if { [info exists ::env(POWER_SDC)] && $::env(POWER_SDC) != "" } {
  read_sdc $::env(POWER_SDC)
} else {
  read_sdc constraints/func.sdc
}

# parasitics: the SPEF named in SPEF or the flow's beside the database, else
# extracted from the routing, else estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  set spef $::env(SPEF)
  if { ![file exists $spef] } {
    puts "power: no SPEF at $spef"
    exit 1
  }
} else {
  set spef [file rootname $odb].spef
}
if { [file exists $spef] } {
  source [file dirname [info script]]/read_parasitics.tcl
  read_parasitics $spef power
  set parasitics "extracted ($spef)"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef build/scripts/power.spef
  read_spef build/scripts/power.spef
  set parasitics "extracted from the routing"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement, no routing yet"
}

# Grid resistances, in ohms a square and a cut, are the RESISTANCE entries
# of the technology LEF of the kit's SG13G2 standard cell library, as in the
# sign-off. The database holds the platform's fitted values instead. They are
# set after the parasitics, because set_layer_rc without -capacitance leaves
# the layer no capacitance for a later estimate.
set sheet_ohms {Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103 TopMetal1 0.021 TopMetal2 0.0145}
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $sheet_ohms {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set per_micron [expr { $ohms / $width }]
  set_layer_rc -layer $layer -resistance [sta::resistance_sta_ui [expr { $per_micron * 1e6 * [sta::distance_ui_sta 1.0] }]]
}
dict for {layer ohms} $cut_ohms {
  set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
}

# Before clock tree synthesis each gated clock drives its flops unbuffered,
# and the timer limits a net's activity to one transition a slew.
if { [llength [get_cells -quiet clkbuf_*]] > 0 } {
  set clock_tree "built"
} else {
  set clock_tree "none yet, so the activity of high-fanout clock nets is limited by their slew"
}

# Reads one window's activity and checks it against the window. rst_n is
# high through every window, so its duty is 1 only if the SAIF duration is.
proc read_activity { test } {
  global activity
  read_saif -scope activity_window/bench/dut $activity/$test.saif
  sta::redirect_string_begin
  report_activity_annotation
  set table [sta::redirect_string_end]
  if { ![regexp {saif\s+(\d+)} $table -> annotated] || ![regexp {unannotated\s+(\d+)} $table -> missing] } {
    puts "power: cannot read the annotation report:\n$table"
    exit 1
  }
  set fraction [expr { double($annotated) / ($annotated + $missing) }]
  if { $fraction < 0.95 } {
    puts [format "power: only %.1f%% of the pins have activity from %s.saif" [expr { 100 * $fraction }] $test]
    exit 1
  }
  lassign [get_property [get_pins u_pad_rst_n/p2c] activity] density duty origin
  if { $origin != "saif" || abs($duty - 1.0) > 0.001 } {
    puts "power: $test.saif gives rst_n a duty of $duty ($origin), expected 1"
    exit 1
  }
  return $fraction
}
