# ECO 1 on the routed database of release 1.0.1: the cells of
# threshold_min_logic (synthesized by make eco1-logic) go into free sites
# beside the registers that they connect to, with scan, clock and reset
# joined by query, and only the changed nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set buffer_master [$db findMaster sg13g2_buf_1]

# patch netlist
set cells {}
set blif [open $::env(ECO1_LOGIC)]
set text [string map [list "\\\n" " "] [read $blif]]
close $blif
set previous ""
foreach line [split $text \n] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    .model - .inputs - .outputs - .end {
    }
    .names {
      # yosys declares its constants whether or not they are used
      if { [lindex $fields 1] ni {$false $true $undef} || [llength $fields] != 2 } {
        utl::error FLW 980 "Unexpected logic in the patch netlist: $line"
      }
    }
    .subckt {
      set pins {}
      foreach pair [lrange $fields 2 end] {
        lassign [split $pair =] pin net
        if { $net in {$false $true $undef} } {
          utl::error FLW 981 "Constant $net on [lindex $fields 1] $pin in the patch netlist."
        }
        dict set pins $pin $net
      }
      lappend cells [list [lindex $fields 1] $pins]
    }
    1 {
      if { $previous != {.names $true} } {
        utl::error FLW 982 "Unexpected logic in the patch netlist: $line"
      }
    }
    default {
      utl::error FLW 982 "Cannot read the patch netlist line: $line"
    }
  }
  set previous $line
}

# registers of the start database by their RTL names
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
    utl::error FLW 983 "No register $name in the start database."
  }
  return [dict get $::registers $name]
}

# Synthesis of release 1.0.1 kept one register for the filter output's two
# top bits, which are equal, so stage3_data[28] is read from bit 27.
set merged {u_core.u_detect.stage3_data[28] u_core.u_detect.stage3_data[27]}
dict for {name kept} $merged {
  if { [dict exists $registers $name] } {
    utl::error FLW 984 "$name exists in the start database: read it, not $kept."
  }
}

# patch inputs and the registers that drive them
set sources {
  settle_count u_core.u_ring.settle_count
  request_sync u_core.u_ring.u_request_sync.stage2
  request_seen u_core.u_ring.request_seen
  data u_core.u_ring.data
  core_req u_core.u_ring.core_req
  core_write u_core.u_ring.core_write
  core_addr u_core.u_ring.core_addr
  core_wdata_low u_core.u_ring.core_wdata
  y_valid u_core.u_filter.y_valid_q
  y_bin u_core.u_filter.y_index
  window_code u_core.u_detect.window_code
  stage3_valid u_core.u_detect.stage3_valid
  stage3_bin u_core.u_detect.stage3_bin
  floor_held u_core.u_detect.floor_held
  noise_floor_low u_core.u_detect.noise_floor
  stage3_data u_core.u_detect.stage3_data
  stage4_above u_core.u_detect.stage4_above
}

# registers whose next value passes through the patch
set joined {
  read_hold u_core.u_ring.read_hold
}

# registers whose output, to its logic loads, passes through the patch
set joined_outputs {
  stage4_clear u_core.u_detect.stage4_above
}

# new registers with their prefix and the suffix that synthesis gives them
set new_registers {
  core_wdata {u_core.u_ring. $_DFFE_PN0P_}
  minimum {u_core.u_registers. $_DFFE_PN0P_}
  threshold_height {u_core.u_detect. $_DFFE_PN0P_}
  least_level {u_core.u_detect. $_DFFE_PN0P_}
  stage4_least {u_core.u_detect. $_DFF_PN0_}
}
set clock_groups {
  core_clk {u_core.u_ring.core_* u_core.u_ring.read_hold* u_core.u_ring.request_seen*}
  reg_clk {u_core.u_registers.control* u_core.u_registers.shots* u_core.u_registers.window*
           u_core.u_registers.threshold* u_core.u_registers.g_tap* u_core.u_registers.g_walk*}
  proc_clk {u_core.u_detect.*}
}
set reset_of_clock {core_clk core_rst_n reg_clk core_rst_n proc_clk pipe_rst_n}

# patch port bit, such as data[9], to the start register that drives it
proc source_register { port } {
  if { ![regexp {^([a-z_0-9]+)(\[[0-9]+\])?$} $port -> base index] } {
    utl::error FLW 985 "Cannot read the patch port $port."
  }
  set name [dict get $::sources $base]$index
  if { [dict exists $::merged $name] } {
    set name [dict get $::merged $name]
  }
  return [register $name]
}

