# Usage: ODB=design.odb SPEF=slow.spef SDC=func.sdc openroad -exit -no_init scripts/macro_offset.tcl
# OFFSET_MIN_PS and OFFSET_MAX_PS give the allowed lead of each macro's read
# clock (A_CLK) ahead of the mean arrival of its read registers.

foreach name {PDK_ROOT ODB SPEF SDC OFFSET_MIN_PS OFFSET_MAX_PS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "macro_offset: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if { ![file exists $file] } {
    puts "macro_offset: missing $file"
    exit 1
  }
}
set low [expr { $::env(OFFSET_MIN_PS) / 1000.0 }]
set high [expr { $::env(OFFSET_MAX_PS) / 1000.0 }]

# slow corner alone
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(ODB)
foreach view {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C
              sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C} {
  if { ![file exists $kit/$view.lib] } {
    puts "macro_offset: the kit has no $view.lib"
    exit 1
  }
  read_liberty $kit/$view.lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/read_parasitics.tcl
read_parasitics $::env(SPEF) macro_offset
sta::find_timing

# rising clock arrival at a pin, midway between early and late so that the
# derates cancel
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]] } {
        continue
      }
      set time [$path arrival]
      if { $found == "" || ($side == "min" && $time < $found) || ($side == "max" && $time > $found) } {
        set found $time
      }
    }
    $paths finish
    if { $found == "" } {
      return ""
    }
    lappend times $found
  }
  return [sta::time_sta_ui [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]]
}

set rows {}
set offsets {}
set failed 0
foreach inst [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/A_CLK]
  set macro_arrival [arrival $clock_pin]
  if { $macro_arrival == "" } {
    puts "macro_offset: no core_clk arrival at $name/A_CLK"
    exit 1
  }

  # registers whose data input a read data output drives directly
  set register_arrivals {}
  foreach pin [get_pins $name/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [$load instance]
      foreach other [get_pins -of_objects $cell] {
        if { [get_property $other is_register_clock] } {
          set time [arrival $other]
          if { $time != "" } {
            lappend register_arrivals $time
          }
        }
      }
    }
  }
  if { [llength $register_arrivals] == 0 } {
    lappend rows [format "%-34s %8.3f %8s %8s  no read register" $name $macro_arrival - -]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] }]
  set offset [expr { $mean - $macro_arrival }]
  lappend offsets $offset
  set verdict ""
  if { $offset < $low || $offset > $high } {
    set verdict "  outside"
    set failed 1
  }
  lappend rows [format "%-34s %8.3f %8.3f %8.3f %4d%s" $name $macro_arrival $mean $offset [llength $register_arrivals] $verdict]
}
if { [llength $offsets] == 0 } {
  puts "macro_offset: no macro with read registers in $::env(ODB)"
  exit 1
}

puts "database    $::env(ODB)"
puts "parasitics  $::env(SPEF)"
puts "corner      slow, 1.08 V, 125 C, clocks propagated, [file tail $::env(SDC)]"
puts ""
puts [format "%-34s %8s %8s %8s %4s" macro "A_CLK ns" "regs ns" "lead ns" regs]
puts [join $rows "\n"]
puts ""
puts [format "lead min %.3f ns, mean %.3f ns, max %.3f ns over %d macros (allowed %.3f to %.3f ns)" \
  [tcl::mathfunc::min {*}$offsets] [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }] \
  [tcl::mathfunc::max {*}$offsets] [llength $offsets] $low $high]
if { $failed } {
  puts "macro_offset: FAIL"
  exit 1
}
puts "macro_offset: pass"
