#!/bin/sh
# ============================================================================
# run.sh : abstract comparison on a release and planted faults
# ============================================================================

# ABSTRACT_OLD names a reference folder as make abstract-reference writes it,
# release 4.0's committed one by default. The faulted copies are written from
# it into a temporary folder and removed afterwards.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
reference=${ABSTRACT_OLD:-$root/releases/4.0}
compare="python3 $root/scripts/abstract_compare.py"

# Reference files
top_def=$reference/dec_top.def
[ -f "$top_def" ] || top_def=$reference/6_final.def
for file in "$reference/dec_top.lef" "$reference/dec_lane.lef" "$top_def" "$reference/dec_top_power.toml"; do
  if [ ! -s "$file" ]; then
    echo "ABSTRACT TEST FAIL: $file does not exist. Write the reference first:"
    echo "  make abstract-reference BUILD=<release build> ABSTRACT_OLD=$reference"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# One comparison: $1 case, $2 exit expected, $3 text of the line that must
# name the item, then the top LEF, the top DEF and the power configuration
# of the new side.
check() {
  name=$1 expected=$2 item=$3
  $compare --lef "$reference/dec_top.lef" "$4" --lef "$reference/dec_lane.lef" "$reference/dec_lane.lef" \
    --def "$top_def" "$5" --bumps "$reference/dec_top_power.toml" "$6" > "$work/$name.txt" 2>&1
  code=$?
  sed 's/^/  /' "$work/$name.txt"
  if [ $code -ne "$expected" ]; then
    echo "FAIL $name: exit $code, $expected expected"
    status=1
  elif ! grep -qF -- "$item" "$work/$name.txt"; then
    echo "FAIL $name: no line holds '$item'"
    status=1
  else
    echo "PASS $name: exit $code"
  fi
}

# Release against itself
check same 0 "ABSTRACT SAME" "$reference/dec_top.lef" "$top_def" "$reference/dec_top_power.toml"

# The first rectangle of clk moved east by the 1 nm manufacturing grid
awk '$1 == "PIN" && $2 == "clk" { inside = 1 }
  inside && !moved && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.001); $4 = sprintf("%.3f", $4 + 0.001); moved = 1 }
  $1 == "END" && $2 == "clk" { inside = 0 }
  { print }
  END { exit !moved }' "$reference/dec_top.lef" > "$work/dec_top.lef" || { echo "FAIL: clk has no RECT"; exit 1; }
check lef_pin_moved 1 "lef pin shape | dec_top/clk |" "$work/dec_top.lef" "$top_def" "$reference/dec_top_power.toml"

# rp_ack moved north along the west edge by one database unit, which is
# the manufacturing grid at 1000 units a micron
awk '$1 == "-" && $2 == "rp_ack" { inside = 1 }
  inside && ($2 == "FIXED" || $2 == "PLACED") { $5 = $5 + 1; inside = 0; moved = 1 }
  { print }
  END { exit !moved }' "$top_def" > "$work/dec_top.def" || { echo "FAIL: rp_ack has no placement"; exit 1; }
check def_pin_moved 1 "def pin placement | rp_ack |" "$reference/dec_top.lef" "$work/dec_top.def" "$reference/dec_top_power.toml"

# The first VDD bump given to VSS, every feed point of its pad moving
bump=$(python3 - "$reference/dec_top_power.toml" "$work/dec_top_power.toml" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
first = sources["VDD"][0]
pad = [point for point in sources["VDD"] if point[1] == first[1] and abs(point[2] - first[2]) <= 16.0]
sources["VDD"] = [point for point in sources["VDD"] if point not in pad]
sources["VSS"] = sources["VSS"] + pad
with open(sys.argv[2], "w") as stream:
    stream.write("[power]\n")
    for net, points in sources.items():
        listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        stream.write(f"sources.{net} = [{listed}]\n")
print(f"{first[0]} {first[1]:.3f} {first[2]:.3f}")
EOF
) || { echo "FAIL: the bump could not be moved"; exit 1; }
check bump_net_swapped 1 "bump source | $bump | VDD | VSS" "$reference/dec_top.lef" "$top_def" "$work/dec_top_power.toml"

# A statement that the comparison does not read must stop it
awk '{ print } $1 == "PIN" && $2 == "clk" { print "    CAPACITANCE 1 ;" }' "$reference/dec_top.lef" > "$work/dec_top_unread.lef"
check lef_unread 2 "dec_top_unread.lef:" "$work/dec_top_unread.lef" "$top_def" "$reference/dec_top_power.toml"

if [ $status = 0 ]; then
  echo "ABSTRACT TEST PASS: the release matches itself and every planted fault is named"
else
  echo "ABSTRACT TEST FAIL"
fi
exit $status