foreach cell $cells {
  set master [$db findMaster [lindex $cell 0]]
  if { $master == "NULL" } {
    utl::error FLW 986 "No master [lindex $cell 0]."
  }
}

# nets: patch ports on start nets, the rest new
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set touched {}
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] $net
  }
}

set net_of {}
set pinned {}
set clock_port {}
set net_count 0
proc patch_net { name } {
  if { [dict exists $::net_of $name] } {
    return [dict get $::net_of $name]
  }
  if { $name in {core_clk reg_clk proc_clk core_rst_n pipe_rst_n} } {
    return $name
  }
  if { [regexp {^([a-z_0-9]+)(\[[0-9]+\])?$} $name -> base] && [dict exists $::sources $base] } {
    set net [[[source_register $name] findITerm Q] getNet]
  } else {
    set net [odb::dbNet_create $::block "eco1_net_[incr ::net_count]"]
  }
  dict set ::net_of $name $net
  return $net
}

# The D pin of each joined register moves to the patch's output, and its
# old net becomes the patch's input.
set pinned_to {}
foreach cell $cells {
  dict for {pin name} [lindex $cell 1] {
    if { ![regexp {^(read_hold)_next(\[[0-9]+\])?$} $name -> base index] } {
      continue
    }
    set target [register [dict get $joined $base]$index]
    set d_pin [$target findITerm D]
    set old [$d_pin getNet]
    touch $old
    $d_pin disconnect
    set net [odb::dbNet_create $block "eco1_${base}_next[string map {[ _ ] {}} $index]"]
    $d_pin connect $net
    dict set net_of $name $old
    dict set net_of "${base}_patched$index" $net
    dict set pinned_to "${base}_patched$index" $target
  }
}

# The logic loads of each joined output move to the patch's output. Scan
# links stay on the register: data inputs of scan flops, lockup latches and
# the scan output multiplexers.
dict for {name register_name} $joined_outputs {
  set register [register $register_name]
  set old [[$register findITerm Q] getNet]
  set net [odb::dbNet_create $block "eco1_$name"]
  set moved_loads 0
  foreach iterm [$old getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SCD"
         || [string match scan_lockup_* [$load getName]] || [string match scan_out_mux_* [$load getName]] } {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved_loads
  }
  if { $moved_loads == 0 } {
    utl::error FLW 979 "$register_name drives no logic to join."
  }
  touch $old
  dict set net_of $name $net
  dict set pinned_to $name $register
}

