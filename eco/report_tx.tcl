# The report transmitter's mend on the routed database of ECO 1: the reset
# request register and five gates go into free sites beside the report
# registers, and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set registers $name $inst
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 940 "No register $name in the start database."
  }
  return [dict get $::registers $name]
}

proc output_net { name } {
  set net [[[register $name] findITerm Q] getNet]
  if { $net == "NULL" } {
    utl::error FLW 941 "$name drives no net."
  }
  return $net
}

if { [dict exists $registers u_core.u_report_tx.reset_request] } {
  utl::error FLW 942 "The start database already holds u_core.u_report_tx.reset_request."
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set touched {}
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# start nets that the mend reads
set adc_reset [output_net u_core.u_clock_reset.u_rpt_adc_reset_sync.stage2]
set report_run_inst [register u_core.u_report_tx.report_run]
set report_run [output_net u_core.u_report_tx.report_run]
set path_bits {}
foreach name {byte_valid skid_valid next_valid record_left[0] record_left[1] record_left[2]} {
  lappend path_bits [output_net u_core.u_report_tx.$name]
}

# new cells and nets
set added {}
proc add_cell { master name pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc new_net { name } {
  return [odb::dbNet_create $::block $name]
}

set request [new_net report_fix_request]
set request_next [new_net report_fix_request_next]
set wanted [new_net report_fix_wanted]
set count_left [new_net report_fix_count_left]
set in_record [new_net report_fix_in_record]
set block_start [new_net report_fix_block_start]

set flop [add_cell sg13g2_sdfrbpq_1 {u_core.u_report_tx.reset_request$_DFF_PN0_} [list D $request_next Q $request]]
add_cell sg13g2_or2_1 report_fix_1 [list A $adc_reset B $request X $wanted]
add_cell sg13g2_and2_1 report_fix_2 [list A $wanted B $report_run X $request_next]
add_cell sg13g2_or3_1 report_fix_3 [list A [lindex $path_bits 3] B [lindex $path_bits 4] C [lindex $path_bits 5] X $count_left]
add_cell sg13g2_or4_1 report_fix_4 [list A [lindex $path_bits 0] B [lindex $path_bits 1] C [lindex $path_bits 2] D $count_left X $in_record]
add_cell sg13g2_or2_1 report_fix_5 [list A $wanted B $in_record X $block_start]

# The synchronized reset bit reaches only the start term of load_next and
# the next value of report_run. Both read it in place of the bit as
# adc_reset | reset_request | in_record: prefetch_valid & ~that is the new
# start term, and ~that | in_record equals ~(adc_reset | reset_request) |
# in_record. Scan links stay on the synchronizer, and so do the hold delay
# cells that the repair put ahead of a scan input.
proc is_scan_pin { iterm } {
  set load [$iterm getInst]
  if { [[$iterm getMTerm] getName] == "SCD" || [string match scan_lockup_* [$load getName]]
       || [string match scan_out_mux_* [$load getName]] } {
    return 1
  }
  set master [[$load getMaster] getName]
  if { !([string match *buf* $master] || [string match *dly* $master]) } {
    return 0
  }
  set loads 0
  foreach output [$load getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach next [[$output getNet] getITerms] {
        if { [$next isInputSignal] } {
          incr loads
          if { ![is_scan_pin $next] } {
            return 0
          }
        }
      }
    }
  }
  return [expr { $loads > 0 }]
}

set moved_loads 0
foreach iterm [$adc_reset getITerms] {
  set load [$iterm getInst]
  if { ![$iterm isInputSignal] || [lsearch -exact $added $load] >= 0 || [is_scan_pin $iterm] } {
    continue
  }
  $iterm disconnect
  $iterm connect $block_start
  incr moved_loads
}
if { $moved_loads == 0 } {
  utl::error FLW 943 "The synchronized ADC reset drives no logic to move."
}
touch $adc_reset
utl::info FLW 944 "[llength $added] cells added, $moved_loads loads moved from [$adc_reset getName]."

proc is_new { inst } {
  return [expr { [lsearch -exact $::added $inst] >= 0 }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc distance { inst x y } {
  lassign [centre $inst] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

# placement: each new cell at the mean of the start cells on its nets, then
# legalised with every start cell locked
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { ![is_new [$other getInst]] } {
        lassign [centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    lassign [centre $report_run_inst] x y
    set xs [list $x]
    set ys [list $y]
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if { ![is_new $inst] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    lassign [dict get $start_cells $name] status location
    $inst setPlacementStatus $status
    if { $location != [$inst getLocation] } {
      incr moved
    }
  }
}
if { $moved > 0 } {
  utl::error FLW 945 "$moved start cells moved in legalisation."
}
lassign [centre $report_run_inst] run_x run_y
foreach inst $added {
  utl::info FLW 946 [format "%s placed %.1f um from report_run." [$inst getName] \
    [ord::dbu_to_microns [expr { int([distance $inst $run_x $run_y]) }]]]
}

# clock, reset and scan enable: the nearest net with a load to spare among
# those that the same source drives through buffers as report_run's
proc net_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend inputs $iterm
      }
    }
    set master [[$inst getMaster] getName]
    if { !([string match *buf* $master] || [string match *dly* $master]) || [llength $inputs] != 1 } {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr count
    }
  }
  return $count
}

proc nearest_net { inst pin } {
  set source [net_source [[$::report_run_inst findITerm $pin] getNet]]
  lassign [centre $inst] x y
  set best NULL
  set best_distance -1
  set seen {}
  foreach register [dict values $::registers] {
    set net [[$register findITerm $pin] getNet]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [sink_count $net] >= $::fanout_limit || [net_source $net] != $source } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set gap [distance [$driver getInst] $x $y]
    if { $best_distance < 0 || $gap < $best_distance } {
      set best $net
      set best_distance $gap
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 947 "No $pin net from $source with a load to spare."
  }
  utl::info FLW 948 [format "%s %s on %s from %s, driver %.1f um away." [$inst getName] $pin [$best getName] $source \
    [ord::dbu_to_microns [expr { int($best_distance) }]]]
  return $best
}

foreach pin {CLK RESET_B SCE} {
  set net [nearest_net $flop $pin]
  [$flop findITerm $pin] connect $net
  touch $net
}

# scan: the new register goes into the link between two registers of the
# report tree that adds the least wire, on a chain of the least length
set chains {}
set report [open $::env(FIX_CHAINS_IN)]
foreach line [split [read $report] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] == "chain" } {
    set chain [lindex $fields 1]
    dict set chains $chain header $line
    dict set chains $chain members {}
  } elseif { [llength $fields] == 2 } {
    dict with chains $chain {
      lappend members $fields
    }
  }
}
close $report

