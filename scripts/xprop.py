#!/usr/bin/env python3
# Four-state simulation of the control outputs after reset

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import run, log


def remove_reset(design_files, work, target, line_text):
    """Copy the RTL and drop one reset assignment from it."""
    copied = []
    found = 0
    for path in design_files:
        destination = os.path.join(work, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        with open(path) as handle:
            lines = handle.readlines()
        if os.path.normpath(path) == os.path.normpath(target):
            kept = [line for line in lines if line.strip() != line_text]
            found = len(lines) - len(kept)
            lines = kept
        with open(destination, "w") as handle:
            handle.writelines(lines)
        copied.append(destination)
    return copied, found


def elaborate(files, top, blackboxes, kit_libraries, output, work, timeout):
    """Read the RTL as synthesis does, lower its processes, and write it out unoptimised."""
    commands = ["read_liberty -lib %s" % library for library in kit_libraries]
    slang = ["read_slang", "--top", top] + files
    for name in blackboxes:
        slang += ["--blackboxed-module", name]
    commands += [" ".join(slang), "proc", "bwmuxmap", "opt_clean", "write_verilog -noattr %s" % output]
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    return run(["yosys", "-m", "slang", "-q", "-l", os.path.join(work, "elaborate.log"), "-s", script], timeout,
               os.path.join(work, "elaborate.out"))


def main():
    parser = argparse.ArgumentParser(description="four-state check of control outputs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--design", help="design description whose RTL is simulated")
    parser.add_argument("--netlist", action="append", default=[], help="netlists simulated in place of RTL")
    parser.add_argument("--package", action="append", default=[], help="packages that the RTL's models import")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--kit-library", action="append", default=[], help="Liberty of the kit cells in the RTL")
    parser.add_argument("--model", action="append", default=[], help="macro models, read by both tools")
    parser.add_argument("--library", action="append", default=[], help="cell models and packages for the simulation")
    parser.add_argument("--remove-reset", nargs=2, metavar=("FILE", "LINE"), help="drop one reset line in a copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    if args.design:
        label = "xprop %s RTL" % os.path.splitext(os.path.basename(args.design))[0]
    else:
        label = "xprop %s" % os.path.basename(args.netlist[0])
    inputs = [args.bench] + args.netlist + args.package + args.model + args.library + args.kit_library
    if args.design:
        inputs.append(args.design)
    for path in inputs:
        if not os.path.isfile(path):
            log("FAIL %s: %s is missing" % (label, path))
            return 1
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    # Elaborate the RTL, or take the netlists as they are
    sources = list(args.netlist)
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
        files = design["files"]
        for path in files:
            if not os.path.isfile(path):
                log("FAIL %s: %s is missing" % (label, path))
                return 1
        if args.remove_reset:
            target, line_text = args.remove_reset
            files, found = remove_reset(files, args.work, target, line_text)
            if found != 1:
                log("FAIL %s: '%s' is in %s %d times, not once" % (label, line_text, target, found))
                return 1
            log("copy of the RTL in %s/rtl without '%s' in %s" % (args.work, line_text, target))
        elaborated = os.path.join(args.work, design["top"] + "_rtl.v")
        log("elaborating %s (%d files) with yosys-slang" % (design["top"], len(files)))
        status, _, elapsed, problem = elaborate(args.package + files + args.model, design["top"], args.blackbox,
                                                args.kit_library, elaborated, args.work, args.timeout)
        if problem:
            log("FAIL %s: elaboration %s (see %s/elaborate.log)" % (label, problem, args.work))
            return 1
        log("elaborated in %.0f s" % elapsed)
        sources = [elaborated]

    # Compile and run the bench with Icarus
    image = os.path.abspath(os.path.join(args.work, "xprop.vvp"))
    status, _, elapsed, problem = run(["iverilog", "-g2012", "-o", image, "-s", args.bench_top, args.bench]
                                      + args.library + sources + args.model, args.timeout,
                                      os.path.join(args.work, "compile.log"))
    if problem:
        log("FAIL %s: compile %s" % (label, problem))
        return 1
    log("compiled in %.0f s" % elapsed)
    remaining = max(args.timeout - (time.time() - started), 1)
    status, errors, elapsed, problem = run(["vvp", "-n", image], remaining, os.path.join(args.work, "simulate.log"),
                                           keep="ERROR", echo=200, cwd=args.work)
    for line in errors:
        log("  " + line.rstrip())
    if problem:
        log("FAIL %s: simulation %s" % (label, problem))
        return 1
    with open(os.path.join(args.work, "simulate.log")) as handle:
        finished = any(line.startswith("xprop: finished") for line in handle)
    log("simulated in %.0f s, run time %.0f s" % (elapsed, time.time() - started))
    if errors or not finished:
        log("FAIL %s: %s" % (label, "%d errors" % len(errors) if errors else "the bench did not finish"))
        return 1
    log("PASS %s: no control output unknown after reset, no unknown field with valid high" % label)
    return 0


if __name__ == "__main__":
    sys.exit(main())
