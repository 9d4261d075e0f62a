# Usage: ODB=design.odb MAPS=folder openroad -exit -no_init scripts/ir_maps.tcl
# IR_LIMIT_PCT replaces the limit of 1.6% at the virus power, and
# IR_SCALED_LIMIT_MV the limit of 24 mV at 1.25 times that power.

source [file dirname [info script]]/power_setup.tcl

set maps $::env(MAPS)
file mkdir $maps
set supply 1.2
set limit 1.6
if { [info exists ::env(IR_LIMIT_PCT)] } {
  set limit $::env(IR_LIMIT_PCT)
}
set scale 1.25
set scaled_limit 24.0
if { [info exists ::env(IR_SCALED_LIMIT_MV)] } {
  set scaled_limit $::env(IR_SCALED_LIMIT_MV)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns { rect } {
  global micron
  return [list [expr { [$rect xMin] / double($micron) }] [expr { [$rect yMin] / double($micron) }] \
    [expr { [$rect xMax] / double($micron) }] [expr { [$rect yMax] / double($micron) }]]
}

set die [microns [$block getDieArea]]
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
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

# macros, matched filter and accumulation logic
set macros {}
set filter {}
set banks {}
set group [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros [list $name $x0 $y0 $x1 $y1]
  } elseif { [string match u_core.u_filter.* $name] } {
    dict set group $name filter
    lappend filter [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  } elseif { [string match u_core.g_accumulate* $name] || [string match u_core.u_bank_* $name] } {
    dict set group $name bank
    lappend banks [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
}
if { [llength $macros] == 0 || [llength $filter] == 0 || [llength $banks] == 0 } {
  puts "ir_maps: found [llength $macros] macros, [llength $filter] u_core.u_filter cells and [llength $banks] accumulation cells"
  exit 1
}

# The filter's cloud is the box of the middle 90% of its cells in x and in y,
# so that a few cells placed far off do not stretch it.
set xs [lsort -real [lmap cell $filter { lindex $cell 0 }]]
set ys [lsort -real [lmap cell $filter { lindex $cell 1 }]]
set low [expr { int(0.05 * [llength $xs]) }]
set high [expr { int(0.95 * [llength $xs]) }]
set cloud [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

set outlines "die $die\n"
foreach macro $macros {
  append outlines "macro $macro\n"
}
append outlines "filter $cloud\n"

# Runs one analysis into NET_TAG.csv and returns its load pins as
# {drop x y instance}, worst first.
proc analyze { net tag } {
  global maps skipped supply
  set voltages $maps/${net}_$tag.csv
  sta::redirect_string_begin
  analyze_power_grid -net $net -voltage_file $voltages
  set report [sta::redirect_string_end]
  puts $report
  if { ![regexp {Worstcase IR drop\s*:\s*\S+ V} $report] } {
    puts "ir_maps: cannot read the report of analyze_power_grid:\n$report"
    exit 1
  }

  set level [expr { $net == "VDD" ? $supply : 0.0 }]
  set table [open $voltages]
  gets $table header
  if { $header != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    puts "ir_maps: $voltages does not start with the voltage file header"
    exit 1
  }
  set loads {}
  set rows 0
  while { [gets $table line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      puts "ir_maps: cannot read line [expr { $rows + 2 }] of $voltages: $line"
      exit 1
    }
    incr rows
    lassign $fields inst - - x y volts
    set inst [string map {\\ {}} $inst]
    if { ![dict exists $skipped $inst] } {
      lappend loads [list [expr { abs($volts - $level) }] $x $y $inst]
    }
  }
  close $table
  if { [llength $loads] == 0 } {
    puts "ir_maps: $voltages holds no pin of a load"
    exit 1
  }
  return [lsort -real -decreasing -index 0 $loads]
}

# standard cells, macros and pads, in W
proc power_split {} {
  lassign [sta::design_power [sta::cmd_scene]] \
    - - - total - - - sequential - - - combinational - - - clock - - - macro - - - pad
  foreach value [list $total $sequential $combinational $clock $macro $pad] {
    if { ![string is double -strict $value] } {
      puts "ir_maps: unexpected power figures [sta::design_power [sta::cmd_scene]]"
      exit 1
    }
  }
  return [list [expr { $sequential + $combinational + $clock }] $macro $pad]
}

proc nearest { x y points } {
  set best 1e9
  foreach point $points {
    set best [expr { min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y)) }]
  }
  return $best
}

set results [dict create]
set power [dict create]
set failed 0

# at idle and at the power virus
foreach test {idle virus} {
  read_activity $test
  set_power_activity -pins $pad_pins -density 0 -duty 0
  dict set power $test [power_split]
  foreach net {VDD VSS} {
    dict set results $net $test [analyze $net $test]
    lassign [lindex [dict get $results $net $test] 0] drop x y
    set shapes $maps/${net}_$test.outlines
    set file [open $shapes w]
    puts -nonewline $file $outlines
    puts $file "worst $x $y"
    close $file
    puts [exec python3 [file dirname [info script]]/ir_map_png.py $maps/${net}_$test.csv \
      $maps/${net}_$test.png [expr { $net == "VDD" ? $supply : 0.0 }] $shapes "$net $test"]
  }
}

# The macros' power is their Liberty internal power, so the virus is run once
# more with their pins given no activity to show what the drop rests on.
set_power_activity -pins [get_pins -of_objects $sram_cells] -density 0 -duty 0
dict set power sram_off [power_split]
foreach net {VDD VSS} {
  dict set results $net sram_off [analyze $net virus_sram_off]
}

# Each load of the virus gets a quarter of its own power on top, which gives
# 1.25 times the virus power with the virus's distribution of current. The
# report of analyze_power_grid then gives only the added power as its total,
# so the drop is checked to scale instead.
read_activity virus
set_power_activity -pins $pad_pins -density 0 -duty 0
foreach again [power_split] first [dict get $power virus] {
  if { abs($again - $first) > 1e-6 * abs($first) + 1e-12 } {
    puts "ir_maps: the virus power [power_split] read again differs from [dict get $power virus]"
    exit 1
  }
}
set scene [sta::cmd_scene]
set added 0.0
foreach inst [get_cells *] {
  if { [string match sg13g2_IOPad* [get_property $inst ref_name]] } {
    continue
  }
  set extra [expr { ($scale - 1) * [lindex [sta::instance_power $inst $scene] 3] }]
  if { $extra > 0 } {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $extra
    set added [expr { $added + $extra }]
  }
}
lassign [dict get $power virus] cells sram
if { abs($added - ($scale - 1) * ($cells + $sram)) > 1e-3 * $added } {
  puts [format "ir_maps: %.3f mW added to the loads, expected %.3f mW" [expr { 1e3 * $added }] \
    [expr { 1e3 * ($scale - 1) * ($cells + $sram) }]]
  exit 1
}
foreach net {VDD VSS} {
  dict set results $net scaled [analyze $net virus_scaled]
  set base [lindex [dict get $results $net virus] 0 0]
  set scaled [lindex [dict get $results $net scaled] 0 0]
  if { abs($scaled / $base - $scale) > 0.005 * $scale } {
    puts [format "ir_maps: the %s drop at %.2f x the virus power is %.3f times the drop at the virus power" \
      $net $scale [expr { $scaled / $base }]]
    exit 1
  }
}

# worst points of the virus against the macros, the filter and the Metal5 grid
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set track_width [ord::dbu_to_microns [$metal5 getWidth]]
set track_space [ord::dbu_to_microns [$metal5 getSpacing]]
foreach grid [$block getTrackGrids] {
  if { [$grid getTechLayer] == $metal5 } {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
  }
}
if { ![info exists track_step] || [$metal5 getDirection] != "HORIZONTAL" } {
  puts "ir_maps: Metal5 has no horizontal track grid"
  exit 1
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $metal5 } {
        lappend straps [microns $wire]
      }
    }
  }
}

