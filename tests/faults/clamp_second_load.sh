#!/bin/sh
# ============================================================================
# clamp_second_load.sh : deliberate test bug, a switched output unclamped
# ============================================================================

# Lane 4's out_valid also drives a buffer in the band, ahead of its clamp,
# as a repair buffer placed on the wrong side of the clamp would.
set -e
top=build/dec_top/6_final.v

net=$(sed -n '/ u_lane4 (/,/);/s/^ *\.out_valid(\([^)]*\)).*/\1/p' $top)
[ -n "$net" ] || { echo "u_lane4's out_valid net not found in $top"; exit 1; }
awk -v net="$net" '/^endmodule/ && !done { print " BUFx2_ASAP7_75t_R fault_unclamped (.A(" net "));"; done = 1 } { print }' \
  $top > $top.fault
mv $top.fault $top
