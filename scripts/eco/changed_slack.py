#!/usr/bin/env python3
# ============================================================================
# changed_slack.py : slack at an ECO's registers, release against ECO
# ============================================================================
"""Read the endpoint reports that flat timing writes for the registers an
ECO touches (FLAT_ENDPOINTS) in the release's build and in the ECO's, and
give the worst setup and hold slack of each register group in every mode
and corner, with the change. Tile registers are taken over all eight
lanes. Exit 1 when a report is missing or a slack is negative."""

import argparse
import collections
import glob
import os
import re
import sys


def read(folder):
    slacks = collections.defaultdict(dict)
    paths = sorted(glob.glob(os.path.join(folder, "*.endpoints.txt")))
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"changed_slack: unparsed line in {path}: {line.rstrip()}")
            mode, corner, pin, setup, hold = words
            group = re.sub(r"^u_lane\d/", "tile ", pin)
            group = re.sub(r"\$_[^/]*/D$", "", group)
            if not group.startswith("tile "):
                lane = re.match(r"u_idiom_unit\.s1_kind\[(\d+)\]", group)
                group = f"band s1_kind bit {int(lane.group(1)) % 3}" if lane else group
            for side, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    continue
                key = (mode, corner, side)
                slacks[group][key] = min(slacks[group].get(key, float("inf")), float(value))
    return slacks, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--release", required=True, help="the release's flat timing folder")
    parser.add_argument("--eco", required=True, help="the ECO's flat timing folder")
    arguments = parser.parse_args()

    before, before_paths = read(arguments.release)
    after, after_paths = read(arguments.eco)
    if not before_paths or not after_paths:
        print(f"FAIL changed slack: no endpoint report in {arguments.release if not before_paths else arguments.eco}")
        return 1
    status = 0
    print(f"{'register':28s} {'mode':6s} {'corner':6s} {'side':5s} {'release':>9s} {'ECO':>9s} {'change':>8s}  (ps)")
    for group in sorted(after):
        for key in sorted(after[group]):
            mode, corner, side = key
            new = after[group][key]
            old = before.get(group, {}).get(key)
            change = f"{new - old:+8.1f}" if old is not None else "      --"
            print(f"{group:28s} {mode:6s} {corner:6s} {side:5s} {old if old is not None else '--':>9} {new:9.1f} {change}")
            if new < 0:
                status = 1
    print("changed slack: " + ("FAIL, a negative slack" if status else "PASS, every changed register meets setup and hold"))
    return status


if __name__ == "__main__":
    sys.exit(main())