# cells: registers as scan flops under their RTL names, logic as eco1_N
set added {}
set is_added {}
set flops {}
set cell_count 0
foreach cell $cells {
  lassign $cell master_name pins
  if { [dict exists $pins RESET_B] } {
    set q [dict get $pins Q]
    if { ![regexp {^([a-z_0-9]+)(\[([0-9]+)\])?$} $q -> base bit index] || ![dict exists $new_registers $base] } {
      utl::error FLW 987 "The patch register on $q has no place in the design."
    }
    set clock [dict get $pins CLK]
    if { ![dict exists $reset_of_clock $clock] || [dict get $reset_of_clock $clock] != [dict get $pins RESET_B] } {
      utl::error FLW 997 "The patch register on $q has clock $clock and reset [dict get $pins RESET_B]."
    }
    lassign [dict get $new_registers $base] prefix suffix
    if { $index != "" } {
      set inst [odb::dbInst_create $block $scan_master "$prefix$base\\\[$index\\\]$suffix"]
    } else {
      set inst [odb::dbInst_create $block $scan_master "$prefix$base$suffix"]
    }
    lappend flops $inst
    dict set clock_port $inst $clock
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco1_[incr cell_count]"]
  }
  lappend added $inst
  dict set is_added [$inst getName] 1
  dict for {pin name} $pins {
    if { [dict exists $pinned_to $name] && $pin in {X Y} } {
      dict set pinned $inst [dict get $pinned_to $name]
    }
    set net [patch_net $name]
    if { $net in {core_clk reg_clk proc_clk core_rst_n pipe_rst_n} } {
      continue
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

proc is_new { inst } {
  return [dict exists $::is_added [$inst getName]]
}

# New loads beyond the fanout limit of a start net go behind new buffers,
# at most the limit on each.
set buffered 0
foreach name [dict keys $net_of] {
  set net [dict get $net_of $name]
  if { [regexp {_patched|stage4_clear} $name] } {
    continue
  }
  set loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      if { [is_new [$iterm getInst]] } {
        lappend new_loads $iterm
      }
    }
  }
  if { [llength $loads] <= $fanout_limit || [llength $new_loads] == 0 } {
    continue
  }
  set groups [expr { ([llength $new_loads] + $fanout_limit - 1) / $fanout_limit }]
  set source $net
  if { [llength $loads] - [llength $new_loads] + $groups > $fanout_limit } {
    # one more buffer ahead of the group buffers
    if { [llength $loads] - [llength $new_loads] + 1 > $fanout_limit } {
      utl::error FLW 978 "[$net getName] has no room for a load more."
    }
    set buffer [odb::dbInst_create $block $buffer_master "eco1_fanout_[incr buffered]"]
    set source [odb::dbNet_create $block "eco1_fanout_net_$buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $source
    lappend added $buffer
    dict set is_added [$buffer getName] 1
  }
  for { set group 0 } { $group < $groups } { incr group } {
    set buffer [odb::dbInst_create $block $buffer_master "eco1_fanout_[incr buffered]"]
    set buffered_net [odb::dbNet_create $block "eco1_fanout_net_$buffered"]
    foreach iterm [lrange $new_loads [expr { $group * $fanout_limit }] [expr { ($group + 1) * $fanout_limit - 1 }]] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $buffered_net
    lappend added $buffer
    dict set is_added [$buffer getName] 1
  }
}
utl::info FLW 988 "[llength $added] cells added, [llength $flops] of them registers, $buffered fanout buffers."

# placement: each new cell at the mean of its neighbours, the start
# registers that it reads or feeds held fixed, then legalised
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set fixed_points {}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { ![is_new $neighbour] } {
        lappend points [centre $neighbour]
      }
    }
  }
  dict set fixed_points $inst $points
}
set all_points [concat {*}[dict values $fixed_points]]
set mean_x [expr { [tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points] }]
set mean_y [expr { [tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points] }]
set position {}
foreach inst $added {
  set points [dict get $fixed_points $inst]
  if { [dict exists $pinned $inst] } {
    dict set position $inst [centre [dict get $pinned $inst]]
  } elseif { [llength $points] > 0 } {
    dict set position $inst [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
                                   [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
  } else {
    dict set position $inst [list $mean_x $mean_y]
  }
}
set new_neighbours {}
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst && [is_new [$other getInst]] } {
        lappend others [$other getInst]
      }
    }
  }
  dict set new_neighbours $inst $others
}
for { set pass 0 } { $pass < 40 } { incr pass } {
  foreach inst $added {
    if { [dict exists $pinned $inst] } {
      continue
    }
    set points [concat [dict get $fixed_points $inst] \
                  [lmap other [dict get $new_neighbours $inst] { dict get $position $other }]]
    if { [llength $points] == 0 } {
      continue
    }
    dict set position $inst [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
                                   [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalisation: every start cell is locked
# around it and given back its own status after.
foreach inst [$block getInsts] {
  if { ![is_new $inst] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] != [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 989 "$moved start cells moved in legalisation."
}
set worst 0
foreach inst $added {
  lassign [dict get $position $inst] x y
  lassign [centre $inst] placed_x placed_y
  set worst [expr { max($worst, abs($x - $placed_x) + abs($y - $placed_y)) }]
}
utl::info FLW 990 [format "New cells placed at most %.1f um from their targets." [ord::dbu_to_microns [expr { int($worst) }]]]

proc distance { inst x y } {
  lassign [centre $inst] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# clock, reset and scan enable: the nearest net of the start registers
# that share the clock, measured to its driver, with a load to spare
proc nearest_net { inst pin patterns } {
  lassign [centre $inst] x y
  set best NULL
  set best_distance -1
  foreach register [dict values $::registers] {
    set name [string map {\\ {}} [$register getName]]
    set member 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set member 1
      }
    }
    if { !$member } {
      continue
    }
    set net [[$register findITerm $pin] getNet]
    if { [sink_count $net] >= $::fanout_limit } {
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
    utl::error FLW 991 "No $pin net with a load to spare for [$inst getName]."
  }
  return $best
}

set joined_nets {}
foreach inst $flops {
  set patterns [dict get $clock_groups [dict get $clock_port $inst]]
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $inst $pin $patterns]
    [$inst findITerm $pin] connect $net
    touch $net
    dict incr joined_nets "$pin [$net getName]"
  }
}
utl::info FLW 992 "[llength $flops] registers joined to [dict size $joined_nets] clock, reset and scan enable nets."

# scan: each new register goes into the link of a chain where it adds the
# least wire, between two registers of the core tree, and the chains take
# as many each that they end within one register of each other
set chains {}
set report [open $::env(ECO1_CHAINS_IN)]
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
set core_root ""
dict for {chain entry} $chains {
  set member [lsearch -inline -index 0 [dict get $entry members] *u_detect.stage4_above*]
  if { $member != "" } {
    set core_root [lindex $member 1]
  }
}
if { $core_root == "" } {
  utl::error FLW 998 "u_core.u_detect.stage4_above is on no chain of $::env(ECO1_CHAINS_IN)."
}

proc link_cost { chain inst } {
  lassign [centre $inst] x y
  set members [dict get $::chains $chain members]
  set best -1
  for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
    lassign [lindex $members $index] from from_root
    lassign [lindex $members [expr { $index + 1 }]] to to_root
    if { $from_root != $::core_root || $to_root != $::core_root } {
      continue
    }
    set from_inst [$::block findInst $from]
    set to_inst [$::block findInst $to]
    if { [[$from_inst findITerm Q] getNet] != [[$to_inst findITerm SCD] getNet] } {
      continue
    }
    set cost [expr { [distance $from_inst $x $y] + [distance $to_inst $x $y] }]
    lassign [centre $from_inst] from_x from_y
    set cost [expr { $cost - [distance $to_inst $from_x $from_y] }]
    if { $best < 0 || $cost < $best } {
      set best $cost
      set best_index $index
    }
  }
  if { $best < 0 } {
    utl::error FLW 993 "Chain $chain has no link between two core registers."
  }
  return [list $best $best_index]
}

set lengths {}
dict for {chain entry} $chains {
  dict set lengths $chain [llength [lsearch -all -inline -index 1 -not [dict get $entry members] lockup]]
}
set total [expr { [tcl::mathop::+ {*}[dict values $lengths]] + [llength $flops] }]
set chain_count [dict size $chains]
set quota {}
set extra [expr { $total % $chain_count }]
foreach chain [lsort -integer -decreasing -command { apply {{a b} { expr { [dict get $::lengths $a] - [dict get $::lengths $b] } }} } [dict keys $chains]] {
  set target [expr { $total / $chain_count + ($extra > 0 ? 1 : 0) }]
  incr extra -1
  dict set quota $chain [expr { $target - [dict get $lengths $chain] }]
  if { [dict get $quota $chain] < 0 } {
    utl::error FLW 994 "Chain $chain already holds more than [expr { $total / $chain_count + 1 }] registers."
  }
}

set choices {}
foreach inst $flops {
  dict for {chain entry} $chains {
    lappend choices [list [lindex [link_cost $chain $inst] 0] $chain $inst]
  }
}
set assigned {}
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice cost chain inst
  if { [dict exists $assigned $inst] || [dict get $quota $chain] == 0 } {
    continue
  }
  dict set assigned $inst $chain
  dict incr quota $chain -1
}

foreach inst $flops {
  set chain [dict get $assigned $inst]
  set index [lindex [link_cost $chain $inst] 1]
  set members [dict get $chains $chain members]
  set from [$block findInst [lindex $members $index 0]]
  set to [$block findInst [lindex $members [expr { $index + 1 }] 0]]
  set link [[$from findITerm Q] getNet]
  set scan_in [$to findITerm SCD]
  $scan_in disconnect
  touch $link
  [$inst findITerm SCD] connect $link
  $scan_in connect [[$inst findITerm Q] getNet]
  dict set chains $chain members [linsert $members [expr { $index + 1 }] [list [$inst getName] $core_root]]
}

set report [open $::env(REPORTS_DIR)/eco1_scan_chains.rpt w]
dict for {chain entry} $chains {
  set members [dict get $entry members]
  set length [llength [lsearch -all -inline -index 1 -not $members lockup]]
  regsub {length [0-9]+$} [dict get $entry header] "length $length" header
  puts $report $header
  foreach member $members {
    puts $report "  [join $member { }]"
  }
  utl::info FLW 995 "Chain $chain: [dict get $lengths $chain] registers before, $length after."
}
close $report

# routing of the changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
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
utl::info FLW 996 "$rerouted nets routed again."

source [file dirname [info script]]/route_changed.tcl

set cell_list [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst $added {
  puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
