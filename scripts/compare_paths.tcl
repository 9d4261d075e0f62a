# Usage: ODB=... PARASITICS=SPEF|grt|placement [RC=layer_rc.tcl] [ENDPOINTS=file] OUT=prefix \
#   openroad -exit -no_init -threads 2 scripts/compare_paths.tcl

proc stop { message } {
  puts "compare_paths: $message"
  exit 1
}

foreach name {ODB PARASITICS OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set count 100
if { [info exists ::env(PATH_COUNT)] } {
  set count $::env(PATH_COUNT)
}
set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(OUT)
set parasitics $::env(PARASITICS)

# slow corner, as the sign-off reads it
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  if { [catch { read_liberty $lib } error] } {
    stop "cannot read $lib: $error"
  }
}
if { ![file exists $::env(ODB)] || [catch { read_db $::env(ODB) } error] } {
  stop "cannot read $::env(ODB)"
}
if { [ord::get_db_block] == "NULL" } {
  stop "$::env(ODB) holds no design"
}
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics
set rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(RC)] && $::env(RC) != "" } {
  set rc $::env(RC)
}
switch $parasitics {
  grt -
  placement {
    if { [catch { source $rc } error] } {
      stop "cannot read $rc: $error"
    }
    set mode [expr { $parasitics == "grt" ? "global_routing" : "placement" }]
    if { [catch { estimate_parasitics -$mode } error] } {
      stop "no $parasitics parasitics in $::env(ODB): $error"
    }
  }
  default {
    if { ![file exists $parasitics] } {
      stop "missing $parasitics"
    }
    source $root/scripts/read_parasitics.tcl
    read_parasitics $parasitics compare_paths
  }
}

# own worst endpoints
set ends {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
# an endpoint in two path groups keeps its worst slack
set ends [lsort -unique -index 0 [lsort -real -decreasing -index 1 $ends]]
set ends [lrange [lsort -real -index 1 $ends] 0 [expr { $count - 1 }]]
if { [llength $ends] == 0 } {
  stop "no setup paths in $::env(ODB)"
}
set file [open $out.worst w]
foreach end $ends {
  puts $file [format "%s %.4f" {*}$end]
}
close $file

# slack at the reference endpoints
set names [lmap end $ends { lindex $end 0 }]
if { [info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) != "" } {
  set file [open $::env(ENDPOINTS)]
  set names [lmap line [split [string trim [read $file]] \n] { lindex $line 0 }]
  close $file
}
proc endpoint { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}
set file [open $out.ends w]
foreach name $names {
  set pin [endpoint $name]
  if { $pin == "NULL" || $pin == "" } {
    stop "$name is no pin of $::env(ODB)"
  }
  set paths [find_timing_paths -path_delay max -to $pin -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $file "$name -"
    continue
  }
  puts $file [format "%s %.4f" $name [get_property [lindex $paths 0] slack]]
}
close $file

# stages of the worst reference path
set path [lindex [find_timing_paths -path_delay max -to [endpoint [lindex $names 0]] \
  -sort_by_slack -group_path_count 1] 0]
set file [open $out.stages w]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set net [$pin net]
  set net_name [expr { $net == "NULL" || $net == "" ? "-" : [get_full_name $net] }]
  set cell [expr { [$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name] }]
  puts $file [format "%s %.4f %s %s %s" [get_full_name $pin] [get_property $point arrival] \
    [sta::pin_direction $pin] $net_name $cell]
}
close $file
puts [format "compare_paths: %s, %s: %d endpoints, worst %.3f ns" $::env(ODB) $parasitics \
  [llength $ends] [lindex $ends 0 1]]
