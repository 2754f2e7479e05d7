#!/bin/sh
# ============================================================================
# run.sh : compare the stack engine with release 3.1's, cycle by cycle
# ============================================================================

# Release 4.0 moved the end of the long spans' carry chains from S1 into S0.
# Both engines take the same random groups, weighted to deltas that overflow
# the offset, and every output must agree in every cycle. RELEASE names the
# older commit, NEW_ENGINE the engine under test.
set -e
root=$(git rev-parse --show-toplevel)
release=${RELEASE:-4d2cb9b}
new_engine=${NEW_ENGINE:-$root/rtl/dec_stack_engine.sv}
work=${WORK:-$root/build/stack_retime}
mkdir -p "$work"
git -C "$root" show "$release:rtl/dec_stack_engine.sv" | sed 's/^module dec_stack_engine /module dec_stack_engine_old /' > "$work/old.sv"
here=$(dirname "$0")
verilator --binary --timing -Wno-fatal --top-module tb -j 4 -Mdir "$work/obj" \
  "$here/icg.sv" "$root/rtl/dec_clock_gate.sv" "$work/old.sv" "$new_engine" "$here/tb.sv" > "$work/build.log" 2>&1
"$work/obj/Vtb" | grep -v '^- ' | tee "$work/run.log" | tail -3
grep -q '^STACK RETIME PASS' "$work/run.log"
