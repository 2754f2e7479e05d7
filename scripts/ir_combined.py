#!/usr/bin/env python3
# ============================================================================
# ir_combined.py : static drop of tile and top together
# ============================================================================

import argparse
import csv
import json
import pathlib
import sys

# Each rail of the block, with the tile's net and the top's net that feed it.
# The switched lanes draw through their own VDD pins from the top's VDD_SW.
RAILS = {
    "VDD":    ("VDD", "VDD"),
    "VDD_SW": ("VDD", "VDD_SW"),
    "VSS":    ("VSS", "VSS"),
}
GROUNDS = {"VSS"}


class Missing(Exception):
    pass


def level_drops(folder, nets):
    """The worst drop of each net of one level, in mV and as a share of its supply."""
    report = folder / "report.json"
    if not report.is_file():
        raise Missing(f"{report} does not exist: sign-off has not run on this level")
    figures = json.loads(report.read_text()).get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise Missing(f"{report} has no ir_drop_pct and ir_drop_mv yet: the ir check has not run on this level")
    level_pct = float(figures["ir_drop_pct"])
    level_mv = float(figures["ir_drop_mv"])

    # The figures give the worst net only, so each net's drop is read from its
    # voltage file. The supply is the one that the figures were taken at.
    supply_mv = level_mv * 100 / level_pct if level_pct > 0 else None
    drops = {}
    for net in nets:
        path = folder / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise Missing(f"{path} does not exist: the ir check gave no voltages for {net}")
        with open(path, newline="") as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        if not volts:
            raise Missing(f"{path} holds no voltages")
        if net in GROUNDS:
            worst_mv = 1e3 * max(volts)
        elif supply_mv is None:
            worst_mv = 0.0
        else:
            worst_mv = supply_mv - 1e3 * min(volts)
        drops[net] = (worst_mv, 100 * worst_mv / supply_mv if supply_mv else 0.0)
    return drops, level_pct, level_mv


def main():
    parser = argparse.ArgumentParser(description="Static drop of tile and top together at a scaled power.")
    parser.add_argument("--tile", required=True, type=pathlib.Path, help="the tile's sign-off folder")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's sign-off folder")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="drop on each rail, in percent of the supply")
    parser.add_argument("--tile-share", type=float, default=0.4, help="the tile's share at the workload's power, in percent")
    parser.add_argument("--top-share", type=float, default=2.0, help="the top's share at the workload's power, in percent")
    args = parser.parse_args()

    try:
        tile, tile_pct, tile_mv = level_drops(args.tile, {tile_net for tile_net, _ in RAILS.values()})
        top, top_pct, top_mv = level_drops(args.top, {top_net for _, top_net in RAILS.values()})
    except Missing as error:
        print(f"FAIL ir: {error}")
        return 1

    print(f"tile worst {tile_mv:.2f} mV ({tile_pct:.3f} %), top worst {top_mv:.2f} mV ({top_pct:.3f} %), "
          f"at {args.scale:g} times the workload's power")
    print(f"{'rail':<8}{'tile mV':>9}{'top mV':>9}{'sum mV':>9}{'scaled mV':>11}{'scaled %':>10}{'limit %':>9}"
          f"{'tile %':>9}{'top %':>9}")
    failed = []
    over_share = []
    tile_limit = args.scale * args.tile_share
    top_limit = args.scale * args.top_share
    for rail, (tile_net, top_net) in RAILS.items():
        sum_mv = tile[tile_net][0] + top[top_net][0]
        scaled_pct = args.scale * (tile[tile_net][1] + top[top_net][1])
        tile_scaled = args.scale * tile[tile_net][1]
        top_scaled = args.scale * top[top_net][1]
        print(f"{rail:<8}{tile[tile_net][0]:9.2f}{top[top_net][0]:9.2f}{sum_mv:9.2f}"
              f"{args.scale * sum_mv:11.2f}{scaled_pct:10.3f}{args.limit:9.2f}{tile_scaled:9.3f}{top_scaled:9.3f}")
        if scaled_pct > args.limit:
            failed.append(f"{rail} {scaled_pct:.3f} %")
        # Each level within its own share, scaled alike
        if tile_scaled > tile_limit:
            over_share.append(f"{rail} tile {tile_scaled:.3f} % against {tile_limit:g} %")
        if top_scaled > top_limit:
            over_share.append(f"{rail} top {top_scaled:.3f} % against {top_limit:g} %")

    if failed:
        print(f"FAIL ir: above {args.limit:g} % on {', '.join(failed)}")
    if over_share:
        print(f"FAIL ir: over the level's share on {', '.join(over_share)}")
    if failed or over_share:
        return 1
    print(f"PASS ir: every rail within {args.limit:g} %, the tile within {tile_limit:g} % and the top within {top_limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
