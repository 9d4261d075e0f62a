# Usage: VIEW=lef|liberty|netlist FILE=view DATABASE=database.txt
#   [ARRIVALS=out.txt ABSTRACT=design.lef SDC=model.sdc] openroad -exit -no_init scripts/read_views.tcl
# Each view is read back by itself and held to the ports and instance count
# that write_views.tcl took from the database.

foreach name {PDK_ROOT FLOW_HOME VIEW FILE DATABASE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "read_views: $name is not set"
    exit 1
  }
}
set view $::env(VIEW)
set file $::env(FILE)
foreach path [list $file $::env(DATABASE)] {
  if { ![file exists $path] } {
    puts "read_views: missing $path"
    exit 1
  }
}

# ports and size of the database
set design ""
set instances 0
set all_ports {}
set signal_ports {}
set directions {}
set stream [open $::env(DATABASE)]
foreach line [split [read $stream] \n] {
  switch [lindex $line 0] {
    design { set design [lindex $line 1] }
    instances { set instances [lindex $line 1] }
    die { set die [lrange $line 1 2] }
    port {
      lappend all_ports [lindex $line 1]
      dict set directions [lindex $line 1] [lindex $line 2]
      if { [lindex $line 3] == "SIGNAL" } {
        lappend signal_ports [lindex $line 1]
      }
    }
  }
}
close $stream
if { $design == "" || [llength $signal_ports] == 0 } {
  puts "read_views: $::env(DATABASE) names no design or no ports"
  exit 1
}

source [file dirname [info script]]/arrivals.tcl

proc fail { message } {
  global view file
  puts "read_views: $view [file tail $file] FAIL, $message"
  exit 1
}

proc compare_ports { found expected } {
  set missing {}
  set extra {}
  foreach name $expected {
    if { [lsearch -exact $found $name] < 0 } {
      lappend missing $name
    }
  }
  foreach name $found {
    if { [lsearch -exact $expected $name] < 0 } {
      lappend extra $name
    }
  }
  if { [llength $missing] > 0 || [llength $extra] > 0 } {
    fail "[llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] not in the database ([lrange $extra 0 4])"
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

switch $view {
  lef {
    read_lef -tech $tech_lef
    if { [catch { read_lef -library $file } message] } {
      fail $message
    }
    set master [[ord::get_db] findMaster $design]
    if { $master == "NULL" } {
      fail "no macro $design"
    }
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    if { $size != $die } {
      fail "size $size, the die is $die"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      lappend pins [$mterm getName]
      if { [llength [$mterm getMPins]] == 0 } {
        fail "pin [$mterm getName] has no shape"
      }
    }
    compare_ports $pins $all_ports
    set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    if { [llength $layers] == 0 } {
      fail "no obstruction"
    }
    puts "read_views: lef [file tail $file] pass, [llength $pins] pins, [join $size " x "] um, obstructions on [join $layers {, }]"
  }

  liberty {
    if { [catch { read_liberty $file } message] } {
      fail $message
    }
    set cell [get_lib_cells -quiet */$design]
    if { [llength $cell] != 1 } {
      fail "no cell $design"
    }
    # buses are compared bit by bit, and the model lists the supplies as pins
    set pins {}
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
      if { ![$pin is_bus] } {
        lappend pins [get_name $pin]
      }
    }
    compare_ports $pins $all_ports
    set arcs [llength [$cell timing_arc_sets]]
    if { $arcs == 0 } {
      fail "no timing arcs"
    }

    # the model as a black box under the model's constraints
    # A wrapper with the die's ports is timed at the board load, and the
    # arrivals at the outputs are recorded like those of the design.
    if { [info exists ::env(ARRIVALS)] && $::env(ARRIVALS) != "" } {
      foreach name {ABSTRACT SDC} {
        if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
          fail "$name is not set or missing"
        }
      }
      read_lef -tech $tech_lef
      read_lef -library $::env(ABSTRACT)
      # the board's driving cell in the constraints
      read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
      set corner [string range [file rootname [file tail $file]] [string length $design]+1 end]
      read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
      set buses {}
      foreach name $all_ports {
        if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
          dict lappend buses $base $bit
        } else {
          dict set buses $name {}
        }
      }
      set wrapper [file rootname $::env(ARRIVALS)].v
      set stream [open $wrapper w]
      puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
      dict for {base bits} $buses {
        set direction [dict get $directions [expr { $bits == {} ? $base : "$base\[[lindex $bits 0]\]" }]]
        set range [expr { $bits == {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " }]
        puts $stream "  [string map {INPUT input OUTPUT output INOUT inout} $direction] $range$base;"
      }
      puts $stream "  $design u_model ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
      puts $stream "endmodule"
      close $stream
      if { [catch { read_verilog $wrapper; link_design ${design}_wrapper } message] } {
        fail $message
      }
      read_sdc $::env(SDC)
      set_propagated_clock [all_clocks]
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      set problem [write_arrivals $::env(ARRIVALS)]
      if { $problem != "" } {
        fail $problem
      }
    }
    puts "read_views: liberty [file tail $file] pass, [llength $pins] pins, $arcs arc sets"
  }

  netlist {
    read_lef -tech $tech_lef
    read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef -library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
    read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    if { [catch { read_verilog $file } message] } {
      fail $message
    }
    if { [catch { link_design $design } message] } {
      fail $message
    }
    set block [ord::get_db_block]
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    if { [string match *_pg.v $file] } {
      compare_ports $ports $all_ports
    } else {
      compare_ports $ports $signal_ports
    }
    set count [llength [$block getInsts]]
    if { $count != $instances } {
      fail "$count instances, the database has $instances"
    }
    puts "read_views: netlist [file tail $file] pass, [llength $ports] ports, $count instances"
  }

  default {
    puts "read_views: VIEW must be lef, liberty or netlist, not $view"
    exit 1
  }
}
