# deliberate test bug: the pads of adc_ch0[0] and adc_ch0[1] trade places in
# the final database, each left beside the other's bond pad

set odb build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb
read_db $odb
set block [ord::get_db_block]

set first [$block findInst u_pad_adc_ch0_0]
set second [$block findInst u_pad_adc_ch0_1]
if { $first == "NULL" || $second == "NULL" } {
  puts "swapped_pads: no pad u_pad_adc_ch0_0 or u_pad_adc_ch0_1"
  exit 1
}
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y

# pads are FIRM, which setLocation refuses
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach pad [list $first $second] {
  $pad setPlacementStatus FIRM
}

# a new file, so that a linked database is never written through
file delete $odb
write_db $odb
