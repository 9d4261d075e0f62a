# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_middle [ord::dbu_to_microns [expr { ([$core xMin] + [$core xMax]) / 2 }]]

# pair channels and spine from the placed macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $sram_master } {
    lappend macros $inst
  }
}
set west_edge $core_x
set east_edge [ord::dbu_to_microns [$core xMax]]
foreach macro $macros {
  set box [$macro getBBox]
  if { [ord::dbu_to_microns [$box xMax]] < $core_middle } {
    set west_edge [expr { max($west_edge, [ord::dbu_to_microns [$box xMax]]) }]
  } else {
    set east_edge [expr { min($east_edge, [ord::dbu_to_microns [$box xMin]]) }]
  }
}
set spine [expr { ($west_edge + $east_edge) / 2 }]

# each channel lies between a mirrored macro and the upright one above it
set channels {}
foreach lower $macros {
  if { [$lower getOrient] != "MX" } { continue }
  set box [$lower getBBox]
  foreach upper $macros {
    set above [$upper getBBox]
    if { [$upper getOrient] == "R0" && [$above xMin] == [$box xMin] && [$above yMin] > [$box yMax]
         && [$above yMin] - [$box yMax] < [$box getDY] } {
      lappend channels [ord::dbu_to_microns [expr { ([$box yMax] + [$above yMin]) / 2 }]]
    }
  }
}
set channels [lsort -real -unique $channels]
if { [llength $channels] < 2 } {
  utl::error FLW 910 "The grid needs at least two levels of macro pairs, found [llength $channels]."
}
set pair_spacing [expr { [lindex $channels 1] - [lindex $channels 0] }]

proc modulo { value pitch } {
  return [format %.2f [expr { $value - floor($value / $pitch) * $pitch }]]
}

# TopVia2 array filling the overlap of a TopMetal1 and a TopMetal2 shape
proc top_via { wire overlap } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut [$tech findLayer TopVia2]
  set size [$cut getWidth]
  set space [$cut getSpacing]
  set margin [ord::microns_to_dbu 1.0]
  lassign $overlap x0 y0 x1 y1
  set columns [expr { ($x1 - $x0 - 2 * $margin + $space) / ($size + $space) }]
  set rows [expr { ($y1 - $y0 - 2 * $margin + $space) / ($size + $space) }]
  set name "pad_via_${columns}x${rows}"
  set via [$block findVia $name]
  if { $via eq "NULL" } {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer $cut
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach enclosure {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $enclosure $margin
    }
    $via setViaParams $params
  }
  odb::dbSBox_create $wire $via [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] STRIPE
}

# A stub joins a supply pad to the ring. It starts on the pad's bus on
# pin_layer, which lies at the same depth from the pad's outer edge on every
# side, and ends reach um outside the core, with a TopVia2 array onto the bus
# when it is drawn on the other top layer.
proc pad_stub { inst pin_layer_name net_name stub_layer_name reach width } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin_layer [$tech findLayer $pin_layer_name]
  set stub_layer [$tech findLayer $stub_layer_name]
  set net [$block findNet $net_name]
  set core [$block getCoreArea]
  set box [$inst getBBox]

  set low -1
  set high -1
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [[$inst findITerm [$mterm getName]] getNet] ne $net } { continue }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] eq $pin_layer && [$geometry yMax] > $high } {
          set low [$geometry yMin]
          set high [$geometry yMax]
        }
      }
    }
  }
  if { $high < 0 } {
    utl::error FLW 911 "[$inst getName] has no $net_name pin on $pin_layer_name."
  }

  set reach [ord::microns_to_dbu $reach]
  set half [expr { [ord::microns_to_dbu $width] / 2 }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box yMax] < [$core yMin] } {
    set start [expr { [$box yMin] + $low }]
    set end [expr { [$core yMin] - $reach }]
    set stub [list [expr { $x - $half }] $start [expr { $x + $half }] $end]
    set bus [list [$box xMin] $start [$box xMax] [expr { [$box yMin] + $high }]]
  } elseif { [$box yMin] > [$core yMax] } {
    set start [expr { [$box yMax] - $low }]
    set end [expr { [$core yMax] + $reach }]
    set stub [list [expr { $x - $half }] $end [expr { $x + $half }] $start]
    set bus [list [$box xMin] [expr { [$box yMax] - $high }] [$box xMax] $start]
  } elseif { [$box xMax] < [$core xMin] } {
    set start [expr { [$box xMin] + $low }]
    set end [expr { [$core xMin] - $reach }]
    set stub [list $start [expr { $y - $half }] $end [expr { $y + $half }]]
    set bus [list $start [$box yMin] [expr { [$box xMin] + $high }] [$box yMax]]
  } else {
    set start [expr { [$box xMax] - $low }]
    set end [expr { [$core xMax] + $reach }]
    set stub [list $end [expr { $y - $half }] $start [expr { $y + $half }]]
    set bus [list [expr { [$box xMax] - $high }] [$box yMin] $start [$box yMax]]
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $stub_layer {*}$stub STRIPE
  if { $stub_layer ne $pin_layer } {
    lassign $stub sx0 sy0 sx1 sy1
    lassign $bus bx0 by0 bx1 by1
    top_via $wire [list [expr { max($sx0, $bx0) }] [expr { max($sy0, $by0) }] \
      [expr { min($sx1, $bx1) }] [expr { min($sy1, $by1) }]]
  }
}

