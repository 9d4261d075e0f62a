# Reads a SPEF into the loaded routed database, and exits if a routed net
# found no parasitics in it. A SPEF of another netlist loads with warnings
# alone. Drivers on no net, or on a net without wires (a pad joined to its
# port by abutment, an unused macro output), have nothing to extract.
proc read_parasitics { spef tool } {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { !$routed } {
    puts "$tool: the database has no routing for the parasitics of $spef"
    exit 1
  }

  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set table [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $table -> count]
       || ![regexp {Found (\d+) partially unannotated drivers} $table -> partial] } {
    puts "$tool: cannot read the annotation report of $spef:\n$table"
    exit 1
  }
  if { $partial > 0 } {
    puts "$tool: $partial drivers have only part of their parasitics in $spef"
    exit 1
  }
  set missing {}
  set listed 0
  foreach line [split $table \n] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      puts "$tool: the annotation report names $name, which is no pin"
      exit 1
    }
    set net [$pin net]
    if { $net != "NULL" && $net != "" && [[sta::sta_to_db_net $net] getWire] != "NULL" } {
      lappend missing $name
    }
  }
  if { $listed != $count } {
    puts "$tool: the annotation report of $spef lists $listed of $count unannotated drivers"
    exit 1
  }
  if { [llength $missing] > 0 } {
    puts "$tool: [llength $missing] routed nets have no parasitics in $spef, [lrange $missing 0 4]"
    exit 1
  }
}
