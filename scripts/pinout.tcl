# Usage: ODB=design.odb PADS=pads.txt openroad -exit -no_init scripts/pinout.tcl
# Lists every pad of the database with its bond pad, and the order in which
# flow/pad.tcl places them, for scripts/pinout.py.

foreach name {ODB PADS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "pinout: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(ODB)] } {
  puts "pinout: missing $::env(ODB)"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return "-"
  }
  return [[$iterm getNet] getName]
}

# nearest die edge
proc side_of { box } {
  global die
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if { $nearest == "" || $distance < $nearest } {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} } {
    lappend pads $inst
  } elseif { [$master getName] == "bondpad_70x70" } {
    lappend bonds $inst
  }
}

set out [open $::env(PADS) w]
puts $out "die [microns [$die dx]] [microns [$die dy]]"
puts $out "bonds [llength $bonds]"

foreach inst $pads {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set side [side_of $box]
  if { $side in {west east} } {
    set location [microns [$box yMin]]
  } else {
    set location [microns [$box xMin]]
  }

  # the bonded pin is pad, or for a supply pad the supply that it carries
  set signal "-"
  set direction supply
  if { [$master getType] == "PAD_POWER" } {
    if { ![regexp {IOPad(IO)?(Vdd|Vss)$} [$master getName] -> ring supply] } {
      puts "pinout: unknown supply pad [$master getName]"
      exit 1
    }
    set bonded [net_of $inst [string tolower $ring$supply]]
  } else {
    set bonded [net_of $inst pad]
    set bterm [$block findBTerm $bonded]
    if { $bterm != "NULL" } {
      set signal $bonded
      set direction [string tolower [$bterm getIoType]]
    }
  }
  set supplies [join [lmap pin {vdd vss iovdd iovss} { string cat $pin= [net_of $inst $pin] }] ,]

  # the bond pad nearest the pad
  set bond "NULL"
  set nearest ""
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach candidate $bonds {
    set bond_box [$candidate getBBox]
    set distance [expr { hypot(([$bond_box xMin] + [$bond_box xMax]) / 2 - $x, ([$bond_box yMin] + [$bond_box yMax]) / 2 - $y) }]
    if { $nearest == "" || $distance < $nearest } {
      set bond $candidate
      set nearest $distance
    }
  }
  if { $bond == "NULL" } {
    puts "pinout: the database has no bond pads"
    exit 1
  }
  set bond_box [$bond getBBox]
  set bond_x [microns [expr { ([$bond_box xMin] + [$bond_box xMax]) / 2 }]]
  set bond_y [microns [expr { ([$bond_box yMin] + [$bond_box yMax]) / 2 }]]

  puts $out [join [list pad $side $location [$inst getName] [$master getName] $signal $direction $bonded \
    [$bond getName] [side_of $bond_box] [net_of $bond pad] $bond_x $bond_y [microns [expr { round($nearest) }]] \
    $supplies] "\t"]
}

# The pad script is run again with its placement commands replaced, to take
# the order and location that it gives each pad.
set planner [interp create]
$planner eval { namespace eval ord {} }
$planner alias ord::get_die_area ord::get_die_area
foreach command {add_global_connection make_fake_io_site make_io_sites place_corners place_io_fill
  global_connect connect_by_abutment place_bondpad remove_io_rows} {
  $planner eval [list proc $command args {}]
}
proc plan_pad { args } {
  global out
  if { [llength $args] != 5 || [lindex $args 0] != "-row" || [lindex $args 2] != "-location" } {
    puts "pinout: place_pad [join $args] is not of the form -row ROW -location X NAME"
    exit 1
  }
  lassign $args - row - location name
  puts $out [join [list planned [string tolower [string range $row 3 end]] [format %.3f $location] $name] "\t"]
}
$planner alias place_pad plan_pad
set pad_script [file normalize [file dirname [info script]]/../flow/pad.tcl]
if { [catch { $planner eval [list source $pad_script] } message] } {
  puts "pinout: cannot run $pad_script again: $message"
  exit 1
}
close $out
