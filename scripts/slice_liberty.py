#!/usr/bin/env python3
"""Slice timing view from the model writer's Liberty and the slice's own boundary timing.

The model writer leaves the on-chip variation derates out and times its setup, hold and
clock-to-output arcs at zero clock and data slew. This rewrites those arcs from the routed
slice's timing (flow/sf_slice/characterize.tcl): setup and hold as tables of clock slew and data
slew, and clock-to-output as tables of clock slew and load, one arc for the latest and one for the
earliest output time. The top derates every cell's delay, so the clock-to-output tables are divided
by the derate that the top will apply again. Constraint arcs are not derated, so they keep the
derated figures.

Between grid points a table interpolates, so every setup and hold arc carries INPUT_MARGIN
picoseconds of pessimism and every clock-to-output arc OUTPUT_MARGIN.

usage: slice_liberty.py BASE.lib GRID.csv LATE EARLY INPUT_MARGIN OUTPUT_MARGIN OUT.lib
"""

import csv
import re
import sys


def read_grid(path):
    """Return {(kind, pin): {(clock_slew, index): [max_rise, max_fall, min_rise, min_fall]}}."""
    grid = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["kind"], row["pin"])
            point = (float(row["clock_slew"]), float(row["index"]))
            values = [row[name] for name in ("max_rise", "max_fall", "min_rise", "min_fall")]
            grid.setdefault(key, {})[point] = [float(v) if v != "" else None for v in values]
    if not grid:
        sys.exit(f"FAIL no rows in {path}")
    return grid


def axes(points):
    clock_slews = sorted({point[0] for point in points})
    indices = sorted({point[1] for point in points})
    if len(points) != len(clock_slews) * len(indices):
        sys.exit("FAIL the characterization grid is not complete")
    return clock_slews, indices


def table(name, template, points, column, scale, indent, offset=0.0, margin=0.0):
    """A two-dimensional table, or None where any point of the column is missing. The values are
    moved by margin and then divided by scale, and the second index is moved by offset."""
    clock_slews, indices = axes(points)
    rows = []
    for clock_slew in clock_slews:
        values = [points[(clock_slew, index)][column] for index in indices]
        if any(value is None for value in values):
            return None
        rows.append(",".join(f"{(value + margin) / scale:.5f}" for value in values))
    pad = " " * indent
    lines = [f"{pad}{name}({template}) {{"]
    lines.append(f'{pad}  index_1("{", ".join(f"{v:.5f}" for v in clock_slews)}");')
    lines.append(f'{pad}  index_2("{", ".join(f"{v + offset:.5f}" for v in indices)}");')
    quoted = [f'"{row}"' for row in rows]
    for number, row in enumerate(quoted):
        start = f"{pad}  values(" if number == 0 else f"{pad}         "
        end = ");" if number == len(quoted) - 1 else ", \\"
        lines.append(start + row + end)
    lines.append(f"{pad}}}")
    return lines


def constraint_group(timing_type, points, rise_column, fall_column, margin):
    rise = table("rise_constraint", "constraint_2d", points, rise_column, 1.0, 8, margin=margin)
    fall = table("fall_constraint", "constraint_2d", points, fall_column, 1.0, 8, margin=margin)
    if rise is None or fall is None:
        return None
    return ["      timing() {", '        related_pin : "clk";', f"        timing_type : {timing_type};",
            *rise, *fall, "      }"]


def clock_to_output_group(points, side, derate, transitions, pin_capacitance, margin):
    """One Liberty table serves both analyses, so the latest and the earliest times stand as two
    arcs on either value of rst_n, which no mode holds constant. The load index counts the pin's
    own capacitance, which the writer sets to the wire inside the slice."""
    columns = (0, 1) if side == "max" else (2, 3)
    shift = margin if side == "max" else -margin
    rise = table("cell_rise", "delay_2d", points, columns[0], derate, 8, pin_capacitance, shift)
    fall = table("cell_fall", "delay_2d", points, columns[1], derate, 8, pin_capacitance, shift)
    if rise is None or fall is None:
        return None
    condition = "rst_n" if side == "max" else "!rst_n"
    sdf_condition = "rst_n == 1'b1" if side == "max" else "rst_n == 1'b0"
    return ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
            f'        when : "{condition}";', f'        sdf_cond : "{sdf_condition}";',
            *rise, *transitions["rise"], *fall, *transitions["fall"], "      }"]


def split_groups(lines):
    """Split a pin's body into plain lines and timing() groups, each a list of lines."""
    items = []
    index = 0
    while index < len(lines):
        if lines[index].strip() == "timing() {":
            depth = 0
            group = []
            while True:
                line = lines[index]
                depth += line.count("{") - line.count("}")
                group.append(line)
                index += 1
                if depth == 0:
                    break
            items.append(("timing", group))
        else:
            items.append(("line", lines[index]))
            index += 1
    return items


