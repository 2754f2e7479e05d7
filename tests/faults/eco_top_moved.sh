#!/bin/sh
# ============================================================================
# eco_top_moved.sh : one cell of the ECO's top moved by a site
# ============================================================================

# The first placed component of the ECO's top DEF moves one site (54 nm) to
# the east, which the ECO must never do. It acts on
# build/eco1/dec_top/6_final.def unless a file is given.
set -e
def=${1:-build/eco1/dec_top/6_final.def}

awk '!moved && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {
    match($0, /PLACED \( [0-9]+/)
    x = substr($0, RSTART + 9, RLENGTH - 9)
    $0 = substr($0, 1, RSTART + 8) (x + 54) substr($0, RSTART + RLENGTH)
    moved = 1
  }
  { print }
  END { if (!moved) { print "eco_top_moved: no placed component" > "/dev/stderr"; exit 1 } }' $def > $def.fault
mv $def.fault $def
