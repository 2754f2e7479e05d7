#!/usr/bin/env python3
# ============================================================================
# view_guard.py : guard bands on a hardened block's timing view
# ============================================================================

"""Adds guard bands to a timing view that the layout tool wrote, in place.

A view models each clock-to-output path with one table a timing group, read
at the load and clock slew that the top gives the pin, where flat timing
sees the block's own wires and the top's as one network. On the tile views
characterized on sign-off's parasitics, the top's sign-off still read
tile-to-band hold up to 2.3 ps better than flat timing at SS and 1.1 ps at
FF (run 18), and port-to-tile hold 1.0 ps better at SS (2.3 ps on a later
layout, run 20). So that the top is
never the more optimistic:

* each clock-to-output timing group gets an early copy whose delays are
  scaled by 1 - EARLY (transitions kept). The timer takes the smaller of
  parallel arcs for early timing and the larger for late, so hold at the top
  reads the copy and setup the original;
* each hold check gets HOLD ps more.

EARLY is 1.5 % (4 ps of a 270 ps arc at SS, 2.3 ps of 150 at FF), about
twice the largest optimism seen. HOLD was first 2 ps, and a later layout
read port-to-tile hold 0.3 ps better by the views than flat (run 20): a part
of that path's difference moves with the layout, since its input delay
counts from the register nearest the mean clock arrival, taken over the
band alone with the tiles as views and over the tiles' registers too flat.
HOLD is now 4 ps, about twice the 2.3 ps seen without a guard. make
check-views measures what is left after them."""

import argparse
import re
import sys

EARLY = 0.015
HOLD = 4.0


def blocks(text, start):
    """Index just past the brace that closes the one opened before start."""
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            sys.exit("view_guard: unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def scale_values(block, names, change):
    def table(found):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: number_text(change(float(number.group(0)))), found.group(2))
        return found.group(1) + values + found.group(3)
    count = 0
    for name in names:
        pattern = re.compile(r"(" + name + r"\([^)]*\)\s*\{\s*values\()([^)]*)(\))", re.S)
        block, made = pattern.subn(table, block)
        count += made
    return block, count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--early", type=float, default=EARLY, help="share taken off the early clock-to-output delays")
    parser.add_argument("--hold", type=float, default=HOLD, help="ps added to each hold check")
    parser.add_argument("liberty")
    args = parser.parse_args()
    text = open(args.liberty).read()
    if "view_guard" in text:
        sys.exit(f"view_guard: {args.liberty} already carries the guard bands")
    out = []
    index = 0
    copies = 0
    holds = 0
    for found in re.finditer(r"\n(\s*)timing\s*\(\s*\)\s*\{", text):
        if found.start() < index:
            continue
        end = blocks(text, found.end())
        block = text[found.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        kind = kind.group(1) if kind else ""
        out.append(text[index:found.start()])
        if kind in ("rising_edge", "falling_edge"):
            early, made = scale_values(block, ("cell_rise", "cell_fall"), lambda value: value * (1.0 - args.early))
            if not made:
                sys.exit(f"view_guard: a {kind} group without delay tables")
            early = early.replace("{", "{\n" + found.group(1) + "  /* view_guard: early copy */", 1)
            out.append(block + early)
            copies += 1
        elif kind == "hold_rising" or kind == "hold_falling":
            block, made = scale_values(block, ("rise_constraint", "fall_constraint"), lambda value: value + args.hold)
            if not made:
                sys.exit(f"view_guard: a {kind} group without constraint tables")
            out.append(block)
            holds += 1
        else:
            out.append(block)
        index = end
    out.append(text[index:])
    if not copies or not holds:
        sys.exit(f"view_guard: {args.liberty}: {copies} clock-to-output groups, {holds} hold checks")
    open(args.liberty, "w").write("".join(out))
    print(f"view_guard: {args.liberty}: {copies} early copies at -{args.early * 100:.1f} %, {holds} hold checks +{args.hold} ps")


if __name__ == "__main__":
    main()
