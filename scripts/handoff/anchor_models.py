#!/usr/bin/env python3
# ============================================================================
# anchor_models.py : a timing model's optimistic constraints set to flat timing
# ============================================================================

"""Raises the setup and hold tables of a model's input pins where the model
reads them below flat timing of the same netlists, parasitics and
constraints, by more than a threshold, at the check's operating point.

The layout tool's model writer read the setup of scan_iso at FF in shift
mode 6.1 to 10.3 ps below flat timing, on a path through full adders'
carry-to-sum arcs, where the same session's own timing agreed with flat
timing (runs 19 and 20). Each such table is shifted by the difference, so
that it meets flat timing at the check's 20 ps edges and keeps the writer's
shape elsewhere. Pessimistic tables are left as written. The differences come
from the model check's table (scripts/handoff/check_models.tcl, its .diff
file: port, clock, arc, flat, model, model less flat). What was moved is
printed, one line an arc."""

import argparse
import re
import sys


def closing(text, start):
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        close = text.find("}", index)
        if close < 0:
            sys.exit("anchor_models: unbalanced braces")
        if 0 <= opening < close:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = close + 1
    return index


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def shift_tables(group, shift):
    def table(found):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: number_text(float(number.group(0)) + shift), found.group(2))
        return found.group(1) + values + found.group(3)
    pattern = re.compile(r"((?:rise|fall)_constraint\([^)]*\)\s*\{\s*values\()([^)]*)(\))", re.S)
    return pattern.subn(table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--diff", required=True, help="the model check's .diff file for this model")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps of optimism left as written")
    parser.add_argument("--label", default="", help="mode and corner, for the printed lines")
    parser.add_argument("liberty")
    args = parser.parse_args()

    moves = []
    for line in open(args.diff):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"anchor_models: unparsed line in {args.diff}: {line.strip()}")
        port, clock, arc, flat, model, difference = fields
        if arc in ("setup", "hold") and float(difference) < -args.threshold:
            moves.append((port, clock, arc, -float(difference)))

    text = open(args.liberty).read()
    for port, clock, arc, shift in moves:
        start = text.find(f'pin("{port}")')
        if start < 0:
            sys.exit(f"anchor_models: no pin {port} in {args.liberty}")
        end = closing(text, text.index("{", start) + 1)
        pin = text[start:end]
        done = 0
        for found in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
            group_end = closing(pin, found.end())
            group = pin[found.start():group_end]
            if re.search(rf"timing_type\s*:\s*{arc}_(rising|falling)\s*;", group) and \
               re.search(rf'related_pin\s*:\s*"{re.escape(clock)}"\s*;', group):
                shifted, count = shift_tables(group, shift)
                if not count:
                    sys.exit(f"anchor_models: a {arc} group of {port} without tables")
                pin = pin[:found.start()] + shifted + pin[group_end:]
                done += 1
                break
        if not done:
            sys.exit(f"anchor_models: no {arc} arc of {port} on {clock} in {args.liberty}")
        text = text[:start] + pin + text[end:]
        print(f"{args.label} {arc} of {port} on {clock} raised by {shift:.1f} ps".strip())
    open(args.liberty, "w").write(text)
    if not moves:
        print(f"{args.label} no arc below flat timing by more than {args.threshold} ps".strip())


if __name__ == "__main__":
    main()
