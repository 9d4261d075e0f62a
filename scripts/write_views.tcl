# Usage: ODB=design.odb VIEWS=folder openroad -exit -no_init scripts/write_views.tcl

foreach name {ODB VIEWS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "write_views: $name is not set"
    exit 1
  }
}
set views $::env(VIEWS)

read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]

# abstract
# Every layer that the layout uses is obstructed over the whole die, and the
# pins are the bond pads that the flow gives each port on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/lef/$design.lef

# netlists
write_verilog $views/verilog/$design.v
write_verilog -include_pwr_gnd $views/verilog/${design}_pg.v

# ports and instances for the read-back
set record [open $views/logs/database.txt w]
puts $record "design $design"
puts $record "instances [llength [$block getInsts]]"
puts $record "die [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]"
foreach bterm [$block getBTerms] {
  puts $record "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $record
