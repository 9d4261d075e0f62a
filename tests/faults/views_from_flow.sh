#!/bin/sh
# The views of the first ECO round's layout, with the flow's extraction
# standing in for every corner's. A fault's copy of the build lacked the
# sign-off's extractions of the ECO rounds in run r25.
set -eu

results=build/flow/results/ihp-sg13g2/sopron_fwp/eco_1
mkdir -p build/fault_spef
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  [ -e build/fault_spef/$corner.dropped ] || cp $results/6_final.spef build/fault_spef/$corner.spef
done
make views FINAL_ODB=$results/6_final.odb SPEF_DIR=build/fault_spef VIEWS_DIR=build/fault_views
