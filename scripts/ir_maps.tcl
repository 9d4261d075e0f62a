# Usage: ODB=design.odb MAPS=folder openroad -exit -no_init scripts/ir_maps.tcl
# IR_LIMIT_PCT replaces the limit of 1.6%.

source [file dirname [info script]]/power_setup.tcl

set maps $::env(MAPS)
file mkdir $maps
set supply 1.2
set limit 1.6
if { [info exists ::env(IR_LIMIT_PCT)] } {
  set limit $::env(IR_LIMIT_PCT)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [list [expr { [$die xMin] / double($micron) }] [expr { [$die yMin] / double($micron) }] \
  [expr { [$die xMax] / double($micron) }] [expr { [$die yMax] / double($micron) }]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Pads and cells without signal pins (fillers) are no loads, so their pins
# are left out of the worst drop, as in the sign-off.
set pads {}
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set signals 1
      break
    }
  }
  if { [string match PAD* $type] || $type == "COVER" } {
    lappend pads [$inst getBBox]
  }
  if { [string match PAD* $type] || $type == "COVER" || !$signals } {
    dict set skipped [string map {\\ {}} [$inst getName]] 1
  }
}

# Each net is fed at its block pins, which must all lie on pads, the same
# points that the sign-off feeds.
foreach net {VDD VSS} {
  set count 0
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        set bonded 0
        foreach pad $pads {
          if { [$pin xMin] >= [$pad xMin] && [$pin xMax] <= [$pad xMax]
               && [$pin yMin] >= [$pad yMin] && [$pin yMax] <= [$pad yMax] } {
            set bonded 1
            break
          }
        }
        if { !$bonded } {
          puts [format "ir_maps: the %s pin at (%.1f, %.1f) lies on no pad" $net \
            [expr { [$pin xMin] / double($micron) }] [expr { [$pin yMin] / double($micron) }]]
          exit 1
        }
        lappend layers [[$pin getTechLayer] getName]
        incr count
      }
    }
  }
  if { $count == 0 } {
    puts "ir_maps: $net has no pin on a pad to be fed from"
    exit 1
  }
  set fed($net) "$count pad pins on [join [lsort -unique $layers] {, }]"
}

# A cell with a supply pin on no net would draw no current in the maps.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected [$inst getName]
      break
    }
  }
}
if { [llength $unconnected] > 0 } {
  puts "ir_maps: [llength $unconnected] instances have a supply pin on no net, [lrange $unconnected 0 4]"
  exit 1
}

# The pads draw their own current from the pad ring, so it is left out. Their
# pins are given no activity after each SAIF, because set_pdnsim_inst_power
# adds to the timer's power of an instance rather than replacing it.
set pad_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*"]]

set summary {}
set failed 0
foreach test {virus idle} {
  read_activity $test
  set_power_activity -pins $pad_pins -density 0 -duty 0
  foreach net {VDD VSS} {
    set voltages $maps/${net}_$test.csv
    sta::redirect_string_begin
    analyze_power_grid -net $net -voltage_file $voltages
    set report [sta::redirect_string_end]
    puts $report
    if { ![regexp {Total power\s*:\s*(\S+) W} $report -> power] } {
      puts "ir_maps: cannot read the report of analyze_power_grid:\n$report"
      exit 1
    }

    # worst load pin
    set level [expr { $net == "VDD" ? $supply : 0.0 }]
    set table [open $voltages]
    gets $table header
    if { $header != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
      puts "ir_maps: $voltages does not start with the voltage file header"
      exit 1
    }
    set drop -1.0
    set rows 0
    while { [gets $table line] >= 0 } {
      set fields [split $line ,]
      if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
        puts "ir_maps: cannot read line [expr { $rows + 2 }] of $voltages: $line"
        exit 1
      }
      incr rows
      lassign $fields inst - - x y volts
      if { [dict exists $skipped [string map {\\ {}} $inst]] } {
        continue
      }
      set here [expr { abs($volts - $level) }]
      if { $here > $drop } {
        set drop $here
        set worst [format "%s (%.0f, %.0f)" [string map {\\ {}} $inst] $x $y]
      }
    }
    close $table
    if { $drop < 0 } {
      puts "ir_maps: $voltages holds no pin of a load"
      exit 1
    }

    puts [exec python3 [file dirname [info script]]/ir_map_png.py $voltages $maps/${net}_$test.png $level {*}$box]
    set percent [expr { 100 * $drop / $supply }]
    set verdict pass
    if { $percent > $limit } {
      set verdict FAIL
      set failed 1
    }
    lappend summary [format "%-6s %-4s %8.2f %9.2f %7.2f%%  %-4s  %s" $test $net [expr { 1e3 * $power }] \
      [expr { 1e3 * $drop }] $percent $verdict $worst]
  }
}

puts ""
puts "database    $odb"
puts "parasitics  $parasitics"
puts "clock tree  $clock_tree"
puts "corner      typical, 1.20 V, 25 C, grid resistances of the kit's technology LEF"
puts "sources     VDD at $fed(VDD), VSS at $fed(VSS)"
puts "loads       standard cells and macros, the pads' switching and internal power left out"
puts "maps        $maps/{VDD,VSS}_{virus,idle}.png"
puts ""
puts [format "run    net  power mW  worst mV    drop        (limit %.2f%% of %.2f V)  worst pin" $limit $supply]
puts [join $summary "\n"]
if { $failed } {
  puts "ir_maps: FAIL"
  exit 1
}
puts "ir_maps: pass"
