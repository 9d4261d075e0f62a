source $::env(FLOW_SCRIPTS)/clock_lib.tcl

proc update_arrivals { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated. SDC_FILE is gone at this stage.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
update_arrivals

set block [ord::get_db_block]
set max_fanout 8

# stray registers
# The tree builder leaves a few registers on branch nets of its H-tree, up to
# 500 um from the driver, where their clock slew reaches 230 ps at the
# typical corner. Each moves to the nearest leaf net below that has room.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || ![is_tree_buffer $inst] } {
    continue
  }
  set net [[signal_iterm $inst 1] getNet]
  if { $net == "NULL" } {
    continue
  }
  set branches 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [is_tree_buffer [$iterm getInst]] } {
      incr branches
    } elseif { [is_register [$iterm getInst]] } {
      lappend registers $iterm
    }
  }
  if { $branches == 0 || [llength $registers] == 0 } {
    continue
  }
  set leaves {}
  foreach candidate [lrange [clock_nets $net] 1 end] {
    set only_registers 1
    foreach iterm [$candidate getITerms] {
      if { ![$iterm isOutputSignal] && ![is_register [$iterm getInst]] } {
        set only_registers 0
      }
    }
    if { $only_registers } {
      lappend leaves $candidate
    }
  }
  foreach register $registers {
    lassign [[$register getInst] getLocation] register_x register_y
    set best NULL
    set best_distance 1e12
    foreach leaf $leaves {
      if { [load_count $leaf] >= $max_fanout } {
        continue
      }
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set distance [expr { abs($x - $register_x) + abs($y - $register_y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $leaf
      }
    }
    if { $best != "NULL" } {
      $register disconnect
      $register connect $best
      incr moved
    }
  }
}
utl::info FLW 959 "Moved $moved registers from branch nets to leaf nets."
update_arrivals

# clock nets over the fanout limit
# On a small sink region the tree builder can leave one buffer driving every
# branch of its H-tree (32 on the transmitter clock). Such a net gets one more
# level, with the loads split into groups of eight along its longer side.
# insert_buffer stops with a segmentation fault unless both names are given,
# here and below.
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || ![is_tree_buffer $inst] } {
    continue
  }
  set net [[signal_iterm $inst 1] getNet]
  if { $net == "NULL" || [load_count $net] <= $max_fanout } {
    continue
  }
  set box [$net getTermBBox]
  set axis [expr { [$box dx] >= [$box dy] ? 0 : 1 }]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr { int(ceil([llength $loads] / double($max_fanout))) }]
  if { $groups > $max_fanout } {
    utl::error FLW 960 "[$net getName] has [llength $loads] loads, more than one level can take."
  }
  set size [expr { int(ceil([llength $loads] / double($groups))) }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set pins {}
    set sum_x 0
    set sum_y 0
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    foreach load $group {
      set iterm [lindex $load 1]
      lappend pins [sta_pin $iterm]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre [list [ord::dbu_to_microns [expr { $sum_x / [llength $group] }]] \
      [ord::dbu_to_microns [expr { $sum_y / [llength $group] }]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location $centre \
      -buffer_name clkbuf_split -net_name clknet_split
  }
  utl::info FLW 961 "[$net getName]: [llength $loads] loads in $groups groups."
}
update_arrivals

# distant sinks
# Leaf nets of sparse trees (the free capture clock's synchronizers, a few in
# each channel) reached sinks up to 1,100 um from their buffer, and the wire's
# resistance gave those sinks up to 0.30 ns of slew at the typical corner,
# against the limit of 0.15 ns (run r08). Sinks further than 200 um from
# their buffer are grouped, each group within 150 um of its furthest member,
# and each group gets a buffer at its centre. At 300 um, two synchronizer
# registers 289 and 294 um from a buf_16 whose net carried 1,189 um of wire
# reached 162 ps (run r19).
set far_sink [ord::microns_to_dbu 200.0]
set group_radius [ord::microns_to_dbu 150.0]
set split 0
set far_nets {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [is_tree_buffer $inst] } {
    set net [[signal_iterm $inst 1] getNet]
    if { $net != "NULL" } {
      lappend far_nets [list $inst $net]
    }
  }
}
foreach entry $far_nets {
  lassign $entry inst net
  lassign [$inst getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [is_tree_buffer [$iterm getInst]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $far_sink } {
      lappend far [list $distance $iterm $x $y]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] distance first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink distance iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $group_radius } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink distance iterm x y
      lappend pins [sta_pin $iterm]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre [list [ord::dbu_to_microns [expr { $sum_x / [llength $group] }]] \
      [ord::dbu_to_microns [expr { $sum_y / [llength $group] }]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $centre \
      -buffer_name clkbuf_far -net_name clknet_far
    [[lindex [lindex $group 0] 1] getNet] setSigType CLOCK
    incr split
  }
}
utl::info FLW 963 "$split buffers ahead of distant clock sinks."
update_arrivals

# adc_clk port registers
# The pad registers and the transmitter's output registers sit on branches
# without a clock gate, while most adc_clk registers (sample FIFOs, capture
# logic) lie behind the capture clock gate and come out about 0.5 ns later.
# In run r12 the port registers were 0.35 to 0.37 ns ahead of the clock's
# mean arrival at the slow corner, against the 0.30 ns that the ports allow.
# On each leaf net, buffers ahead of the port registers bring them to the
# mean arrival of every adc_clk register. After routing the mean moves again
# (0.3 ns in run r19), and eco.tcl measures and corrects once more on the
# sign-off's extraction.
set port_leaves [port_leaves]

set port_buffer sg13g2_buf_2
set tolerance 0.08e-9
lassign [adc_clk_mean] mean register_count
set offsets [port_offsets $port_leaves $mean]
set start [tcl::mathfunc::max {*}[dict values $offsets]]
set steps {}
set inserted 0
for { set pass 0 } { $pass < 6 } { incr pass } {
  set added 0
  dict for {net offset} $offsets {
    if { $offset <= $tolerance } {
      continue
    }
    # one buffer first, then as many as the measured step allows
    set count 1
    if { [dict exists $steps $net] } {
      lassign [dict get $steps $net] before count
      if { $before - $offset > 0 } {
        set step [expr { ($before - $offset) / $count }]
        set count [expr { max(1, int(floor(($offset - $tolerance / 2) / $step))) }]
      }
    }
    dict set steps $net [list $offset $count]
    lassign [pins_and_centre [dict get $port_leaves $net]] pins centre
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $port_buffer -load_pins $pins -location $centre \
        -buffer_name clkbuf_port -net_name clknet_port
    }
    incr added $count
  }
  if { $added == 0 } {
    break
  }
  incr inserted $added
  update_arrivals
  lassign [adc_clk_mean] mean register_count
  set offsets [port_offsets $port_leaves $mean]
}
set early [tcl::mathfunc::max {*}[dict values $offsets]]
set late [tcl::mathfunc::min {*}[dict values $offsets]]
utl::info FLW 955 [format "%d buffers ahead of the port registers on %d leaf nets, which lie %.0f to %.0f ps ahead of the mean of %d adc_clk registers (up to %.0f before)." \
  $inserted [dict size $port_leaves] [expr { $late * 1e12 }] [expr { $early * 1e12 }] $register_count [expr { $start * 1e12 }]]

# macro clock pins
# Each macro port gets a buffer of its own beside its clock pins, fed from a
# net of its clock tree that has room for one more load and lies within reach
# of the pins. On a shared leaf net, up to 600 um of wire ahead of the pins
# gave them 0.29 ns of slew at the typical corner and a late clock (run r08).
# The SRAM's read path binds: its clock-to-output at the slow corner is
# 5.7 ns of the 7.14 ns period, while its inputs have nanoseconds to spare
# (run r09). The feeding net is therefore chosen so that the pins are clocked
# MACRO_CLOCK_LEAD ahead of the mean arrival of the channel registers that
# drive and take the port's data. The Liberty fanout limit of 8 binds every
# clock net. A net that a clock gate drives is left out: the gate's small
# output stage would carry the wire to the macro, which took the transmitter
# tree 0.45 ns late and the macro clock pin to a 0.98 ns slew.
set lead [expr { $::env(MACRO_CLOCK_LEAD) * 1e-9 }]
set reach [ord::microns_to_dbu 800.0]
set macro_buffer sg13g2_buf_8
# first estimate of the buffer and its short wire at the slow corner; the
# arrival reached is reported below
set buffer_delay 0.15e-9
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}

dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  set macro [$block findInst $inst_name]
  set box [$macro getBBox]
  set macro_pins {}
  set pin_x 0
  set pin_y 0
  set data_nets {}
  foreach pin_name $pin_names {
    set iterm [$macro findITerm $pin_name]
    lappend macro_pins $iterm
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr { $pin_x + $x / [llength $pin_names] }]
    set pin_y [expr { $pin_y + $y / [llength $pin_names] }]
    set port [string index $pin_name 0]
    foreach data [$macro getITerms] {
      set name [[$data getMTerm] getName]
      if { [string match ${port}_* $name] && ![regexp {BIST|_BM|_DLY|_CLK} $name] } {
        lappend data_nets [$data getNet]
      }
    }
  }
  sta::worst_slack_cmd max
  set registers [registers_on $data_nets $macro]
  if { [llength $registers] == 0 } {
    utl::error FLW 953 "No channel registers found at $inst_name $pin_names."
  }
  set target [expr { [mean_arrival $registers] - $lead }]

  set best NULL
  set best_error 1e12
  foreach candidate [clock_nets [$block findNet $net_name]] {
    set driver [$candidate getFirstOutput]
    if { $driver == "NULL" || ![is_tree_buffer [$driver getInst]] } {
      continue
    }
    if { [load_count $candidate] + 1 > $max_fanout } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > $reach } {
      continue
    }
    foreach load [$candidate getITerms] {
      if { ![$load isOutputSignal] } {
        set error [expr { abs([clock_arrival $load] + $buffer_delay - $target) }]
        break
      }
    }
    if { $error < $best_error } {
      set best_error $error
      set best $candidate
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 951 "No net of $net_name near $inst_name has room for a buffer to $pin_names."
  }

  # built in the database: insert_buffer on pins just joined there stops
  # with EST-0104 (inconsistent parasitics state)
  set offset [ord::microns_to_dbu 8.0]
  set y [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset }]
  set name [string map {. _} $inst_name]_[string index [lindex $pin_names 0] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clkbuf_$name]
  $buffer setLocation [expr { int($pin_x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block macro_clknet_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  foreach iterm $macro_pins {
    $iterm connect $clock_net
  }
  update_arrivals
  set reached [clock_arrival [lindex $macro_pins 0]]
  utl::info FLW 952 [format "%s %s behind a buffer on %s, %.0f ps from the target, %.0f ps ahead of the mean of %d channel registers." \
    $inst_name $pin_names [$best getName] [expr { ($reached - $target) * 1e12 }] \
    [expr { ($target + $lead - $reached) * 1e12 }] [llength $registers]]
}

# SRAM outputs
# An SRAM output may drive 64 fF, and the report FIFO's read data runs to the
# transmitter at the east pads, where routing exceeded that limit by a third
# although global routing had estimated less. Each SRAM output whose loads
# lie more than 150 um away therefore gets a buffer beside the pin.
update_arrivals
set far [ord::microns_to_dbu 150.0]
set buffered 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set loads {}
    set spread 0
    foreach load [$net getITerms] {
      if { $load == $iterm } {
        continue
      }
      lappend loads [sta_pin $load]
      lassign [[$load getInst] getLocation] x y
      set spread [expr { max($spread, abs($x - $pin_x) + abs($y - $pin_y)) }]
    }
    if { $spread <= $far || [llength $loads] == 0 } {
      continue
    }
    set offset [ord::microns_to_dbu 8.0]
    set y [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_output -net_name sram_output_net
    incr buffered
  }
}
utl::info FLW 962 "Buffered $buffered SRAM outputs with distant loads."

# SRAM inputs
# A long wire into an SRAM input reached 0.627 ns of slew at the slow corner
# against the SRAM's own limit of 0.595 ns (run r12, report_hi A_DIN[19],
# from a buf_2 that placement's repair had added), which the repair's
# estimate did not show. Each SRAM input whose driver lies more than 150 um
# away gets a buffer beside the pin.
set buffered 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set far_pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$driver getInst] getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > $far } {
      dict lappend far_pins [$net getName] $iterm
    }
  }
  dict for {net_name iterms} $far_pins {
    set pins {}
    set sum_x 0
    foreach iterm $iterms {
      lappend pins [sta_pin $iterm]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set sum_x [expr { $sum_x + $pin_x }]
    }
    set pin_x [expr { $sum_x / [llength $iterms] }]
    set offset [ord::microns_to_dbu 8.0]
    set y [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset }]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input -net_name sram_input_net
    incr buffered
  }
}
utl::info FLW 965 "Buffered $buffered SRAM inputs with distant drivers."

