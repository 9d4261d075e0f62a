# Routing of the nets whose wires the ECO destroyed, antenna repair and fill,
# after global_route -start_incremental and the edits.
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
