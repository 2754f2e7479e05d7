#!/bin/sh
# ============================================================================
# flat_tile_parasitics.sh : tile wires three times their extracted capacitance
# ============================================================================

# The tile's own Liberty view is left alone, so only flat timing sees the
# slower tile. It acts on the kept copies, in build/checks_sta/kept unless a
# folder is given.
set -e
spef=${1:-build/checks_sta/kept}/dec_lane/parasitics/SS.spef

awk '/^\*CAP/ { inside = 1; print; next }
  /^\*(RES|END)/ { inside = 0 }
  inside && NF >= 3 { $NF = $NF * 3; scaled++ }
  { print }
  END { print "flat_tile_parasitics: " scaled " capacitances tripled" > "/dev/stderr" }' $spef > $spef.fault
mv $spef.fault $spef
