#!/bin/sh
# ============================================================================
# view_early_arcs.sh : the tile's SS view with every delay 5 % too long
# ============================================================================

# Every clock-to-output delay of the SS view, the early copies included, is
# made 5 % longer, so that the top reads tile-to-band hold better than flat
# timing does. It acts on build/dec_lane/dec_lane_ss.lib unless a file is
# given.
set -e
view=${1:-build/dec_lane/dec_lane_ss.lib}

awk '/^ *cell_(rise|fall)\(/ { inside = 1 }
  inside && /values\(/ { table = 1 }
  table {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.3f", substr(line, RSTART, RLENGTH) * 1.05)
      line = substr(line, RSTART + RLENGTH)
      scaled++
    }
    $0 = out line
    if ($0 ~ /\);/) { table = 0; inside = 0 }
  }
  { print }
  END { print "view_early_arcs: " scaled " delays scaled" > "/dev/stderr"; if (!scaled) exit 1 }' $view > $view.fault
mv $view.fault $view