# The cluster is every load pin within 5% of the worst drop in a window of
# 200 um around the worst point, and the Metal5 share is taken in the same
# window.
set window 200.0
set place {}
lassign $cloud fx0 fy0 fx1 fy1
set boxed 0
foreach cell $filter {
  lassign $cell px py
  if { $px >= $fx0 && $px <= $fx1 && $py >= $fy0 && $py <= $fy1 } {
    incr boxed
  }
}
set cloud_density [expr { $boxed / (($fx1 - $fx0) * ($fy1 - $fy0)) }]
foreach net {VDD VSS} {
  set loads [dict get $results $net virus]
  lassign [lindex $loads 0] worst x y
  set wx0 [expr { $x - $window / 2 }]
  set wy0 [expr { $y - $window / 2 }]
  set wx1 [expr { $x + $window / 2 }]
  set wy1 [expr { $y + $window / 2 }]
  set nearest {}
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set dx [expr { max($x0 - $x, 0, $x - $x1) }]
    set dy [expr { max($y0 - $y, 0, $y - $y1) }]
    set gap [expr { hypot($dx, $dy) }]
    if { $nearest == "" || $gap < [lindex $nearest 1] } {
      set nearest [list $name $gap $dx $dy [expr { $y > $y1 ? "above" : ($y < $y0 ? "below" : "beside") }]]
    }
  }

  # cluster
  set cx0 $x
  set cy0 $y
  set cx1 $x
  set cy1 $y
  set pins 0
  set elsewhere 0
  set members [dict create]
  foreach load $loads {
    lassign $load drop px py inst
    if { $drop < 0.95 * $worst } {
      break
    }
    if { $px < $wx0 || $px > $wx1 || $py < $wy0 || $py > $wy1 } {
      incr elsewhere
      continue
    }
    incr pins
    set cx0 [expr { min($cx0, $px) }]
    set cy0 [expr { min($cy0, $py) }]
    set cx1 [expr { max($cx1, $px) }]
    set cy1 [expr { max($cy1, $py) }]
    if { [dict exists $group $inst] } {
      dict set members $inst [dict get $group $inst]
    } elseif { [string match clkbuf_* $inst] } {
      dict set members $inst clock
    } else {
      dict set members $inst other
    }
  }
  set kinds [dict create filter 0 bank 0 clock 0 other 0]
  dict for {inst kind} $members {
    dict incr kinds $kind
  }
  set centre_x [expr { ($cx0 + $cx1) / 2 }]
  set centre_y [expr { ($cy0 + $cy1) / 2 }]
  set inside [expr { $centre_x >= $fx0 && $centre_x <= $fx1 && $centre_y >= $fy0 && $centre_y <= $fy1 ? "inside" : "outside" }]
  set local 0
  foreach cell $filter {
    lassign $cell px py
    if { $px >= $wx0 && $px <= $wx1 && $py >= $wy0 && $py <= $wy1 } {
      incr local
    }
  }

  # Metal5 tracks taken by the grid, a track being taken where a wire of
  # minimum width on it would be too close to a strap
  set keep [expr { $track_width / 2 + $track_space }]
  set tracks 0
  set taken 0.0
  for {set track 0} {$track < $track_count} {incr track} {
    set ty [ord::dbu_to_microns [expr { $track_origin + $track * $track_step }]]
    if { $ty < $wy0 || $ty > $wy1 } {
      continue
    }
    incr tracks
    set spans {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if { $ty > $sy0 - $keep && $ty < $sy1 + $keep && $sx1 > $wx0 && $sx0 < $wx1 } {
        lappend spans [list [expr { max($sx0, $wx0) }] [expr { min($sx1, $wx1) }]]
      }
    }
    set reach $wx0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span s0 s1
      set s0 [expr { max($s0, $reach) }]
      if { $s1 > $s0 } {
        set taken [expr { $taken + ($s1 - $s0) / $window }]
        set reach $s1
      }
    }
  }
  set metal 0.0
  set count 0
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    set height [expr { min($sy1, $wy1) - max($sy0, $wy0) }]
    set length [expr { min($sx1, $wx1) - max($sx0, $wx0) }]
    if { $height > 0 && $length > 0 } {
      set metal [expr { $metal + $height * $length / $window }]
      incr count
    }
  }

  lappend place [format "%s worst point (%.1f, %.1f) um, %.2f mV at %s" $net $x $y [expr { 1e3 * $worst }] [lindex $loads 0 3]]
  lappend place [format "  nearest macro %s, %.1f um from its outline (%.1f um in x, %.1f um in y, %s it)" \
    {*}$nearest]
  lappend place [format "  nearest accumulation cell %.1f um, nearest u_core.u_filter cell %.1f um" \
    [nearest $x $y $banks] [nearest $x $y $filter]]
  lappend place [format "  cluster within 5%% of the worst in the %.0f um window: %d pins in (%.1f, %.1f) to (%.1f, %.1f) um, %d more pins elsewhere" \
    $window $pins $cx0 $cy0 $cx1 $cy1 $elsewhere]
  lappend place [format "  cluster cells: %d clock buffers, %d u_core.u_filter, %d accumulation, %d other" \
    [dict get $kinds clock] [dict get $kinds filter] [dict get $kinds bank] [dict get $kinds other]]
  lappend place [format "  filter cloud (%.0f, %.0f) to (%.0f, %.0f) um: cluster centre %s, %d filter cells in the window, %.2f times the cloud's mean density" \
    $fx0 $fy0 $fx1 $fy1 $inside $local [expr { $local / ($cloud_density * $window * $window) }]]
  lappend place [format "  Metal5 in the window: %d straps, %.1f um of %.0f um (%.1f%%), %.1f of %d tracks taken (%.1f%%)" \
    $count $metal $window [expr { 100 * $metal / $window }] $taken $tracks [expr { 100 * $taken / $tracks }]]
}

