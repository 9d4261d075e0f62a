# Timing repair on the routed database, from the parasitics that the final
# report extracted, and the changed nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# With both corners in one session, rpt_clk takes its latency up to the pad
# from either corner (slow data against a fast strobe). The report bus is left
# out here, as in post_cts.tcl; the sign-off times it one corner at a time.
set_false_path -to [get_ports {rpt_data* rpt_valid}]
# The same mixing gave rpt_ready a hold miss of -2.06 ns into the
# transmitter's skid register on the sign-off's parasitics, which the
# sign-off, one corner at a time, does not see (adc_clk hold passed in r09).
# Its setup stays timed.
set_false_path -hold -from [get_ports rpt_ready]

# The sign-off's own extraction of this layout, one SPEF for each corner
# (capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one),
# so that the repair starts from the slack that the sign-off reads.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if { ![file exists $spef] } {
    utl::error FLW 974 "No parasitics at $spef."
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED)]

# cells as routed
set states {}
foreach inst [$block getInsts] {
  dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# adc_clk port registers (DR-18)
# The tree step brings the port registers to the mean arrival of every adc_clk
# register by the placement estimate, but on the routed layout the mean moved
# further from them: in run r19 the report and rpt_ready registers lay 383 ps
# and adc_ch3 315 ps ahead of it at the slow corner, against 300 ps, since the
# gated capture tree gains more wire delay than the short port branches. Here
# the arrivals come from the sign-off's own extraction. Each leaf net whose
# earliest port register lies more than ECO_PORT_TARGET ahead of the mean gets
# one buffer ahead of its port registers, placed at their centre. One buffer
# a round: its new net has no parasitics until the next extraction, and the
# report registers' output budget (+0.25 ns at the slow corner in run r19)
# allows about one buffer's delay.
source $::env(FLOW_SCRIPTS)/clock_lib.tcl
set port_leaves [port_leaves]
lassign [adc_clk_mean] mean register_count
set offsets [port_offsets $port_leaves $mean earliest]
set late_offsets [port_offsets $port_leaves $mean latest]
set rerouted {}

# late port registers
# The tree step gives clock sinks more than 200 um from their leaf buffer a
# buf_4 of their own (post_cts.tcl). On the 160 part that put byte_out[4] to
# [7] about 400 um from the transmitter's leaf buffers and 340 ps after the
# mean. Port registers that lie more than ECO_PORT_TARGET after the mean and
# sit behind such a buffer move back to its input net, where the buf_16 of
# the leaf drives them, and a buffer left without loads is removed.
set max_fanout 8
set moved_leaves 0
dict for {net offset} $late_offsets {
  if { -$offset <= $::env(ECO_PORT_TARGET) * 1e-9 } {
    continue
  }
  set leaf [$block findNet $net]
  set buffer [[$leaf getFirstOutput] getInst]
  set registers [dict get $port_leaves $net]
  set remaining [expr { [load_count $leaf] - [llength $registers] }]
  if { ![string match clkbuf_far* [$buffer getName]] } {
    utl::warn FLW 966 [format "Port registers on %s lie %.0f ps after the adc_clk mean behind %s, which is no distant-sink buffer: left as they are." \
      $net [expr { -$offset * 1e12 }] [$buffer getName]]
    continue
  }
  set upstream [[signal_iterm $buffer 0] getNet]
  set loads [expr { [load_count $upstream] + [llength $registers] - ($remaining == 0) }]
  if { $loads > $max_fanout } {
    utl::warn FLW 967 "[$upstream getName] would drive $loads loads with the port registers of $net: left as they are."
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $upstream
  }
  dict set rerouted [$upstream getName] $upstream
  set buffer_name [$buffer getName]
  if { $remaining == 0 } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  } else {
    dict set rerouted $net $leaf
  }
  utl::info FLW 968 [format "Port registers on %s lie %.0f ps after the adc_clk mean: %d moved to %s ahead of %s%s." \
    $net [expr { -$offset * 1e12 }] [llength $registers] [$upstream getName] $buffer_name \
    [expr { $remaining == 0 ? ", which is removed" : "" }]]
  incr moved_leaves
}
utl::info FLW 969 [format "%d late port leaf nets moved; before, the latest port register lay %.0f ps after the mean." \
  $moved_leaves [expr { -[tcl::mathfunc::min {*}[dict values $late_offsets]] * 1e12 }]]