def group_type(group):
    for line in group:
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            return match.group(1)
    return None


def transition_tables(group):
    """The rise_transition and fall_transition tables of a clock-to-output group, as written."""
    found = {"rise": [], "fall": []}
    current = None
    depth = 0
    for line in group[1:-1]:
        stripped = line.strip()
        if current is None:
            match = re.match(r"(rise|fall)_transition\(", stripped)
            if match:
                current = match.group(1)
                depth = 0
        if current is not None:
            found[current].append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                current = None
    return found


def rewrite_pin(name, body, grid, late, early, margins, counts):
    items = split_groups(body)
    direction = next((re.match(r"\s*direction\s*:\s*(\w+);", line).group(1) for kind, line in items
                      if kind == "line" and re.match(r"\s*direction\s*:", line)), None)
    out = []
    if direction == "input" and ("input", name) in grid:
        points = grid[("input", name)]
        setup = constraint_group("setup_rising", points, 0, 1, margins[0])
        hold = constraint_group("hold_rising", points, 2, 3, margins[0])
        for kind, item in items:
            if kind == "timing" and group_type(item) in ("setup_rising", "hold_rising"):
                continue
            out.extend([item] if kind == "line" else item)
        if setup is None and hold is None:
            counts["untimed inputs"] += 1
        for group in (hold, setup):
            if group is not None:
                out.extend(group)
        if setup is not None or hold is not None:
            counts["inputs"] += 1
        return out
    if direction == "output" and ("output", name) in grid:
        points = grid[("output", name)]
        pin_capacitance = next((float(re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+);", line).group(1))
                                for kind, line in items
                                if kind == "line" and re.match(r"\s*capacitance\s*:", line)), 0.0)
        written = False
        for kind, item in items:
            if kind == "timing" and group_type(item) == "rising_edge":
                transitions = transition_tables(item)
                latest = clock_to_output_group(points, "max", late, transitions, pin_capacitance, margins[1])
                earliest = clock_to_output_group(points, "min", early, transitions, pin_capacitance, margins[1])
                if latest is None or earliest is None:
                    out.extend(item)
                    counts["untimed outputs"] += 1
                    continue
                out.extend(latest)
                out.extend(earliest)
                written = True
                continue
            out.extend([item] if kind == "line" else item)
        if written:
            counts["outputs"] += 1
        return out
    return [line for kind, item in items for line in ([item] if kind == "line" else item)]


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    base, grid_path, out_path = sys.argv[1], sys.argv[2], sys.argv[7]
    late, early = float(sys.argv[3]), float(sys.argv[4])
    margins = (float(sys.argv[5]), float(sys.argv[6]))
    grid = read_grid(grid_path)
    lines = open(base).read().split("\n")

    # templates of the new tables, after the writer's own
    inputs = next(points for (kind, _), points in grid.items() if kind == "input")
    outputs = next(points for (kind, _), points in grid.items() if kind == "output")
    clock_slews, data_slews = axes(inputs)
    _, loads = axes(outputs)
    templates = [
        "  lu_table_template(constraint_2d) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{", ".join(f"{v:.5f}" for v in clock_slews)}");',
        f'    index_2("{", ".join(f"{v:.5f}" for v in data_slews)}");',
        "  }",
        "  lu_table_template(delay_2d) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{", ".join(f"{v:.5f}" for v in clock_slews)}");',
        f'    index_2("{", ".join(f"{v:.5f}" for v in loads)}");',
        "  }",
    ]

    counts = {"inputs": 0, "outputs": 0, "untimed inputs": 0, "untimed outputs": 0}
    out = []
    index = 0
    placed = False
    while index < len(lines):
        line = lines[index]
        if not placed and line.strip().startswith("lu_table_template("):
            out.extend(templates)
            placed = True
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            depth = line.count("{") - line.count("}")
            body = []
            index += 1
            while depth > 0:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth > 0:
                    body.append(lines[index])
                index += 1
            out.append(line)
            out.extend(rewrite_pin(match.group(1), body, grid, late, early, margins, counts))
            out.append(re.match(r"(\s*)", line).group(1) + "}")
            continue
        out.append(line)
        index += 1
    if not placed:
        sys.exit(f"FAIL no lu_table_template in {base}")

    expected_inputs = sum(1 for kind, _ in grid if kind == "input")
    expected_outputs = sum(1 for kind, _ in grid if kind == "output")
    print(f"slice view: {counts['inputs']} of {expected_inputs} inputs and {counts['outputs']} of "
          f"{expected_outputs} outputs rewritten, {counts['untimed inputs']} inputs and "
          f"{counts['untimed outputs']} outputs without timed paths")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
