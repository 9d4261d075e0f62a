# Timing repair of ECO 1 on the sign-off's extraction of the layout before
# it. Only cells that the ECO added may change; every start cell is kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# With both corners in one session, rpt_clk takes its pad latency from either
# corner, which makes false misses on the report bus and in rpt_ready's hold.
# The sign-off times them one corner at a time.
set_false_path -to [get_ports {rpt_data* rpt_valid}]
set_false_path -hold -from [get_ports rpt_ready]

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO1_SPEF_DIR)/$name.spef
  if { ![file exists $spef] } {
    utl::error FLW 960 "No parasitics at $spef."
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# cells of the ECO
set new_cells {}
set list [open $::env(ECO1_CELLS)]
# names carry escaped brackets, so lines are split on spaces, not read as lists
foreach line [split [read $list] \n] {
  set fields [split [string trim $line] " "]
  if { [llength $fields] == 2 } {
    dict set new_cells [lindex $fields 0] 1
  }
}
close $list
if { [dict size $new_cells] == 0 } {
  utl::error FLW 961 "No ECO cells listed in $::env(ECO1_CELLS)."
}

set states {}
foreach inst [$block getInsts] {
  dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 962 "$kept start cells kept, [dict size $new_cells] ECO cells free to change."

# Setup is mended by sizing alone: rebuffering needs the global routes of
# the new nets, which the routed database does not keep (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Hold repair only inserts delay cells, which may also go ahead of a start
# register's pin; it resizes nothing. A start register that drives a new
# cell can't take them while it is held untouched (RSZ-3009).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach inst [$block getInsts] {
  if { [dict exists $states [$inst getName]] && ![dict exists $new_cells [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $states $name] && ![dict exists $new_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $states $name] 2]
  }
}
check_placement -verbose

# nets of new, resized and moved cells lose their wires
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $states $name] } {
    lassign [dict get $states $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
    if { ![dict exists $new_cells $name] } {
      utl::error FLW 963 "Start cell $name changed in the repair."
    }
  } else {
    incr added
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
utl::info FLW 964 "$added cells added in the repair, [dict size $touched] nets routed again."

source [file dirname [info script]]/route_changed.tcl

# the ECO's cells, with those of this round
set list [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $new_cells $name] || (![dict exists $states $name] && ![[$inst getMaster] isFiller]) } {
    puts $list "$name [[$inst getMaster] getName]"
  }
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