# summary
set rows {}
foreach {tag label factor} [list virus "virus" 1.0 scaled "virus x$scale" $scale sram_off "virus, no SRAM" 1.0 idle "idle" 1.0] {
  set split [dict get $power [expr { $tag == "scaled" ? "virus" : $tag }]]
  foreach net {VDD VSS} {
    lassign [lindex [dict get $results $net $tag] 0] drop x y inst
    set cells [expr { $factor * [lindex $split 0] }]
    set sram [expr { $factor * [lindex $split 1] }]
    set percent [expr { 100 * $drop / $supply }]
    switch $tag {
      scaled {
        set bound $scaled_limit
      }
      sram_off {
        set bound ""
      }
      default {
        set bound [expr { 10 * $limit * $supply }]
      }
    }
    set verdict ""
    if { $bound != "" } {
      set verdict pass
      if { 1e3 * $drop > $bound } {
        set verdict FAIL
        set failed 1
      }
      set bound [format "%.2f" $bound]
    }
    lappend rows [format "%-15s %-4s %8.2f %8.2f %8.2f %9.2f %6.2f%% %7s  %-4s  %s (%.0f, %.0f)" $label $net \
      [expr { 1e3 * $cells }] [expr { 1e3 * $sram }] [expr { 1e3 * ($cells + $sram) }] [expr { 1e3 * $drop }] \
      $percent $bound $verdict $inst $x $y]
  }
}
set ratio [expr { [lindex [dict get $power idle] 0] / [lindex [dict get $power virus] 0] }]

