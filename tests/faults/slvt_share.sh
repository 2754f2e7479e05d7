#!/bin/sh
# ============================================================================
# slvt_share.sh : every third RVT cell of the tile made SLVT
# ============================================================================

# The tile's SLVT share rises from about 1 % to about 33 %.
set -e
def=build/dec_lane/6_final.def

awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && / [A-Za-z0-9]+_ASAP7_75t_R / && !/(TAPCELL|FILLER|DECAP)/ && (++count % 3 == 0) {
    sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); changed++
  }
  { print }
  END { print "slvt_share: " changed " cells turned SLVT" > "/dev/stderr" }' $def > $def.fault
mv $def.fault $def
