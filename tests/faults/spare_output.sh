#!/bin/sh
# ============================================================================
# spare_output.sh : a spare NAND2 output joined to a logic net
# ============================================================================

# The output of spare_s3_nand2 is added to the first signal net of the top
# that joins two cells, as a metal fix that forgot to cut the old driver
# would leave it.
set -e
def=build/dec_top/6_final.def

grep -q '^ *- spare_s3_nand2 ' $def || { echo "spare_s3_nand2 not found in $def"; exit 1; }
awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && !joined && $1 == "-" && $2 !~ /^spare_/ && $3 == "(" && $4 != "PIN" && $7 == "(" && $8 != "PIN" {
    sub(/^ *- [^ ]+/, "& ( spare_s3_nand2 Y )"); joined = $2
  }
  { print }
  END { print "spare_output: spare_s3_nand2 Y joined to " joined > "/dev/stderr"; if (!joined) exit 1 }' $def > $def.fault
mv $def.fault $def