# early port registers
set port_buffered 0
dict for {net offset} $offsets {
  if { $offset <= $::env(ECO_PORT_TARGET) * 1e-9 } {
    continue
  }
  lassign [pins_and_centre [dict get $port_leaves $net]] pins centre
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $centre \
    -buffer_name eco_clkbuf_port -net_name eco_clknet_port
  utl::info FLW 976 [format "Port registers on %s lie %.0f ps ahead of the adc_clk mean: one buffer ahead of them." \
    $net [expr { $offset * 1e12 }]]
  incr port_buffered
}
utl::info FLW 977 [format "%d of %d port leaf nets buffered; before, the earliest port register lay %.0f ps ahead of the mean %.3f ns of %d adc_clk registers at the slow corner." \
  $port_buffered [dict size $port_leaves] [expr { [tcl::mathfunc::max {*}[dict values $offsets]] * 1e12 }] \
  [expr { $mean * 1e9 }] $register_count]

# Apart from the port buffers above, clock nets are left as the tree step
# built them: buffers added here judged slew at the slow corner, and their new
# nets had no parasitics for the hold repair below (run r09).

# Weak gates that drive long wires on failing paths (up to 1.26 ns through
# an inverter into 178 fF) get a strong buffer beside them, which the repair
# below could not do with no estimate for the new nets.
set driven {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
                -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    if { [get_property $pin slew_max] < $::env(ECO_DRIVER_SLEW) } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if { [dict exists $driven $name] || [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
      continue
    }
    dict set driven $name 1
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns [lindex $location 0]] \
                   [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name eco_drive -net_name eco_drive_net
  }
}
utl::info FLW 973 "[dict size $driven] long nets on failing paths buffered at their driver."

# report bus hold
# The report outputs are left out of the repair, and a report register moved
# above launches earlier. Each output whose hold at the fast corner is short
# of HOLD_SLACK_MARGIN gets a delay cell ahead of its pad, judged as in
# post_cts.tcl with the strobe's late arrival taken as its early one scaled
# by the derates. On the 160 part's layout of run r66 that estimate read
# 78 ps below the sign-off's slack on every report output.
sta::worst_slack_cmd min
set required [expr { [corner_arrival [sta::find_pin rpt_clk] fast min rpt_clk] * 1.05 / 0.95 \
  + (1.0 + 0.05 + $::env(HOLD_SLACK_MARGIN)) * 1e-9 }]
set report_delays 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set inserted 0
  foreach port [get_ports {rpt_data* rpt_valid}] {
    set name [get_name $port]
    set short [expr { $required - [corner_arrival [sta::find_pin $name] fast min adc_clk] }]
    if { $short <= 0 } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins u_pad_[string map {[ _ ] {}} $name]/c2p] \
      -buffer_name eco_report_delay -net_name eco_report_delay_net
    utl::info FLW 970 [format "Pass %d: %s %.0f ps short of hold at the fast corner, one delay cell." \
      $pass $name [expr { $short * 1e12 }]]
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  incr report_delays $inserted
  sta::worst_slack_cmd min
}
utl::info FLW 972 "$report_delays delay cells on the report bus outputs."

# No repair_design here: with no margins it found 1 slew and 23 fanout
# violations, buffered 24 nets, and the first round ended at -1.952 ns of
# setup against +0.120 ns without it (run r15).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Only new and resized cells move in legalisation: every other cell is
# locked around it and placed again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $states $name]
       && [lindex [dict get $states $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized and moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $states $name]
       && [dict get $states $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $rerouted]
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "[dict size $touched] nets routed again."

global_route -end_incremental
global_connect
detailed_route {*}$route_args

if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
