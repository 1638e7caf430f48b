#!/usr/bin/env python3
"""Random-slice throughput against the sustained rate of two requests a cycle.

Reads the figure bench_requests_per_cycle_random_slices from a sign-off run's report.json (the
workload run of the top's bench prints it) and compares it with the requirement's 2.0. Exits 1
when the report or the figure is missing or unreadable, or when the figure is below the rate.

    scripts/throughput_random.py build/signoff/snoop_filter/report.json [minimum]
"""
import json
import pathlib
import sys

FIGURE = "bench_requests_per_cycle_random_slices"


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = pathlib.Path(sys.argv[1])
    minimum = float(sys.argv[2]) if len(sys.argv) == 3 else 2.0
    print(f"throughput on random slices: reading {path}")
    try:
        report = json.loads(path.read_text())
        value = float(report["checks"]["bench"]["figures"][FIGURE]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL throughput on random slices: no {FIGURE} in {path} ({error!r})")
        return 1
    verdict = "PASS" if value >= minimum else "FAIL"
    print(f"{verdict} throughput on random slices: {value:.3f} requests a cycle against at least {minimum}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