proc supply_pads { master north_south } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } { continue }
    set box [$inst getBBox]
    if { ([$box yMin] > [$core yMax] || [$box yMax] < [$core yMin]) == $north_south } {
      lappend pads $inst
    }
  }
  return $pads
}

# VSS ring inside, VDD ring outside
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set vdd_reach [expr { $ring_offset + $ring_width + $ring_spacing }]

# Each supply pad gets its own stub, because pdngen joins the ring to the pad
# buses on the east and west sides only, and skips the VDD pads there. pdngen
# then cuts its straps around the stubs and adds the vias where they cross
# their ring. On the north and south sides the VDD stub shares TopMetal2 with
# its ring, which pdngen would cut around it, so it stops 5 um short and is
# drawn to the ring after pdngen.
set stub_width 20.0
foreach inst [supply_pads sg13g2_IOPadVdd 1] {
  pad_stub $inst TopMetal2 VDD TopMetal2 [expr { $vdd_reach + $ring_width + 5.0 }] $stub_width
}
foreach inst [supply_pads sg13g2_IOPadVdd 0] {
  pad_stub $inst TopMetal2 VDD TopMetal2 $vdd_reach $stub_width
}
foreach inst [supply_pads sg13g2_IOPadVss 1] {
  pad_stub $inst TopMetal1 VSS TopMetal1 $ring_offset $stub_width
}
foreach inst [supply_pads sg13g2_IOPadVss 0] {
  pad_stub $inst TopMetal1 VSS TopMetal2 $ring_offset $stub_width
}

# The core grid is built before any macro grid exists. pdngen applies an
# instance halo without the instance's orientation, so with the macro grids
# defined the mirrored macros' 40 um back halo would fall on the pair channels
# and remove every via to the rails there.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# IR budget on each net at 1.25 times the power virus, 78 mA (the virus draws
# 62.7 mA in scripts/ir_maps), held to the 19.2 mV allowed at the virus
# itself: 3 mV for the pads, stubs and ring, 4 mV for the TopMetal mesh and
# 6 mV from Metal5 down to the rails, with the rest held back for routing and
# repair. The hottest rows draw 0.2 A/mm2 over 25 um squares. No command
# below reads these currents, so the widths and pitches are constants sized
# from them.
# Metal4 straps lie every 48.96 um on each net, started at the core edge,
# which puts both nets in the 40 um bands beside the macro columns. A stack
# from a rail to Metal4 (three cuts of 20 ohm on each level) then serves
# 7.56 x 49 um of rows, 74 uA or 1.5 mV. Metal5 pairs lie every 60.9 um, a
# ninth of the pair spacing, so that one lies over each pair channel, where
# the channel's Metal4 ends at the macros. That keeps Metal4 runs under 31 um
# and each Via4 array under 0.6 mA (1.5 mV), and TopMetal1 every 100 um keeps
# the Metal5 runs to 0.8 mV, which brings the stack to about 4.7 mV.
# The 10 um TopMetal straps at 100 and 110 um form a mesh of about 0.18 ohm a
# square, which drops 0.07 x 78 mA x 0.18 = 1.0 mV from the ring to the middle
# of the core. Its TopMetal2 pairs lie over the pair channels and a TopMetal1
# pair over the spine, where the banks and the filter draw most.
set core_y [ord::dbu_to_microns [$core yMin]]
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 48.96 -offset 0.96
set metal5_pitch [expr { $pair_spacing / 9 }]
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch $metal5_pitch -spacing 28.24 \
  -offset [modulo [expr { [lindex $channels 0] - 15.12 - $core_y }] $metal5_pitch]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 100.0 -spacing 20.0 \
  -offset [modulo [expr { $spine - 15.0 - $core_x }] 100.0] -extend_to_core_ring
set top2_pitch [expr { $pair_spacing / 5 }]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch $top2_pitch -spacing 20.0 \
  -offset [modulo [expr { [lindex $channels 0] - 15.0 - $core_y }] $top2_pitch] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
pdngen

foreach inst [supply_pads sg13g2_IOPadVdd 1] {
  pad_stub $inst TopMetal2 VDD TopMetal2 $vdd_reach $stub_width
}

# The macros' Metal4 stripes (VDD!, VDDARRAY!, VSS!) join the core's Metal5
# straps that cross them. The flow script runs pdngen once more after this
# file.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
