# Usage: ODB=design.odb SPEF=parasitics.spef CORNER=slow|fast openroad -exit -no_init scripts/port_skew.tcl
# SKEW_LIMIT_PS replaces the limit of 300 ps. SINKS names a list of cells,
# one a line (an ECO's eco1_cells.txt), whose registers are reported against
# the other registers on their clock nets.

foreach name {PDK_ROOT ODB SPEF CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "port_skew: $name is not set"
    exit 1
  }
}
set odb $::env(ODB)
set spef $::env(SPEF)
set corner $::env(CORNER)
set limit 0.300
if { [info exists ::env(SKEW_LIMIT_PS)] } {
  set limit [expr { $::env(SKEW_LIMIT_PS) / 1000.0 }]
}
foreach file [list $odb $spef] {
  if { ![file exists $file] } {
    puts "port_skew: missing $file"
    exit 1
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set views {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
    set label "slow, 1.08 V, 125 C"
  }
  fast {
    set views {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
    set label "fast, 1.32 V, -40 C"
  }
  default {
    puts "port_skew: CORNER must be slow or fast, not $corner"
    exit 1
  }
}

read_db $odb
foreach view $views {
  set library [lindex [glob -nocomplain $kit/*/lib/$view.lib] 0]
  if { $library == "" } {
    puts "port_skew: the kit has no $view.lib"
    exit 1
  }
  read_liberty $library
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/read_parasitics.tcl
read_parasitics $spef port_skew

# name, clock, judged, direction, ports
set groups {
  {adc_ch0 adc_clk 1 in {adc_ch0[*]}}
  {adc_ch1 adc_clk 1 in {adc_ch1[*]}}
  {adc_ch2 adc_clk 1 in {adc_ch2[*]}}
  {adc_ch3 adc_clk 1 in {adc_ch3[*]}}
  {adc_shot adc_clk 1 in adc_shot}
  {report adc_clk 1 out {rpt_data[*] rpt_valid}}
  {rpt_ready adc_clk 1 in rpt_ready}
  {ring_in ring_clk 0 in ring_in}
  {ring_out ring_clk 0 out ring_out}
}

proc clock_pin_of { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      return $pin
    }
  }
  return ""
}

# scan data and enable pins, which the chains take from the ports, by the
# test_cell of the register's Liberty
proc is_scan_pin { pin } {
  set port [$pin liberty_port]
  if { $port == "NULL" } {
    return 0
  }
  set test [[[$port cell] liberty_cell] test_cell]
  if { $test == "NULL" } {
    return 0
  }
  set test_port [$test find_liberty_port [get_name $port]]
  return [expr { $test_port != "NULL" && [$test_port scan_signal_type] in {input enable} }]
}

# edge of the clock pin that launches the register, from its cell's arcs
proc active_edge { pin } {
  global edges
  set port [$pin liberty_port]
  set key [get_name [$port cell]]/[get_name $port]
  if { ![info exists edges($key)] } {
    set edges($key) ""
    foreach arc_set [[[$port cell] liberty_cell] timing_arc_sets] {
      if { [$arc_set role] in {"Reg Clk to Q" "Latch En to Q"} && [get_name [$arc_set from]] == [get_name $port] } {
        set edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edges($key)
}

# The insertion delay of a register is taken midway between the early and
# late arrival of its active clock edge, so that the derates cancel.
proc insertion { pin clock_name } {
  set clock [sta::find_clock $clock_name]
  set edge [active_edge $pin]
  if { $edge == "" } {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name != $clock_name } {
        continue
      }
      set time [expr { [$path arrival] - [$clock time [expr { $mark == "^" ? "rise" : "fall" }]] }]
      if { $side == "min" && ($early == "" || $time < $early) } {
        set early $time
      }
      if { $side == "max" && ($late == "" || $time > $late) } {
        set late $time
      }
    }
    $paths finish
  }
  if { $early == "" || $late == "" } {
    return ""
  }
  return [sta::time_sta_ui [expr { ($early + $late) / 2.0 }]]
}

sta::find_timing

# DR-18 holds the port registers to the mean arrival of their clock, taken
# over the standard-cell registers of its tree, with the macros left out.
set means {}
foreach clock [lsort -unique [lmap group $groups { lindex $group 1 }]] {
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    if { [[[sta::sta_to_db_inst [$clock_pin instance]] getMaster] isBlock] } {
      continue
    }
    set delay [insertion $clock_pin $clock]
    if { $delay == "" } {
      continue
    }
    set sum [expr { $sum + $delay }]
    incr count
  }
  if { $count == 0 } {
    puts "port_skew: no register of $clock has a propagated arrival"
    exit 1
  }
  dict set means $clock [expr { $sum / $count }]
  lappend clock_rows [format "%-9s mean arrival %.3f ns over %d registers" $clock [dict get $means $clock] $count]
}

set failed 0
set rows {}
foreach group $groups {
  lassign $group name clock judged direction ports
  set port_pins [get_ports $ports]
  if { [llength $port_pins] == 0 } {
    puts "port_skew: no port matches $ports"
    exit 1
  }

  # registers traced through the pads
  if { $direction == "in" } {
    set found [get_fanout -from $port_pins -endpoints_only -trace_arcs enabled]
  } else {
    set found [get_fanin -to $port_pins -startpoints_only -trace_arcs enabled]
  }
  set registers {}
  foreach pin $found {
    if { [$pin is_top_level_port] || [is_scan_pin $pin] } {
      continue
    }
    set clock_pin [clock_pin_of [$pin instance]]
    if { $clock_pin != "" && [lsearch $registers $clock_pin] < 0 } {
      lappend registers $clock_pin
    }
  }

  set delays {}
  set other 0
  foreach clock_pin $registers {
    set delay [insertion $clock_pin $clock]
    if { $delay == "" } {
      incr other
      continue
    }
    lappend delays $delay
  }
  if { [llength $delays] == 0 } {
    puts "port_skew: no register on $clock behind $ports"
    exit 1
  }
  if { $other > 0 } {
    puts "port_skew: $other registers behind $ports are not on $clock"
    exit 1
  }

  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set sum 0.0
  foreach delay $delays {
    set sum [expr { $sum + $delay }]
  }
  set mean [expr { $sum / [llength $delays] }]
  set off [expr { max($high - [dict get $means $clock], [dict get $means $clock] - $low) }]
  set verdict "-"
  if { $judged } {
    set verdict pass
    if { $off > $limit } {
      set verdict FAIL
      set failed 1
    }
  }
  lappend rows [format "%-9s %-8s %4d %8.3f %8.3f %8.3f %8.3f   %s" $name $clock [llength $delays] \
    $low $mean $high $off $verdict]
}

# new clock sinks against the registers that share their leaf nets
set sink_rows {}
if { [info exists ::env(SINKS)] && $::env(SINKS) != "" } {
  if { ![file exists $::env(SINKS)] } {
    puts "port_skew: missing $::env(SINKS)"
    exit 1
  }
  set list [open $::env(SINKS)]
  set names [lmap line [split [read $list] \n] { lindex [split [string trim $line] " "] 0 }]
  close $list
  set listed {}
  foreach name $names {
    if { $name != "" } {
      dict set listed $name 1
    }
  }
  set cells_of {}
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [dict exists $listed $name] } {
      dict set cells_of $name $cell
    }
  }
  set sinks {}
  foreach name [dict keys $listed] {
    if { ![dict exists $cells_of $name] } {
      puts "port_skew: no cell $name in the database"
      exit 1
    }
    set clock_pin [clock_pin_of [dict get $cells_of $name]]
    if { $clock_pin == "" } {
      continue
    }
    set delay ""
    foreach clock [all_clocks] {
      set delay [insertion $clock_pin [get_name $clock]]
      if { $delay != "" } {
        break
      }
    }
    if { $delay == "" } {
      puts "port_skew: the new register $name has no propagated arrival"
      exit 1
    }
    set neighbours {}
    foreach other_pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
      if { [dict exists $listed [[sta::sta_to_db_inst [$other_pin instance]] getName]]
           || ![get_property $other_pin is_register_clock] } {
        continue
      }
      set other_delay [insertion $other_pin [get_name $clock]]
      if { $other_delay != "" } {
        lappend neighbours $other_delay
      }
    }
    set offset 0.0
    if { [llength $neighbours] > 0 } {
      set offset [expr { $delay - [tcl::mathop::+ {*}$neighbours] / [llength $neighbours] }]
    }
    lappend sinks [list $name [get_name $clock] $delay $offset [llength $neighbours]]
  }
  if { [llength $sinks] == 0 } {
    puts "port_skew: no register among the cells of $::env(SINKS)"
    exit 1
  }
  foreach clock [lsort -unique [lmap sink $sinks { lindex $sink 1 }]] {
    set members [lsearch -all -inline -index 1 $sinks $clock]
    set delays [lmap sink $members { lindex $sink 2 }]
    set worst [lindex [lsort -real -decreasing -command {apply {{a b} {
      expr { abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3]) }
    }}} $members] 0]
    lappend sink_rows [format "%-9s %4d %8.3f %8.3f %8.3f   %s" $clock [llength $members] \
      [tcl::mathfunc::min {*}$delays] [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }] \
      [tcl::mathfunc::max {*}$delays] [format "%+.3f %s" [lindex $worst 3] [lindex $worst 0]]]
  }
}

puts ""
puts "database    $odb"
puts "parasitics  $spef"
puts "corner      $label, clocks propagated, func.sdc"
puts ""
puts [join $clock_rows "\n"]
puts ""
puts [format "group     clock   regs   min ns  mean ns   max ns  off clock mean (limit %.3f)" $limit]
puts [join $rows "\n"]
if { [llength $sink_rows] > 0 } {
  puts ""
  puts "new sinks  regs   min ns  mean ns   max ns   largest offset from the other registers on its clock net"
  puts [join $sink_rows "\n"]
}
if { $failed } {
  puts "port_skew: $corner FAIL"
  exit 1
}
puts "port_skew: $corner pass"
