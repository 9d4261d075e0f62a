# worst setup slack and failing endpoints of each path class, slow corner
# usage: ODB=... SDC=... openroad -exit speed160/timing_classes.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# one corner only, so that generated clocks take no latency from another
define_corners slow
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file dirname [info script]]/../flow/layer_rc.tcl
estimate_parasitics -placement

set classes {
  accumulation_add macro_read macro_input filter detection refinement
  clock_gate_enable report_fifo_write crossing rst_n_test rst_n_func test_modes other
}

proc path_class { start end start_clock end_clock } {
  if { [regexp {u_icg/GATE$} $end] } {
    return clock_gate_enable
  }
  if { $start == "rst_n" } {
    return [expr { $end_clock == "test_clk" ? "rst_n_test" : "rst_n_func" }]
  }
  if { $start_clock == "test_clk" || $end_clock == "test_clk" } {
    return test_modes
  }
  if { $start_clock != $end_clock } {
    return crossing
  }
  if { [regexp {u_report_fifo} $end] } {
    return report_fifo_write
  }
  if { [regexp {u_macro/} $start] } {
    return macro_read
  }
  if { [regexp {g_accumulate.*(write_data|u_macro/B_DIN)} $end] } {
    return accumulation_add
  }
  if { [regexp {u_macro/} $end] } {
    return macro_input
  }
  foreach {pattern class} {u_filter filter u_detect detection u_refine refinement} {
    if { [string match *$pattern* $end] } {
      return $class
    }
  }
  return other
}

# a path of an unclocked start or end has no clock object
proc clock_name { clock } {
  if { $clock == "" || $clock == "NULL" } {
    return none
  }
  return [get_property $clock full_name]
}

set limit $::env(SLACK_LIMIT)
set paths [find_timing_paths -sort_by_slack -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
foreach class $classes {
  set worst($class) {}
  set failing($class) 0
  set example($class) {}
  set listed($class) {}
}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set class [path_class $start $end $start_clock $end_clock]
  if { $worst($class) == {} || $slack < $worst($class) } {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if { $slack < 0 } {
    incr failing($class)
  }
  if { [llength $listed($class)] < 8 } {
    lappend listed($class) [format "  %8.3f  %s -> %s" $slack $start $end]
  }
}

puts [format "%-20s %9s %8s  %s" class worst failing "worst path"]
foreach class $classes {
  if { $worst($class) == {} } {
    puts [format "%-20s %9s %8d" $class ">$limit" 0]
  } else {
    puts [format "%-20s %9.3f %8d  %s" $class $worst($class) $failing($class) $example($class)]
  }
}
puts "paths read [llength $paths]"

foreach class $classes {
  if { [llength $listed($class)] > 0 } {
    puts "\n$class"
    puts [join $listed($class) \n]
  }
}
