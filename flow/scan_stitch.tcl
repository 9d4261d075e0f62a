set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count 8
set column_width [ord::microns_to_dbu 30.0]
set core_left [[$block getCoreArea] xMin]

# core-side pin of the pad on a port
proc pad_core_pin { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "Port $port is not in the design."
  }
  set port_net [$bterm getNet]
  foreach pad_pin [$port_net getITerms] {
    foreach pin [[$pad_pin getInst] getITerms] {
      if { [[$pin getMTerm] getSigType] == "SIGNAL" && [$pin getNet] != $port_net } {
        return $pin
      }
    }
  }
  utl::error FLW 912 "No pad found on port $port."
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  lassign [centre $from] from_x from_y
  lassign [centre $to] to_x to_y
  return [expr { abs($from_x - $to_x) + abs($from_y - $to_y) }]
}

# The root of a tree is the first driver back from a register that is neither
# a clock gate nor a single-input cell: a pad or a test clock multiplexer.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set root NULL
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set root [$driver getInst]
    set master [$root getMaster]
    set inputs {}
    foreach pin [$root getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    if { [$master findMTerm GCLK] != "NULL" } {
      set net [[$root findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return $root
}

proc output_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $pin connect $net
  }
  return $net
}

proc attach { inst pin_name net } {
  set pin [$inst findITerm $pin_name]
  if { [$pin getNet] != "NULL" } {
    $pin disconnect
  }
  $pin connect $net
}

# fwp_sync's first stage, never the last register before a lockup or a scan output
proc is_first_stage { inst } {
  return [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# columns from west to east, each walked up or down in turn
proc serpentine { insts column_width core_left } {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr { ($x - $core_left) / $column_width }]
    if { $column % 2 } {
      set y [expr { -$y }]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A segment of another tree goes between two core registers, where it adds
# the least wire, so that every chain starts and ends in the core tree.
proc insert_segment { chain segment core_root } {
  set best_cost -1
  foreach candidate [list $segment [lreverse $segment]] {
    set first [lindex $candidate 0]
    set last [lindex $candidate end]
    for { set index 0 } { $index < [llength $chain] - 1 } { incr index } {
      set before [lindex $chain $index]
      set after [lindex $chain [expr { $index + 1 }]]
      if { $::scan_root($before) != $core_root || $::scan_root($after) != $core_root } {
        continue
      }
      set cost [expr { [distance $before $first] + [distance $last $after] }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best_index $index
        set best_segment $candidate
      }
    }
  }
  if { $best_cost < 0 } {
    utl::error FLW 913 "No place between two core registers for a segment of [llength $segment]."
  }
  return [linsert $chain [expr { $best_index + 1 }] {*}$best_segment]
}

# scan registers and their trees
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" } {
    lappend scan_flops $inst
  }
}
set core_root [[pad_core_pin core_clk] getInst]
array unset ::scan_root
foreach inst $scan_flops {
  set ::scan_root($inst) [clock_root $inst]
}
set roots [lsort -unique [lmap inst $scan_flops { set ::scan_root($inst) }]]
foreach root $roots {
  set members [llength [lsearch -all [lmap inst $scan_flops { set ::scan_root($inst) }] $root]]
  set root_name [expr { $root == "NULL" ? "none" : [$root getName] }]
  utl::info FLW 914 "Clock tree from $root_name: $members scan registers."
  if { $root == "NULL" } {
    utl::error FLW 915 "Scan registers without a clock tree."
  }
}

# scan enable, test mode and the scan ports
set scan_enable [[pad_core_pin scan_en] getNet]
set test_mode [[pad_core_pin test_mode] getNet]
set mux_master [$db findMaster sg13g2_mux2_1]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

foreach inst $scan_flops {
  attach $inst SCE $scan_enable
}

# The capture register of adc_ch0[k] heads chain k, so that the scan data
# enters on the clock of its pad. A core register at the head would take it
# across to core_clk, and the 7.0 ns crossing bound of functional mode leaves
# no room for the hold delay that the shift clock tree asks of that path.
set chain_heads {}
for { set chain_index 0 } { $chain_index < $chain_count } { incr chain_index } {
  set head NULL
  foreach iterm [[[pad_core_pin "adc_ch0\[$chain_index\]"] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [lsearch -exact $scan_flops [$iterm getInst]] >= 0 } {
      set head [$iterm getInst]
    }
  }
  if { $head == "NULL" } {
    utl::error FLW 921 "No capture register on adc_ch0\[$chain_index\]."
  }
  lappend chain_heads $head
}

# eight strips of equal count from south to north, one chain each
set by_height {}
foreach inst $scan_flops {
  if { $inst in $chain_heads } {
    continue
  }
  lappend by_height [list [lindex [centre $inst] 1] $inst]
}
set by_height [lmap entry [lsort -integer -index 0 $by_height] { lindex $entry 1 }]

set flop_total [llength $by_height]
set strips {}
for { set chain_index 0 } { $chain_index < $chain_count } { incr chain_index } {
  set first [expr { $chain_index * $flop_total / $chain_count }]
  set last [expr { ($chain_index + 1) * $flop_total / $chain_count - 1 }]
  lappend strips [lrange $by_height $first $last]
}

# A strip whose registers of another tree are all synchronizer first stages
# hands them to a neighbouring strip that holds a later register of that
# tree, or its segment would end on a first stage.
for { set chain_index 0 } { $chain_index < $chain_count } { incr chain_index } {
  foreach root $roots {
    if { $root == $core_root } {
      continue
    }
    set members [lmap inst [lindex $strips $chain_index] {
      if { $::scan_root($inst) != $root } { continue }
      set inst
    }]
    set later [lmap inst $members {
      if { [is_first_stage $inst] } { continue }
      set inst
    }]
    if { [llength $members] == 0 || [llength $later] > 0 } {
      continue
    }
    foreach neighbour [list [expr { $chain_index + 1 }] [expr { $chain_index - 1 }]] {
      if { $neighbour < 0 || $neighbour >= $chain_count } {
        continue
      }
      set there [lmap inst [lindex $strips $neighbour] {
        if { $::scan_root($inst) != $root || [is_first_stage $inst] } { continue }
        set inst
      }]
      if { [llength $there] > 0 } {
        set kept [lmap inst [lindex $strips $chain_index] {
          if { $inst in $members } { continue }
          set inst
        }]
        lset strips $chain_index $kept
        lset strips $neighbour [concat [lindex $strips $neighbour] $members]
        utl::info FLW 920 "[llength $members] first stages moved from strip $chain_index to $neighbour."
        break
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set total_lockups 0
for { set chain_index 0 } { $chain_index < $chain_count } { incr chain_index } {
  set strip [lindex $strips $chain_index]

  # one segment for each tree, inserted into the core sequence
  set core_flops [lmap inst $strip {
    if { $::scan_root($inst) != $core_root } { continue }
    set inst
  }]
  set chain [serpentine $core_flops $column_width $core_left]
  if { [llength $chain] < 2 } {
    utl::error FLW 916 "Chain $chain_index has fewer than two core registers."
  }
  foreach root $roots {
    if { $root == $core_root } {
      continue
    }
    set members [lmap inst $strip {
      if { $::scan_root($inst) != $root } { continue }
      set inst
    }]
    set segment [serpentine $members $column_width $core_left]
    if { [llength $segment] > 0 } {
      set chain [insert_segment $chain $segment $core_root]
    }
  }

  # a first stage ending a segment swaps with the nearest other register of it
  set length [llength $chain]
  for { set index 0 } { $index < $length } { incr index } {
    set inst [lindex $chain $index]
    set next [lindex $chain [expr { $index + 1 }]]
    if { $next != "" && $::scan_root($next) == $::scan_root($inst) } {
      continue
    }
    set other $index
    while { $other >= 0 && [is_first_stage [lindex $chain $other]] } {
      incr other -1
    }
    if { $other < 0 || $::scan_root([lindex $chain $other]) != $::scan_root($inst) } {
      utl::error FLW 917 "Segment ending at [$inst getName] holds only first stages."
    }
    lset chain $index [lindex $chain $other]
    lset chain $other $inst
  }

  set chain [linsert $chain 0 [lindex $chain_heads $chain_index]]
  set length [llength $chain]

  # links, with a lockup latch on the launching clock between trees
  set in_port "adc_ch0\[$chain_index\]"
  set out_port "rpt_data\[$chain_index\]"
  attach [lindex $chain 0] SCD [[pad_core_pin $in_port] getNet]
  set lockups 0
  puts $report "chain $chain_index in $in_port out $out_port length $length"
  for { set index 0 } { $index < $length } { incr index } {
    set inst [lindex $chain $index]
    puts $report "  [$inst getName] [$::scan_root($inst) getName]"
    set next [lindex $chain [expr { $index + 1 }]]
    if { $next == "" } {
      break
    }
    set link [output_net $inst]
    if { $::scan_root($next) != $::scan_root($inst) } {
      set name "scan_lockup_${chain_index}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm D] connect $link
      [$lockup findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $latched
      lassign [centre $inst] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set link $latched
      puts $report "  $name lockup"
      incr lockups
    }
    attach $next SCD $link
  }

  # scan output multiplexer beside the report pad
  set pad_pin [pad_core_pin $out_port]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain_index"]
  set muxed [odb::dbNet_create $block "scan_out_$chain_index"]
  set functional [$pad_pin getNet]
  $pad_pin disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect [output_net [lindex $chain end]]
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $muxed
  $pad_pin connect $muxed
  set core [$block getCoreArea]
  lassign [centre [$pad_pin getInst]] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight]) }]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  set head [lindex $chain 0]
  set tail [lindex $chain end]
  utl::info FLW 918 "Chain $chain_index: $in_port to $out_port, $length registers,\
    $lockups lockup latches, head [$head getName], tail [$tail getName]."
  incr total_lockups $lockups
}
close $report

global_connect

set seconds [expr { ([clock milliseconds] - $stitch_start) / 1000.0 }]
utl::info FLW 919 "Stitched [llength $scan_flops] scan registers into $chain_count chains with\
  $total_lockups lockup latches in $seconds s."
