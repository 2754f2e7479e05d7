#!/bin/sh
# ============================================================================
# floorplan_outline.sh : lane tile core widened by two fifths
# ============================================================================

# The wider core leaves the tile near 43 % utilization, which no band around
# the planned 60 % admits. The tile is placed again up to global placement.
set -e
setup=flow/dec_lane/setup.tcl

sites=$(awk '$1 == "set" && $2 == "core_sites" { print $3 }' $setup)
case $sites in
  ''|*[!0-9]*) echo "$setup sets no core_sites"; exit 1 ;;
esac
sed -i "s/^\(set core_sites *\)$sites\$/\1$((sites * 7 / 5))/" $setup
grep -q "^set core_sites *$((sites * 7 / 5))\$" $setup
echo "floorplan_outline: core_sites $sites became $((sites * 7 / 5))"

make --no-print-directory THREADS=4 build/dec_lane/3_1_global.odb
