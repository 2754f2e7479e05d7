#!/bin/sh
# ============================================================================
# ir_top_drop.sh : top's VDD grid 10 mV weaker everywhere
# ============================================================================

# The top's VDD drop of about 1.3 % becomes about 2.7 %, which with the tile's
# goes past 3 % at 1.25 times the power. It acts on the kept copies, in
# build/checks_sta/kept unless a folder is given.
set -e
voltages=${1:-build/checks_sta/kept}/dec_top/ir/VDD.voltage.csv

awk -F, -v OFS=, 'NR == 1 { print; next } { $NF = sprintf("%.6f", $NF - 0.010); print }' $voltages > $voltages.fault
mv $voltages.fault $voltages
