# Usage: ODB=design.odb SPEF=slow.spef openroad -exit -no_init scripts/macro_slew.tcl
# MARGIN_PS asks each pin for that much slew below its limit.

foreach name {PDK_ROOT ODB SPEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "macro_slew: $name is not set"
    exit 1
  }
}
set margin 0.0
if { [info exists ::env(MARGIN_PS)] } {
  set margin [expr { $::env(MARGIN_PS) / 1000.0 }]
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_view RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C
read_db $::env(ODB)
foreach view [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C $sram_view] {
  set library [lindex [glob -nocomplain $kit/*/lib/$view.lib] 0]
  if { $library == "" } {
    puts "macro_slew: the kit has no $view.lib"
    exit 1
  }
  read_liberty $library
  if { $view == $sram_view } {
    set sram_library $library
  }
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/read_parasitics.tcl
read_parasitics $::env(SPEF) macro_slew

# pin limits of the SRAM view, for each pin or bus
set limits {}
set default_limit ""
set group ""
set file [open $sram_library]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(bus|pin)\s*\(\s*([A-Z_]+)\s*\)} $line -> kind name] } {
    set group $name
  } elseif { [regexp {^\s*default_max_transition\s*:\s*"?([0-9.]+)} $line -> value] } {
    set default_limit $value
  } elseif { [regexp {^\s*max_transition\s*:\s*"?([0-9.]+)} $line -> value] && $group != "" } {
    dict set limits $group $value
  }
}
close $file
if { $default_limit == "" || [dict size $limits] == 0 } {
  puts "macro_slew: no max_transition found in $sram_library"
  exit 1
}

sta::find_timing
set rows {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if { $pin == "NULL" } {
      puts "macro_slew: STA does not know [$inst getName]/$pin_name"
      exit 1
    }
    regsub {\[[0-9]+\]$} $pin_name {} base
    set limit [expr { [dict exists $limits $base] ? [dict get $limits $base] : $default_limit }]
    set slew [get_property $pin slew_max]
    lappend rows [list [expr { $limit - $slew }] [get_full_name $pin] $slew $limit]
    incr count
  }
}
if { $count == 0 } {
  puts "macro_slew: no macro input pin on a net"
  exit 1
}

set rows [lsort -real -index 0 $rows]
set failed 0
puts [format "%d macro input pins, slow corner, %s" $count $::env(SPEF)]
puts [format "%-48s %8s %8s %8s" pin "slew ns" "limit" "margin"]
foreach row [lrange $rows 0 9] {
  lassign $row slack name slew limit
  puts [format "%-48s %8.3f %8.3f %8.3f" $name $slew $limit $slack]
}
foreach row $rows {
  if { [lindex $row 0] < $margin } {
    incr failed
  }
}
if { $failed > 0 } {
  puts [format "macro_slew: FAIL, %d pins with less than %.3f ns below their limit" $failed $margin]
  exit 1
}
puts [format "macro_slew: pass, worst margin %.3f ns" [lindex [lindex $rows 0] 0]]
