# clock-to-output of every output, one line each: port, clock source, clock
# edge, output transition and delay after the edge in ns; returns an empty
# string, or the line that could not be read
proc write_arrivals { path } {
  set record [open $path w]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival -digits 6 $port
    set report [sta::redirect_string_end]
    foreach line [split [string trim $report] \n] {
      if { [string trim $line] == "" } {
        continue
      }
      if { ![regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)$} [string trim $line] -> clock edge rise fall] } {
        close $record
        return "cannot read the arrival at $name: $line"
      }
      set waveform [[sta::find_clock $clock] waveform]
      set edge_time [expr { [lindex $waveform [expr { $edge == "^" ? 0 : 1 }]] * 1e9 }]
      set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      foreach transition {rise fall} value [list $rise $fall] {
        if { $value != "---" } {
          puts $record [format "%s %s %s %s %.6f" $name $source [expr { $edge == "^" ? "rise" : "fall" }] \
            $transition [expr { $value - $edge_time }]]
        }
      }
    }
  }
  close $record
  return ""
}
