#!/bin/sh
# ============================================================================
# netlist_edit.sh : one fault planted in the top's final netlist
# ============================================================================

# The arguments are a command of prepare.py with its options, such as
# "break --chain 2". The netlist is rewritten in place, so this runs only in
# sign-off's copy of the project.
set -e
top=build/dec_top/6_final.v

make --no-print-directory -s build/checks/cells.f
python3 tests/netlist/prepare.py --cells build/checks/cells "$@" \
  --top $top --tile build/dec_lane/6_final.v --output $top