puts ""
puts "database    $odb"
puts "parasitics  $parasitics"
puts "clock tree  $clock_tree"
puts "corner      typical, 1.20 V, 25 C, grid resistances of the kit's technology LEF"
puts "sources     VDD at $fed(VDD), VSS at $fed(VSS)"
puts "loads       standard cells and macros, the pads' switching and internal power left out"
puts "SRAM        the macros' power is the internal power of their Liberty model at the SAIF activity"
puts [format "scaling     %.2f x the virus power by a second analysis, %.3f mW added to the loads" $scale [expr { 1e3 * $added }]]
puts "maps        $maps/{VDD,VSS}_{virus,idle}.png"
puts ""
puts [format "%-15s %-4s %8s %8s %8s %9s %7s %7s  %-4s  %s" load net "cells mW" "SRAM mW" "total mW" "worst mV" \
  drop "limit mV" "" "worst pin"]
puts [join $rows "\n"]
puts ""
puts [format "idle / virus standard-cell power: %.1f%% (%.3f / %.3f mW)" [expr { 100 * $ratio }] \
  [expr { 1e3 * [lindex [dict get $power idle] 0] }] [expr { 1e3 * [lindex [dict get $power virus] 0] }]]
puts ""
puts [join $place "\n"]
if { $failed } {
  puts "ir_maps: FAIL"
  exit 1
}
puts "ir_maps: pass"
