#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# profile_paths.py  Failing endpoints by unit and path kind
# ------------------------------------------------------------------------------
"""Class the failing paths of a timer's JSON report.

Usage: profile_paths.py REPORT.json [--worst N] [--slack-max PS] [--title TEXT]

Every check in the report must be a path with a source path and a slack of
at most --slack-max (0 by default), or the script stops with an error. The tables are written as reStructuredText.
"""

import argparse
import json
import re
import sys

# Path kinds by endpoint register, checked after the structural kinds
REGISTER_KINDS = [
    ("reciprocal",          r"u_recip_|\.g_vset\[\d+\]\.slot_data|recip_\d+\b"),
    ("multiply reduction",  r"\.(centre_)?(low|high|product)_[yc]_\d+"),
    ("carry-propagate add", r"\.(acc|sum|total)_[yc]?_?\d+"),
]

MEMORY = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_CELL = re.compile(r"^HB\d")
HOLD_INSTANCE = re.compile(r"^hold\d+$")

# A path whose wires take this share of its delay, or whose ends lie this
# far apart (um), is a cross-die wire
WIRE_SHARE = 0.40
WIRE_SPAN = 150.0


def instance_of(point):
    return point.get("instance", "")


def is_output(point):
    return "capacitance" in point


def register_name(pin):
    name = pin.rsplit("/", 1)[0]
    return name.split("$", 1)[0]


def unit_of(pin):
    """The hierarchy above the endpoint register, or 'port'."""
    if "/" not in pin:
        return "port"
    name = register_name(pin)
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    units = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(units[:2]) if units else parts[0]


def path_figures(check):
    points = check.get("source_path")
    if not isinstance(points, list) or len(points) < 2:
        raise ValueError(f"check without a source path: {check.get('endpoint')}")
    start = points[0]
    end = points[-1]
    total = end["arrival"] - start["arrival"]
    wire = 0.0
    depth = 0
    holds = 0
    previous = start
    for point in points[1:]:
        if is_output(point):
            depth += 1
            if HOLD_CELL.match(point.get("cell", "")) or HOLD_INSTANCE.match(instance_of(point)):
                holds += 1
        else:
            wire += point["arrival"] - previous["arrival"]
        previous = point
    span = 1e6 * (abs(end["x"] - start["x"]) + abs(end["y"] - start["y"]))
    share = wire / total if total > 0 else 0.0
    return depth, holds, share, span, start, end


def path_kind(check, share, span, start, end):
    if check.get("path_group") == "path delay" or \
            check.get("source_clock") != check.get("target_clock", check.get("source_clock")):
        return "crossing"
    if start.get("instance") == "" or end.get("instance") == "":
        return "port"
    if MEMORY.match(start.get("cell", "")):
        return "memory output"
    if MEMORY.match(end.get("cell", "")):
        return "memory input"
    if CLOCK_GATE.match(end.get("cell", "")):
        return "clock gate enable"
    if check["endpoint"].endswith("/SI"):
        return "scan chain"
    if share >= WIRE_SHARE or span >= WIRE_SPAN:
        return "cross-die wire"
    name = register_name(check["endpoint"])
    for kind, pattern in REGISTER_KINDS:
        if re.search(pattern, name):
            return kind
    return "control"


def load(path, slack_max=0.0):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ValueError(f"{path}: empty report")
    report = json.loads(text)
    checks = report.get("checks")
    if not isinstance(checks, list):
        raise ValueError(f"{path}: no checks list")
    rows = []
    for check in checks:
        slack = check.get("slack")
        if slack is None or 1e12 * slack > slack_max:
            raise ValueError(f"{path}: check with no failing slack: {check.get('endpoint')}")
        depth, holds, share, span, start, end = path_figures(check)
        rows.append({
            "slack": 1e12 * slack,
            "start": check["startpoint"],
            "end": check["endpoint"],
            "unit": unit_of(check["endpoint"]),
            "kind": path_kind(check, share, span, start, end),
            "depth": depth,
            "holds": holds,
            "share": share,
            "span": span,
        })
    return rows


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in [header] + [row[i] for row in rows])
              for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def summary(rows):
    groups = {}
    for row in rows:
        key = (row["unit"], row["kind"])
        group = groups.setdefault(key, {"count": 0, "worst": row["slack"], "tns": 0.0})
        group["count"] += 1
        group["worst"] = min(group["worst"], row["slack"])
        group["tns"] += min(row["slack"], 0.0)
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"])
    return [(unit, kind, g["count"], f"{g['worst']:.1f}", f"{g['tns']:.1f}")
            for (unit, kind), g in ordered]


def kinds(rows):
    groups = {}
    for row in rows:
        group = groups.setdefault(row["kind"], {"count": 0, "worst": row["slack"], "tns": 0.0})
        group["count"] += 1
        group["worst"] = min(group["worst"], row["slack"])
        group["tns"] += min(row["slack"], 0.0)
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"])
    return [(kind, g["count"], f"{g['worst']:.1f}", f"{g['tns']:.1f}") for kind, g in ordered]


def shorten(pin, width=58):
    return pin if len(pin) <= width else "..." + pin[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--slack-max", type=float, default=0.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        rows = load(args.report, args.slack_max)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"profile_paths: {error}")

    if args.title:
        print(args.title)
        print("-" * len(args.title))
        print()
    tns = sum(min(row["slack"], 0.0) for row in rows)
    worst = min((row["slack"] for row in rows), default=0.0)
    below = "Failing endpoints" if args.slack_max == 0 else f"Endpoints under {args.slack_max:g} ps"
    print(f"{below} {len(rows)}, worst {worst:.1f} ps, total {tns:.1f} ps.")
    print()
    if not rows:
        return
    print(table(["Path kind", "Ends", "Worst (ps)", "TNS (ps)"], kinds(rows)))
    print()
    print(table(["Unit", "Path kind", "Ends", "Worst (ps)", "TNS (ps)"], summary(rows)))
    print()
    worst_rows = sorted(rows, key=lambda row: row["slack"])[:args.worst]
    print(table(["Slack", "Startpoint", "Endpoint", "Kind", "Depth", "Hold", "Wire"],
                [(f"{row['slack']:.1f}", shorten(row["start"]), shorten(row["end"]), row["kind"],
                  row["depth"], row["holds"], f"{100 * row['share']:.0f}%") for row in worst_rows]))


if __name__ == "__main__":
    main()