set report_root ""
dict for {chain entry} $chains {
  set member [lsearch -inline -index 0 [dict get $entry members] {*u_report_tx.report_run$*}]
  if { $member != "" } {
    set report_root [lindex $member 1]
  }
}
if { $report_root == "" } {
  utl::error FLW 949 "u_core.u_report_tx.report_run is on no chain of $::env(FIX_CHAINS_IN)."
}

set lengths {}
dict for {chain entry} $chains {
  dict set lengths $chain [llength [lsearch -all -inline -index 1 -not [dict get $entry members] lockup]]
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]

lassign [centre $flop] x y
set best -1
dict for {chain entry} $chains {
  if { [dict get $lengths $chain] != $shortest } {
    continue
  }
  set members [dict get $entry members]
  for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
    lassign [lindex $members $index] from from_root
    lassign [lindex $members [expr { $index + 1 }]] to to_root
    if { $from_root != $report_root || $to_root != $report_root } {
      continue
    }
    set from_inst [$block findInst $from]
    set to_inst [$block findInst $to]
    if { [[$from_inst findITerm Q] getNet] != [[$to_inst findITerm SCD] getNet] } {
      continue
    }
    lassign [centre $from_inst] from_x from_y
    set cost [expr { [distance $from_inst $x $y] + [distance $to_inst $x $y] - [distance $to_inst $from_x $from_y] }]
    if { $best < 0 || $cost < $best } {
      set best $cost
      set best_chain $chain
      set best_index $index
    }
  }
}
if { $best < 0 } {
  utl::error FLW 950 "No chain of $shortest registers has a link between two registers of $report_root."
}
if { $longest - $shortest > 1 } {
  utl::error FLW 951 "Chains of $shortest to $longest registers can't take one more within one register."
}

set members [dict get $chains $best_chain members]
set from [$block findInst [lindex $members $best_index 0]]
set to [$block findInst [lindex $members [expr { $best_index + 1 }] 0]]
set link [[$from findITerm Q] getNet]
set scan_in [$to findITerm SCD]
$scan_in disconnect
[$flop findITerm SCD] connect $link
$scan_in connect $request
touch $link
dict set chains $best_chain members [linsert $members [expr { $best_index + 1 }] [list [$flop getName] $report_root]]
utl::info FLW 952 [format "Chain %s takes the new register after %s, %.1f um of wire added." $best_chain [$from getName] \
  [ord::dbu_to_microns [expr { int($best) }]]]

set report [open $::env(REPORTS_DIR)/eco1_scan_chains.rpt w]
dict for {chain entry} $chains {
  set members [dict get $entry members]
  set length [llength [lsearch -all -inline -index 1 -not $members lockup]]
  regsub {length [0-9]+$} [dict get $entry header] "length $length" header
  puts $report $header
  foreach member $members {
    puts $report "  [join $member { }]"
  }
}
close $report

# routing of the changed nets
set rerouted 0
dict for {name net} $touched {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 953 "$rerouted nets routed again."

source [file dirname [info script]]/route_changed.tcl

# the ECO's cells, those of ECO 1 first
set cell_list [open $::env(RESULTS_DIR)/eco1_cells.txt w]
set earlier [open $::env(FIX_CELLS_IN)]
puts -nonewline $cell_list [read $earlier]
close $earlier
foreach inst $added {
  puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
