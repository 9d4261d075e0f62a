# Procedures shared by the clock tree step (post_cts.tcl) and the repair on
# the routed database (eco.tcl): walking clock nets and measuring clock
# arrivals at register pins, one corner at a time.

proc is_tree_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [expr { [$inst findITerm CLK] != "NULL" && [[$inst getMaster] findMTerm GCLK] == "NULL"
                 && ![[$inst getMaster] isBlock] }]
}

proc single_input { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc signal_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { $output && [$iterm isOutputSignal] || !$output && [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# nets of the tree from root down
proc clock_nets { root } {
  set found {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![is_tree_buffer $inst] } {
        continue
      }
      set output [[signal_iterm $inst 1] getNet]
      if { $output != "NULL" } {
        lappend pending $output
      }
    }
  }
  return $found
}

# nets from the root of a clock branch down to a register clock pin
proc clock_path { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set path [linsert $path 0 $net]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_tree_buffer [$driver getInst]] } {
      break
    }
    set net [[signal_iterm [$driver getInst] 0] getNet]
  }
  return $path
}

# clock pins of the registers on a set of nets, looking through buffers,
# inverters and delay cells
proc registers_on { nets skip } {
  set found {}
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst == $skip } {
          continue
        }
        # the scan data inputs share the adc_ch0 pads with the capture registers
        if { [[$other getMTerm] getName] in {SCD SCE} } {
          continue
        }
        set clock [$inst findITerm CLK]
        if { $clock != "NULL" && [[$inst getMaster] findMTerm GCLK] == "NULL" } {
          dict set found $clock 1
        } elseif { [single_input $inst] } {
          foreach pin [$inst getITerms] {
            if { [$pin getSigType] == "SIGNAL" && [$pin getNet] != $net } {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# registers at the pads of the ports that match a pattern
proc port_registers { pattern } {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set pad [$block findInst u_pad_[string map {[ _ ] {}} [$bterm getName]]]
    foreach pin {p2c c2p} {
      set iterm [$pad findITerm $pin]
      if { $iterm != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [registers_on $nets NULL]
}

# earliest or latest arrival at a pin in one corner, from a rising edge of
# the named clock
proc corner_arrival { pin corner side clock } {
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] match scene name]
           && $scene == $corner && $name == $clock } {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $found] == 0 } {
    return {}
  }
  return [tcl::mathfunc::$side {*}$found]
}

# slow-corner arrival of the first functional clock that reaches a pin
proc clock_arrival { iterm } {
  set pin [sta_pin $iterm]
  foreach clock {core_clk adc_clk ring_clk} {
    set arrival [corner_arrival $pin slow max $clock]
    if { $arrival != {} } {
      return $arrival
    }
  }
  utl::error FLW 956 "No functional clock reaches [sta::get_full_name $pin]."
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [clock_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

proc adc_clk_mean { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock adc_clk -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set arrival [corner_arrival $pin slow max adc_clk]
    if { $arrival == {} } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 957 "No adc_clk register has a propagated arrival."
  }
  return [list [expr { $sum / $count }] $count]
}

# port registers found by timing through pads, hold buffers and the scan
# output multiplexers, and kept where adc_clk clocks them, by leaf net
proc port_leaves { } {
  set leaves {}
  set port_pins [concat \
    [get_fanout -from [get_ports {adc_ch* adc_shot rpt_ready}] -endpoints_only -trace_arcs enabled] \
    [get_fanin -to [get_ports {rpt_data* rpt_valid}] -startpoints_only -trace_arcs enabled]]
  foreach pin $port_pins {
    if { [$pin is_top_level_port] || [get_property $pin lib_pin_name] in {SCD SCE} } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || ![is_register $inst] || [corner_arrival [sta_pin $clock] slow max adc_clk] == {} } {
      continue
    }
    set net [[$clock getNet] getName]
    if { ![dict exists $leaves $net] || $clock ni [dict get $leaves $net] } {
      dict lappend leaves $net $clock
    }
  }
  if { [dict size $leaves] == 0 } {
    utl::error FLW 964 "No adc_clk register found at the sample and report ports."
  }
  return $leaves
}

# With test_mode free, the transmitter's registers are also reached by
# core_clk through the root multiplexer, later than by adc_clk, so the
# arrivals here are adc_clk's alone. Each leaf net is measured by the mean
# arrival of its port registers, or by the earliest or the latest of them.
proc port_offsets { leaves mean { measure mean } } {
  set offsets {}
  dict for {net iterms} $leaves {
    set arrivals {}
    foreach iterm $iterms {
      lappend arrivals [corner_arrival [sta_pin $iterm] slow max adc_clk]
    }
    if { $measure == "earliest" } {
      set arrival [tcl::mathfunc::min {*}$arrivals]
    } elseif { $measure == "latest" } {
      set arrival [tcl::mathfunc::max {*}$arrivals]
    } else {
      set arrival [expr { [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] }]
    }
    dict set offsets $net [expr { $mean - $arrival }]
  }
  return $offsets
}

# the timing pins of a set of register clock pins, and the centre of their
# cells in microns
proc pins_and_centre { iterms } {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list $pins [list [ord::dbu_to_microns [expr { $sum_x / [llength $iterms] }]] \
    [ord::dbu_to_microns [expr { $sum_y / [llength $iterms] }]]]]
}
