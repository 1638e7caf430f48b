#!/usr/bin/env python3
"""Width and area of the top's M3 and M4 wiring, on the whole die at once.

A stand-in for the sign-off DRC's rule items M3.W.1, M3.A.1 and M4.W.5 on the top. The sign-off
command checks the top in windows of 10 um and, at a window's edge, keeps a router patch shape that
reaches into the window while it drops the wire and via that the patch extends; the patch alone then
reads as too narrow and too small (record "Release 1.0", section DRC). This check runs the same three
rules, with the figures of the kit's KLayout deck (rules M3.W.1, M3.A.1 and M4.W.5 there), on the
whole GDS, so that every shape is seen with its neighbours.

With --fault, an isolated 18 x 9 nm M3 sliver and a 28 nm long M4 stub are added to the top cell in an
empty place first; the check must then fail on all three rules.

Exit 0 and "PASS drc wires" only when the deck ran, its report was read and every rule has no marker.
"""
import argparse
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

RULES = ("M3.W.1", "M3.A.1", "M4.W.5")

DECK = """
source($input)
deep
report("top wiring, M3 and M4 width and area", $report)
m3 = input(30, 0)
m4 = input(40, 0)
m3.width(18.nm).output("M3.W.1", "Min. width of M3 : 18nm")
m3.with_area(0 .. 0.000504).output("M3.A.1", "Min. area of M3 : 504nm2")
m4.width(44.nm, projection).edges.with_angle(90).output("M4.W.5", "Min. horizontal width of M4 : 44nm")
puts "DECK FINISHED"
"""


def add_faults(source, target, python):
    """Copy the GDS with a sliver on M3 and a short stub on M4 at an empty place of the top cell."""
    script = f"""
import klayout.db as db
ly = db.Layout(); ly.read({str(source)!r}); top = ly.top_cell()
m3 = ly.find_layer(30, 0); m4 = ly.find_layer(40, 0)
bbox = top.dbbox()
def empty(x, y):
    box = db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for layer in (m3, m4):
        if not top.begin_shapes_rec_touching(layer, box).at_end():
            return False
    return True
spots = [(bbox.left + 0.5 + 0.7 * i, bbox.bottom + 0.5 + 0.7 * j) for i in range(40) for j in range(40)]
found = [spot for spot in spots if empty(*spot)]
if len(found) < 2:
    raise SystemExit("no empty place for the fault shapes")
(x3, y3), (x4, y4) = found[0], found[1]
top.shapes(m3).insert(db.DBox(x3, y3, x3 + 0.018, y3 + 0.009))
top.shapes(m4).insert(db.DBox(x4, y4, x4 + 0.028, y4 + 0.024))
ly.write({str(target)!r})
print(f"fault shapes: M3 at {{x3:.3f}} {{y3:.3f}}, M4 at {{x4:.3f}} {{y4:.3f}}")
"""
    subprocess.run([python, "-c", script], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gds = pathlib.Path(args.gds).resolve()
    if not gds.is_file():
        print(f"FAIL drc wires: missing GDS {gds}")
        return 1
    if args.fault:
        faulty = work / "fault.gds"
        add_faults(gds, faulty, args.python)
        gds = faulty
    deck = work / "wires.drc"
    deck.write_text(DECK)
    report = work / "wires.lyrdb"
    report.unlink(missing_ok=True)
    log = work / "wires.log"
    try:
        with open(log, "w") as out:
            code = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"report={report}"],
                                  stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL drc wires: the deck timed out after {args.timeout} s")
        return 1
    if code != 0 or "DECK FINISHED" not in log.read_text():
        print(f"FAIL drc wires: the deck did not finish (exit {code}), see {log}")
        return 1
    if not report.is_file():
        print(f"FAIL drc wires: no report {report}")
        return 1
    root = ET.parse(report).getroot()
    categories = {re.sub(r"^'|'$", "", c.findtext("name", "")) for c in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"FAIL drc wires: the report has no category for {' '.join(missing)}")
        return 1
    counts = {rule: 0 for rule in RULES}
    first = {}
    for item in root.iter("item"):
        rule = re.sub(r"^'|'$", "", item.findtext("category", ""))
        if rule not in counts:
            print(f"FAIL drc wires: unexpected category {rule!r} in the report")
            return 1
        counts[rule] += 1
        first.setdefault(rule, (item.findtext("values/value") or "").strip())
    status = 0
    for rule in RULES:
        if counts[rule]:
            print(f"drc wires: {rule} {counts[rule]} markers, first at {first[rule][:90]}")
            status = 1
        else:
            print(f"drc wires: {rule} no marker")
    print(f"{'FAIL' if status else 'PASS'} drc wires: {sum(counts.values())} markers on M3 and M4 of {args.gds}"
          + (" with the fault shapes" if args.fault else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
