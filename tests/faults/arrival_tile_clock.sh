#!/bin/sh
# ============================================================================
# arrival_tile_clock.sh : the clock net into lane 5's tile a hundred times as loaded
# ============================================================================

# Every capacitance of the top's net that reaches u_lane5's clock pin is
# multiplied by a hundred in the kept SS parasitics, so that the tile sees
# the clock later than the band registers that share its paths. Ten times
# was not enough once a balance buffer drove the pin on a short net (run
# 22). It acts on the kept copies, in build/checks_sta/kept unless a folder
# is given.
set -e
spef=${1:-build/checks_sta/kept}/dec_top/parasitics/SS.spef

# The parasitics name instances through their name map.
tile=$(grep -m1 -E '^\*[0-9]+ u_lane5$' $spef | cut -d' ' -f1)
[ -n "$tile" ] || tile=u_lane5

awk -v pin="$tile:clk" 'function flush() {
    if (block == "") return
    if (hit) {
      n = split(block, lines, "\n")
      out = ""
      for (i = 1; i < n; i++) {
        line = lines[i]
        if (line ~ /^\*CAP/) { incap = 1 } else if (line ~ /^\*(RES|END)/) { incap = 0 }
        else if (incap) { f = split(line, w, " "); if (f >= 3) { w[f] = w[f] * 100; line = w[1]; for (j = 2; j <= f; j++) line = line " " w[j]; scaled++ } }
        out = out line "\n"
      }
      printf "%s", out
    } else {
      printf "%s", block
    }
    block = ""; hit = 0
  }
  /^\*D_NET/ { flush(); inside = 1 }
  inside { block = block $0 "\n"; if ($0 ~ /^\*I / && $2 == pin) hit = 1; if ($0 ~ /^\*END/) { inside = 0; flush() }; next }
  { print }
  END { flush(); print "arrival_tile_clock: " scaled " capacitances scaled" > "/dev/stderr"; if (!scaled) exit 1 }' $spef > $spef.fault
mv $spef.fault $spef
