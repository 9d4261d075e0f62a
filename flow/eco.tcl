# Timing repair on the routed database, from the parasitics that the final
# report extracted, and the changed nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# With both corners in one session, rpt_clk takes its latency up to the pad
# from either corner (slow data against a fast strobe). The report bus is left
# out here, as in post_cts.tcl; the sign-off times it one corner at a time.
set_false_path -to [get_ports {rpt_data* rpt_valid}]

# the sign-off scales the extracted capacitance by 1.12 at the slow corner
# and 0.88 at the fast one; the copies of the SPEF carry those units
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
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

# Clock nets whose sinks lie far from their buffer reach them with slow edges
# (up to 293 ps at the typical corner on the free capture tree, against 150).
# Each gets a buffer at the centre of its sinks.
set clock_pins [get_pins -hierarchical {*/CLK */A_CLK */B_CLK */GATE_N}]
set slow_nets {}
foreach pin $clock_pins {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  if { [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW) } {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
dict for {name net} $slow_nets {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $loads]
  set centre [list [ord::dbu_to_microns [expr { $sum_x / $count }]] \
    [ord::dbu_to_microns [expr { $sum_y / $count }]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $centre \
    -buffer_name clkbuf_eco -net_name clknet_eco
  utl::info FLW 972 "$name: buffer at the centre of its $count sinks."
}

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

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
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
