#!/usr/bin/env python3
"""Clock shift windows of the top's boundary registers, from the boundary skew check's pair reports.

Reads CHECKS/boundary/slow.txt and fast.txt (written by `make check-boundary`) and prints, at each
corner, how many of the top registers that launch into the slices need a later clock to bring all
their pairs within the bound, how many of those that capture from the slices need an earlier one,
by how much at most, and whether any register needs both; then the units with the largest shifts.
Read-only; exits 1 when a report is missing, has no bound line or has no pair.

    scripts/boundary_windows.py build/checks_sta
"""
import collections
import pathlib
import re
import sys


def read(path):
    bound = None
    later = {}     # launching register: the least shift later that its pairs need
    earlier = {}   # capturing register: the most shift later that its pairs allow
    pairs = 0
    for line in path.read_text().splitlines():
        match = re.search(r"pairs, bound ([\d.]+) ps", line)
        if match:
            bound = float(match.group(1))
            continue
        fields = line.split()
        if len(fields) < 9 or fields[1] not in ("into", "out_of"):
            continue
        skew, start, capture = float(fields[4]), fields[6], fields[8]
        pairs += 1
        if fields[1] == "into":
            later[start] = max(later.get(start, -1e9), skew - bound)
        else:
            earlier[capture] = min(earlier.get(capture, 1e9), bound - skew)
    if bound is None or pairs == 0:
        raise ValueError(f"{path}: no bound line or no pair")
    return bound, later, earlier


def unit(name):
    return "/".join(name.split("/")[:2])


def main():
    checks = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks_sta")
    status = 0
    for corner in ("slow", "fast"):
        path = checks / "boundary" / f"{corner}.txt"
        try:
            bound, later, earlier = read(path)
        except (OSError, ValueError) as error:
            print(f"FAIL boundary windows: {error}")
            status = 1
            continue
        need_later = {r: v for r, v in later.items() if v > 0}
        need_earlier = {r: -v for r, v in earlier.items() if v < 0}
        both = [r for r in later if r in earlier]
        conflict = [r for r in both if later[r] > earlier[r]]
        print(f"{corner}: bound {bound} ps; {len(later)} launching registers, {len(need_later)} need a later clock"
              f" (at most {max(need_later.values(), default=0):.1f} ps); {len(earlier)} capturing registers,"
              f" {len(need_earlier)} need an earlier clock (at most {max(need_earlier.values(), default=0):.1f} ps);"
              f" {len(both)} do both, {len(conflict)} of them with no shift that meets every pair")
        units = collections.defaultdict(list)
        for r, v in need_later.items():
            units["launch " + unit(r)].append(v)
        for r, v in need_earlier.items():
            units["capture " + unit(r)].append(v)
        for name, values in sorted(units.items(), key=lambda item: -max(item[1]))[:8]:
            print(f"  {name:58s} {len(values):5d} registers, at most {max(values):5.1f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
