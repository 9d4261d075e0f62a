#!/bin/sh
# deliberate test bug: one start net of the spare level routed again
# Usage: tests/faults/reroute_start_net.sh FINAL.odb [NET]
# The net's wire is destroyed in FINAL.odb and the net is routed again by
# spare160/route_nets.py with every other net held, as the spare stage
# routes its tie nets; scripts/compare_wiring must then list it.
set -eu

odb=$1
net=${2:-net9953}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fault_reroute
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
rm -rf "$work" && mkdir -p "$work"

cat >"$work/cut.tcl" <<TCL
read_db $odb
write_def $work/in.def
set net [[ord::get_db_block] findNet {$net}]
if { \$net == "NULL" || [\$net getWire] == "NULL" } { error "no routed net $net" }
odb::dbWire_destroy [\$net getWire]
write_db $work/cut.odb
TCL
openroad -exit -no_init -threads 1 "$work/cut.tcl" >"$work/cut.log" 2>&1 || { tail -3 "$work/cut.log"; exit 1; }
openroad -exit -no_init -threads 4 -python "$root/spare160/route_nets.py" "$work/in.def" "$work/wires.txt" \
  "$work/drc.rpt" "$net" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" "$lef/sg13g2_io.lef" \
  "$lef/bondpad_70x70.lef" "$sram" >"$work/route.log" 2>&1 || { tail -3 "$work/route.log"; exit 1; }
openroad -exit -no_init -python "$root/spare160/splice.py" "$work/cut.odb" "$work/wires.txt" "$odb"
echo "$net routed again in $odb"
