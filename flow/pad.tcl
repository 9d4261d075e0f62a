# the bond pads and the seal ring offset lie outside the 180 um pad row
set pad_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0

# The supply pins join their nets before the pads abut, so that the ring
# segments between pads take these names rather than new ones.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr { $bondpad_size + $sealring_offset }]

# places pads in the given order (west and east bottom to top, north and
# south left to right) at a fixed pitch, centred on the side
proc place_side { row pitch names } {
  set die [ord::get_die_area]
  set side_length [expr { [lindex $die 2] - [lindex $die 0] }]
  set pad_width 80.0
  set first [expr { round(($side_length - $pitch * [llength $names]) / 2.0 \
    + ($pitch - $pad_width) / 2.0) }]
  set index 0
  foreach name $names {
    place_pad -row $row -location [expr { $first + $index * $pitch }] $name
    incr index
  }
}

# west: channel 1 below and channel 0 above the capture clock
set west_pads [list u_pad_iovss_w]
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend west_pads u_pad_adc_ch1_$bit
}
lappend west_pads u_pad_vss_w u_pad_adc_clk u_pad_vdd_w
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend west_pads u_pad_adc_ch0_$bit
}
lappend west_pads u_pad_iovdd_w
place_side IO_WEST 84 $west_pads

# south: channel 2 under the west column, channel 3 under the east column
set south_pads [list u_pad_iovss_s]
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend south_pads u_pad_adc_ch2_$bit
}
lappend south_pads u_pad_vss_s u_pad_adc_shot u_pad_vdd_s
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend south_pads u_pad_adc_ch3_$bit
}
lappend south_pads u_pad_iovdd_s
place_side IO_SOUTH 84 $south_pads

# east: the report bus stays together, because rpt_ready
# has to reach every output flop within its 3.0 ns budget
set east_pads [list]
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend east_pads u_pad_rpt_data_$bit
}
lappend east_pads u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_rpt_valid \
  u_pad_vdd_e u_pad_rpt_clk u_pad_vss_e u_pad_rpt_ready \
  u_pad_iovdd_e1 u_pad_iovss_e1
for { set bit 4 } { $bit < 8 } { incr bit } {
  lappend east_pads u_pad_rpt_data_$bit
}
place_side IO_EAST 84 $east_pads

# north: core_clk above the spine, the ring pads towards the register file
set north_pads [list u_pad_test_mode u_pad_scan_en u_pad_vdd_n0 u_pad_vss_n0 \
  u_pad_rst_n u_pad_iovss_n u_pad_core_clk u_pad_iovdd_n u_pad_ring_clk \
  u_pad_vdd_n1 u_pad_vss_n1 u_pad_ring_in u_pad_ring_out]
place_side IO_NORTH 120 $north_pads

place_corners sg13g2_Corner

# every gap gets a filler, because some supply pads break the kit's rules
# where they abut another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr { -$bondpad_size }]]

remove_io_rows
