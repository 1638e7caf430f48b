#!/usr/bin/env python3
"""Slice timing view against the routed slice, pin by pin.

usage: view_compare.py wrapper VIEW.lib OUT.v
       view_compare.py compare CORNER NETLIST.csv VIEW.csv PESSIMISM_PS TABLE.txt

Both CSV files come from flow/sf_slice/characterize.tcl at the same points. A view is optimistic
where it gives a smaller setup or hold requirement, an earlier latest output time or a later
earliest output time than the routed slice. It fails where it is optimistic at any pin and point,
or pessimistic by more than PESSIMISM_PS.
"""

import csv
import re
import sys

COLUMNS = ("max_rise", "max_fall", "min_rise", "min_fall")


def wrapper(lib_path, out_path):
    text = open(lib_path).read()
    widths = {}
    for match in re.finditer(r'type \("([^"]+)"\) \{(.*?)\}', text, re.S):
        bit_from = int(re.search(r"bit_from : (\d+);", match.group(2)).group(1))
        bit_to = int(re.search(r"bit_to : (\d+);", match.group(2)).group(1))
        widths[match.group(1)] = (bit_from, bit_to)
    ports = []
    for match in re.finditer(r'\n    (bus|pin)\("([^"]+)"\) \{\n(?:      bus_type : (\w+);\n)?      direction : (\w+);', text):
        kind, name, bus_type, direction = match.groups()
        if "[" in name or name in ("VDD", "VSS"):
            continue
        ports.append((name, direction, widths[bus_type] if kind == "bus" else None))
    if not ports:
        sys.exit(f"FAIL no ports in {lib_path}")
    lines = ["module sf_slice_wrap ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  sf_slice u_slice (\n{connections}\n  );")
    lines.append("endmodule")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"view check: wrapper with {len(ports)} ports written to {out_path}")


def read_points(path):
    points = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["kind"], row["pin"], float(row["clock_slew"]), float(row["index"]))
            points[key] = [float(row[name]) if row[name] != "" else None for name in COLUMNS]
    if not points:
        sys.exit(f"FAIL no rows in {path}")
    return points


def compare(corner, netlist_path, view_path, pessimism_limit, table_path):
    netlist = read_points(netlist_path)
    view = read_points(view_path)
    failures = []
    if set(netlist) != set(view):
        missing = sorted(set(netlist) ^ set(view))[:5]
        failures.append(f"the two runs timed different pins or points, for example {missing}")

    # worst optimism and pessimism of each arc kind, with the pin and point where it lies
    kinds = {"setup": ("input", (0, 1), 1), "hold": ("input", (2, 3), 1),
             "clock-to-output latest": ("output", (0, 1), 1), "clock-to-output earliest": ("output", (2, 3), -1)}
    summary = {}
    for key in sorted(set(netlist) & set(view)):
        for arc, (kind, columns, sign) in kinds.items():
            if key[0] != kind:
                continue
            for column in columns:
                actual = netlist[key][column]
                modelled = view[key][column]
                if actual is None and modelled is None:
                    continue
                if actual is None or modelled is None:
                    failures.append(f"{key[1]} {arc} {COLUMNS[column]} timed in only one of the two runs")
                    continue
                optimism = sign * (actual - modelled)
                entry = summary.setdefault(arc, {"count": 0, "optimism": None, "pessimism": None})
                entry["count"] += 1
                where = f"{key[1]} {COLUMNS[column]} at clock slew {key[2]:g} ps, {'data slew' if kind == 'input' else 'load'} {key[3]:g}"
                if entry["optimism"] is None or optimism > entry["optimism"][0]:
                    entry["optimism"] = (optimism, where)
                if entry["pessimism"] is None or -optimism > entry["pessimism"][0]:
                    entry["pessimism"] = (-optimism, where)
                if optimism > 0.0005:
                    failures.append(f"{where}: {arc} optimistic by {optimism:.3f} ps")
                elif -optimism > pessimism_limit:
                    failures.append(f"{where}: {arc} pessimistic by {-optimism:.3f} ps")
    if not summary:
        failures.append("no arc was compared")

    lines = [f"corner {corner}: view against the routed slice, in ps (positive optimism: the view is optimistic)",
             f"{'arc':26} {'compared':>9} {'worst optimism':>15} {'worst pessimism':>16}  where the optimism is worst"]
    for arc, entry in summary.items():
        lines.append(f"{arc:26} {entry['count']:9d} {entry['optimism'][0]:15.3f} {entry['pessimism'][0]:16.3f}  {entry['optimism'][1]}")
    optimistic = sum(1 for line in failures if "optimistic" in line)
    pessimistic = sum(1 for line in failures if "pessimistic" in line)
    lines.append(f"{optimistic} arcs optimistic, {pessimistic} arcs pessimistic by more than {pessimism_limit:g} ps")
    for line in failures[:20]:
        lines.append(f"  {line}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} slice view {corner}")
    open(table_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 7 and sys.argv[1] == "compare":
        return compare(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
