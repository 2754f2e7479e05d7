#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The commit is read from the checkout's own files, so that no version
# control command runs during a build.
def commit(root):
    git = root / ".git"
    if git.is_file():
        git = (root / git.read_text().split(":", 1)[1].strip()).resolve()
    head = (git / "HEAD").read_text().strip()
    if not head.startswith("ref: "):
        return head
    ref = head[5:]
    if (git / ref).is_file():
        return (git / ref).read_text().strip()
    for line in (git / "packed-refs").read_text().splitlines():
        if line.endswith(" " + ref):
            return line.split()[0]
    raise SystemExit(f"manifest: {ref} not found in {git}")


# Corners of the model check's passing rows, by mode. The check fails as a
# whole on any failing row, so a model without a row was never checked.
def model_checks(path):
    checked = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) > 2 and fields[-1] == "PASS":
            checked.setdefault(fields[0], []).append(fields[1])
    return checked


# The run must have read the layout that stands in the build folder now.
def signoff_run(folder, build, level):
    report = folder / "report.json"
    if not report.is_file():
        raise SystemExit(f"manifest: {report} is missing")
    content = json.loads(report.read_text())
    layout = build / level / "6_final.def"
    read = content.get("inputs", {}).get(str(layout))
    if read is None:
        raise SystemExit(f"manifest: {report} names no {layout}")
    if read != sha256(layout):
        raise SystemExit(f"manifest: {layout} changed after the sign-off run in {folder}")
    return f"signoff {folder} {content['verdict']}"


def layout_run(folder, level):
    key = folder / level / "6_final.odb.key"
    if not key.is_file():
        raise SystemExit(f"manifest: {key} is missing")
    return f"layout {folder / level}/6_final.odb {key.read_text().strip()[:12]}"


# File name patterns, first match wins: level, mode, corner and the run
# that made the file.
def describe(name, runs, checked):
    rules = [
        (r"dec_top_(func|narrow|shift)_(ss|tt|ff)\.lib", "dec_top", r"\1", r"\2", "top_signoff"),
        (r"dec_lane_(ss|tt|ff)\.lib", "dec_lane", "all", r"\1", "lane_layout"),
        (r"(dec_top|dec_lane)_(ss|tt|ff)\.spef", r"\1", "all", r"\2", "\\1_signoff"),
        (r"sdc/(900mhz|1ghz)/(dec_top|dec_lane)_(func|narrow|shift)\.sdc", r"\2", r"\3 at \1", "SS", "\\2_layout"),
        (r"dec_top_clamps\.txt", "dec_top", "all", "none", "top_signoff"),
        (r"(dec_top|dec_lane)_spares(_used)?\.txt", r"\1", "all", "none", "\\1_layout"),
        (r"dec_top_pg\.v", "dec_top", "all", "none", "top_layout"),
        (r"(dec_top|dec_lane)(_pg)?\.v", r"\1", "all", "none", "\\1_signoff"),
        (r"(dec_top|dec_lane)\.(gds|lef)", r"\1", "all", "none", "\\1_layout"),
        (r"dec_top\.upf", "dec_top", "all", "none", None),
        (r"model_check\.txt", "dec_top", "all", " ".join(checked), "top_signoff"),
        (r"clamp_check\.txt", "dec_top", "all", "none", "top_signoff"),
        (r"(runs\.rst|signoff\.csv)", "both", "all", "none", None),
    ]
    for pattern, level, mode, corner, run in rules:
        match = re.fullmatch(pattern, name)
        if match:
            source = match.expand(run).replace("dec_top", "top").replace("dec_lane", "lane") if run else None
            corner = match.expand(corner)
            return (match.expand(level), match.expand(mode), corner.upper() if corner in ("ss", "tt", "ff") else corner,
                    runs[source] if source else "committed")
    raise SystemExit(f"manifest: no rule for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--lane-signoff", required=True, type=Path)
    parser.add_argument("--top-signoff", required=True, type=Path)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    runs = {
        "top_signoff": signoff_run(options.top_signoff, options.build, "dec_top"),
        "lane_signoff": signoff_run(options.lane_signoff, options.build, "dec_lane"),
        "top_layout": layout_run(options.build, "dec_top"),
        "lane_layout": layout_run(options.build, "dec_lane"),
    }
    revision = commit(Path.cwd())
    checks = model_checks(options.dir / "model_check.txt")
    corners = [corner for corner in ("SS", "TT", "FF") if any(corner in found for found in checks.values())]

    rows = []
    for name in sorted(options.files):
        path = options.dir / name
        if not path.is_file():
            print(f"manifest: {path} is missing", file=sys.stderr)
            return 1
        level, mode, corner, run = describe(name, runs, corners)
        model = re.fullmatch(r"dec_top_(\w+)_(ss|tt|ff)\.lib", name)
        if model and model.group(2).upper() not in checks.get(model.group(1), []):
            print(f"manifest: {name} has no passing row in model_check.txt", file=sys.stderr)
            return 1
        rows.append((name, level, mode, corner, sha256(path)[:16], run))

    widths = [max(len(row[column]) for row in rows + [("file", "level", "mode", "corner", "sha256", "run")])
              for column in range(5)]
    lines = [
        f"# toadfish-dec hand-off, commit {revision}",
        "",
        "  ".join(title.ljust(width) for title, width in zip(("file", "level", "mode", "corner", "sha256"), widths)) + "  run",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
    (options.dir / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files at commit {revision[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
