# Usage: ODB=design.odb [SPEF=parasitics.spef] openroad -exit -no_init scripts/idle_ratio.tcl
# IDLE_LIMIT_PCT replaces the limit of 15%.

source [file dirname [info script]]/power_setup.tcl

set limit 0.15
if { [info exists ::env(IDLE_LIMIT_PCT)] } {
  set limit [expr { $::env(IDLE_LIMIT_PCT) / 100.0 }]
}

# standard cells are every group but macros and pads
foreach test {virus idle} {
  set fraction [read_activity $test]
  report_power
  lassign [sta::design_power [sta::cmd_scene]] \
    - - - total - - - sequential - - - combinational - - - clock - - - macro - - - pad
  foreach value [list $total $sequential $combinational $clock $macro $pad] {
    if { ![string is double -strict $value] } {
      puts "idle_ratio: unexpected power figures [sta::design_power [sta::cmd_scene]]"
      exit 1
    }
  }
  set cells($test) [expr { $sequential + $combinational + $clock }]
  set rows($test) [format "%-6s %9.3f %9.3f %9.3f %10.3f %9.3f %9.3f %9.1f%%" $test \
    [expr { 1e3 * $sequential }] [expr { 1e3 * $combinational }] [expr { 1e3 * $clock }] \
    [expr { 1e3 * $cells($test) }] [expr { 1e3 * $macro }] [expr { 1e3 * $pad }] [expr { 100 * $fraction }]]
}

if { $cells(virus) <= 0.0 } {
  puts "idle_ratio: no standard-cell power at the power virus"
  exit 1
}
set ratio [expr { $cells(idle) / $cells(virus) }]

puts ""
puts "database    $odb"
puts "parasitics  $parasitics"
puts "clock tree  $clock_tree"
puts "corner      typical, 1.20 V, 25 C"
puts "ratio       standard cells only, the macros and pads excluded"
puts ""
puts "run    sequential     comb.     clock  std cells     macro       pad  annotated   (mW)"
puts $rows(virus)
puts $rows(idle)
puts ""
puts [format "idle / virus standard-cell power: %.1f%% (limit %.1f%%)" [expr { 100 * $ratio }] [expr { 100 * $limit }]]
if { $ratio > $limit } {
  puts "idle_ratio: FAIL"
  exit 1
}
puts "idle_ratio: pass"
