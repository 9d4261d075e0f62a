# Resistance (kohm/um) is the kit's OpenRCX rules' at minimum width, which
# the sign-off extracts with. Capacitance (pF/um, typical corner, ground and
# coupling) on Metal2 to Metal5 is fitted by layer to the extraction of the
# routed r12 layout. Metal1 and TopMetal1 carry no signal routing here and
# take the rules' value at minimum pitch.
set ::layer_values {
  Metal1    0.6875e-3 0.130e-3
  Metal2    0.440e-3  0.136e-3
  Metal3    0.440e-3  0.149e-3
  Metal4    0.440e-3  0.163e-3
  Metal5    0.440e-3  0.176e-3
  TopMetal1 0.011e-3  0.180e-3
}

# resistance of one cut (kohm), as in the tech LEF and the sign-off
set ::via_values {
  Via1    20e-3
  Via2    20e-3
  Via3    20e-3
  Via4    20e-3
  TopVia1 4e-3
  TopVia2 2.2e-3
}

# The sign-off extracts once and scales capacitance by 1.12 for the slow
# corner and 0.88 for the fast one, with resistance as it is. A session
# without corners gets the slow values.
proc set_corner_rc { scale args } {
  foreach {layer resistance capacitance} $::layer_values {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }] {*}$args
  }
  foreach {via resistance} $::via_values {
    set_layer_rc -via $via -resistance $resistance {*}$args
  }

  # placement estimates: Metal2 to Metal5 by their share of routed length
  # (21%, 32%, 22%, 25%), the clock on Metal4 and Metal5
  set_wire_rc -signal -resistance 0.440e-3 -capacitance [expr { 0.156e-3 * $scale }] {*}$args
  set_wire_rc -clock -resistance 0.440e-3 -capacitance [expr { 0.170e-3 * $scale }] {*}$args
}

set corner_scales {slow 1.12 fast 0.88}
if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
  foreach corner $::env(CORNERS) {
    set_corner_rc [dict get $corner_scales $corner] -corner $corner
  }
} else {
  set_corner_rc 1.12
}
