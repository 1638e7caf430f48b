#!/usr/bin/env python3
"""Excerpts of a make signoff run for its run record: stage times, sign-off verdicts, own checks, IR.

Reads a build folder (build/ by default) and the log of make signoff, and prints reStructuredText on
standard output. Exits 1 when a part that it reads is missing or cannot be parsed, after printing what
it could, so that an excerpt never leaves a part out silently.
"""
import argparse
import json
import pathlib
import re
import sys

LEVELS = ("sf_slice", "snoop_filter")
TIME = re.compile(r"^(?P<stage>[^:]+): (?P<seconds>[0-9.]+) s, (?P<kb>[0-9]+) kB peak$")


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def stage_times(build, level, problems):
    rows = []
    for path in sorted((build / level / "logs").glob("*.time")):
        text = path.read_text().strip().splitlines()
        match = TIME.match(text[-1]) if text else None
        if not match:
            problems.append(f"{path}: unparsed time line")
            continue
        rows.append((match["stage"], f"{float(match['seconds']):,.0f}", f"{int(match['kb']) / 1e6:.1f}"))
    if not rows:
        problems.append(f"{build / level / 'logs'}: no stage times")
    return rows


def verdict(build, level, out, problems):
    path = build / "signoff" / out / "report.json"
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        problems.append(f"{path}: {error}")
        return None
    lines = [f"{level}: SIGNOFF {report['verdict']} (signoff {report['version']}"
             f"{', release' if report.get('release') else ''})", ""]
    rows = []
    for name, check in report["checks"].items():
        failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "na")]
        rows.append((name, check["status"], f"{check.get('seconds', 0):,.0f}",
                     "; ".join(f"{item['name']}: {item.get('text', '')}"[:110] for item in failed[:2])
                     + (f" (+{len(failed) - 2} more)" if len(failed) > 2 else "")))
    lines.append(table(rows, ("check", "status", "seconds", "items not passed (first two)")))
    if report.get("not_run"):
        lines += ["", "Not run: " + ", ".join(map(str, report["not_run"]))]
    return "\n".join(lines)


def own_checks(log, problems):
    if not log.is_file():
        problems.append(f"{log}: missing")
        return []
    keep = re.compile(r"^(PASS|FAIL)\b|^(ir |views |flat |drc wires|boundary|utilization|SLVT)")
    return [line.rstrip() for line in log.read_text(errors="replace").splitlines() if keep.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--log", required=True, help="make signoff's output")
    parser.add_argument("--release-out", nargs="*", default=[], help="LEVEL=FOLDER of signoff run --release runs")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    problems = []

    print("Stage times\n-----------\n")
    for level in LEVELS:
        rows = stage_times(build, level, problems)
        print(f"{level} (seconds, peak GB):\n")
        print(table(rows, ("stage", "seconds", "peak GB")) if rows else "(none)")
        print()

    print("Sign-off\n--------\n")
    for level in LEVELS:
        text = verdict(build, level, level, problems)
        print(text or f"{level}: no report")
        print()
    for entry in args.release_out:
        level, _, out = entry.partition("=")
        text = verdict(build, level, out, problems)
        print(text or f"{level}: no release report in {out}")
        print()

    print("Own checks and IR\n-----------------\n")
    lines = own_checks(pathlib.Path(args.log), problems)
    print("::\n")
    print("\n".join("   " + line for line in lines) if lines else "   (no line)")
    print()
    summary = build / "ir_table" / "summary.txt"
    if summary.is_file():
        print("IR table (build/ir_table/summary.txt)::\n")
        print("\n".join("   " + line for line in summary.read_text().splitlines()))
    else:
        problems.append(f"{summary}: missing")

    for problem in problems:
        print(f"FAIL release record: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