# report bus
# With both corners in one session, rpt_clk takes its latency up to the pad
# from either corner, so that fast data meets a slow strobe (hold -4.8 ns)
# and slow data a fast one. The outputs are therefore left out of the repair,
# and their hold delay is set here from fast-corner arrivals, the strobe's
# late arrival being its early one scaled by the SDC's derates. Sign-off
# times the bus one corner at a time.
set report_outputs [get_ports {rpt_data* rpt_valid}]
set_false_path -to $report_outputs
set bus_hold 1.0
set hold_uncertainty 0.05
set late_per_early [expr { 1.05 / 0.95 }]
update_arrivals
set required [expr { [corner_arrival [sta::find_pin rpt_clk] fast min rpt_clk] * $late_per_early \
  + ($bus_hold + $hold_uncertainty + $::env(HOLD_SLACK_MARGIN)) * 1e-9 }]
set delay_cell sg13g2_dlygate4sd3_1
set step {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  if { $pass > 0 } {
    update_arrivals
  }
  set inserted 0
  foreach port $report_outputs {
    set name [get_name $port]
    set short [expr { $required - [corner_arrival [sta::find_pin $name] fast min adc_clk] }]
    if { [dict exists $step $name] } {
      lassign [dict get $step $name] before count
      dict set step $name [list $short [expr { ($before - $short) / $count }]]
    }
    if { $short <= 0 } {
      continue
    }
    set count 1
    if { [dict exists $step $name] && [lindex [dict get $step $name] 1] > 0 } {
      set count [expr { int(ceil($short / [lindex [dict get $step $name] 1])) }]
    }
    dict set step $name [list $short $count]
    set pad_pin [get_pins u_pad_[string map {[ _ ] {}} $name]/c2p]
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $delay_cell -load_pins $pad_pin \
        -buffer_name report_delay -net_name report_delay_net
    }
    incr inserted $count
  }
  if { $inserted == 0 } {
    break
  }
  utl::info FLW 954 "Pass $pass: $inserted delay cells on the report bus outputs."
}

estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# rebuffer chains
# repair_timing can string dozens of single-load buffers on a side path and
# then fail on it. Chains of three and more are taken out again. The list
# must not be empty: remove_buffers without names strips every buffer,
# the clock tree too.
set chained {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  # start at the head of a chain only
  set input [[signal_iterm $inst 0] getNet]
  set driver [$input getFirstOutput]
  if { $driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]]
       && [load_count $input] == 1 } {
    continue
  }
  set chain [list $inst]
  set net [[signal_iterm $inst 1] getNet]
  while { $net != "NULL" && [load_count $net] == 1 } {
    set next NULL
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set next [$iterm getInst]
      }
    }
    if { $next == "NULL" || ![string match rebuffer* [$next getName]] } {
      break
    }
    lappend chain $next
    set net [[signal_iterm $next 1] getNet]
  }
  if { [llength $chain] >= 3 } {
    foreach member $chain {
      lappend chained [$member getName]
    }
  }
}
if { [llength $chained] > 0 } {
  utl::info FLW 958 "Removing [llength $chained] buffers in rebuffer chains."
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
global_connect
