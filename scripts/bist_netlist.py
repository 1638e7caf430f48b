#!/usr/bin/env python3
# Memory BIST through the top's netlist with the slices' netlists in place

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as netlist
from scan_shift import run, log

# Pins of each SRAM as the watch reads them: clocks, access strobes, addresses, data and mask
SRAMS = {
    "fakeram_256x64": dict(depth=256, width=64, address=8, write_clk="clk", read_clk="clk",
                           write="{ref}.ce_in & {ref}.we_in", read="{ref}.ce_in & ~{ref}.we_in",
                           write_address="addr_in", read_address="addr_in", data="wd_in", mask=None),
    "fakeram7_64x28": dict(depth=64, width=28, address=6, write_clk="clk", read_clk="clk",
                           write="{ref}.ce_in & {ref}.we_in", read="{ref}.ce_in & ~{ref}.we_in",
                           write_address="addr_in", read_address="addr_in", data="wd_in", mask=None),
    "fakeregfile_64x64": dict(depth=64, width=64, address=6, write_clk="wclk", read_clk="rclk",
                              write="{ref}.wen_in", read="{ref}.ren_in",
                              write_address="waddr_in", read_address="raddr_in", data="wdata_in", mask="wmask_in"),
}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def find_srams(modules, module, path):
    found = []
    for instance in module.instances:
        if instance.master in SRAMS:
            found.append((path + [instance.name], instance.master))
        elif instance.master in modules:
            found += find_srams(modules, modules[instance.master], path + [instance.name])
    return found


def write_watches(path, srams):
    lines = ["localparam integer WATCHES = %d;" % len(srams), ""]
    for index, (names, master) in enumerate(srams):
        pins = SRAMS[master]
        reference = "dut." + ".".join(escape(name) for name in names)
        pin = lambda name: "%s.%s" % (reference, name)
        mask = pin(pins["mask"]) if pins["mask"] else "{%d{1'b1}}" % pins["width"]
        lines += [
            "bist_sram_watch #(.DEPTH(%d), .WIDTH(%d), .ADDRESS(%d), .NAME(\"%s\")) watch_%d (" % (
                pins["depth"], pins["width"], pins["address"], "/".join(names), index),
            "  .watching      (watching),",
            "  .write_clk     (%s)," % pin(pins["write_clk"]),
            "  .read_clk      (%s)," % pin(pins["read_clk"]),
            "  .write         (%s)," % pins["write"].format(ref=reference),
            "  .read          (%s)," % pins["read"].format(ref=reference),
            "  .write_address (%s)," % pin(pins["write_address"]),
            "  .read_address  (%s)," % pin(pins["read_address"]),
            "  .write_data    (%s)," % pin(pins["data"]),
            "  .write_mask    (%s)" % mask,
            ");", ""]
    lines.append("task report_watches;")
    lines.append("  begin")
    lines += ["    watch_%d.report;" % index for index in range(len(srams))]
    lines += ["  end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def break_copy(kind, top_path, slice_path, modules, top_name, slice_name, fault_slice, fault_way, work):
    """A copy with one SRAM's write enable tied off, or one slice's fail flag held low."""
    if kind == "write_enable":
        source, module = slice_path, modules[slice_name]
        victims = [i for i in module.instances if i.master == "fakeram_256x64" and "g_way[%d]" % fault_way in i.name]
        pin = "we_in"
    else:
        source, module = top_path, modules[top_name]
        victims = [i for i in module.instances if i.master == slice_name and i.name == "u_slice%d" % fault_slice]
        pin = "mbist_fail"
    if len(victims) != 1:
        raise SystemExit("FAIL bist: no single instance to break for %s" % kind)
    victim = victims[0]
    with open(source) as handle:
        text = handle.read()
    statement = text[victim.start:victim.end]
    match = re.search(r"\.%s\(([^()]*)\)" % pin, statement)
    if kind == "write_enable":
        statement = statement.replace(match.group(0), ".%s(1'b0)" % pin)
        extra = ""
        described = "write enable of %s tied low in every slice" % victim.name
    else:
        statement = statement.replace(match.group(0), ".%s()" % pin)
        extra = " assign %s = 1'b0;\n" % match.group(1).strip()
        described = "mbist_fail of %s held low at the top" % victim.name
    text = text[:victim.start] + statement + text[victim.end:]
    if extra:
        end = text.rindex("endmodule")
        text = text[:end] + extra + text[end:]
    target = os.path.join(work, "broken_" + os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(text)
    return source, target, described


def main():
    parser = argparse.ArgumentParser(description="memory BIST through the final netlists")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the slice's")
    parser.add_argument("--top", default="snoop_filter")
    parser.add_argument("--slice", default="sf_slice")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--srams", type=int, required=True, help="SRAMs the netlists must hold")
    parser.add_argument("--fault", action="append", choices=["way", "bank", "log"], required=True,
                        help="SRAMs that get a stuck bit, one run each")
    parser.add_argument("--fault-slice", type=int, default=2)
    parser.add_argument("--fault-way", type=int, default=5)
    parser.add_argument("--fault-bank", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_kind", choices=["write_enable", "fail_flag"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = "bist %s" % args.top
    started = time.time()
    for path in args.netlist + args.library + [args.bench]:
        if not os.path.isfile(path):
            log("FAIL %s: %s is missing" % (label, path))
            return 1
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    # Find every SRAM under the top
    log("reading %s" % ", ".join(args.netlist))
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    for name in (args.top, args.slice):
        if name not in modules:
            log("FAIL %s: no module %s in the netlists" % (label, name))
            return 1
    if args.break_kind:
        source, broken, described = break_copy(args.break_kind, args.netlist[0], args.netlist[1], modules, args.top,
                                               args.slice, args.fault_slice, args.fault_way, args.work)
        log("broken copy %s: %s" % (broken, described))
        args.netlist = [broken if path == source else path for path in args.netlist]
    srams = find_srams(modules, modules[args.top], [])
    counts = {}
    for _, master in srams:
        counts[master] = counts.get(master, 0) + 1
    log("%d SRAMs: %s" % (len(srams), ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items()))))
    if len(srams) != args.srams:
        log("FAIL %s: %d SRAMs in the netlists, not %d" % (label, len(srams), args.srams))
        return 1
    write_watches(os.path.join(args.work, "bist_watch.svh"), srams)

    # Compile and run
    image = os.path.abspath(os.path.join(args.work, "bist.vvp"))
    status, _, elapsed, problem = run(["iverilog", "-g2012", "-I", args.work, "-o", image, "-s", "bist_tb"]
                                      + args.library + args.netlist + [args.bench], args.timeout,
                                      os.path.join(args.work, "compile.log"))
    if problem:
        log("FAIL %s: compile %s" % (label, problem))
        return 1
    log("compiled in %.0f s" % elapsed)
    remaining = max(args.timeout - (time.time() - started), 1)
    plusargs = ["+seed=%d" % args.seed, "+fault_slice=%d" % args.fault_slice, "+fault_way=%d" % args.fault_way,
                "+fault_bank=%d" % args.fault_bank] + ["+inject_%s" % kind for kind in args.fault]
    status, _, elapsed, problem = run(["vvp", "-n", image] + plusargs, remaining,
                                      os.path.join(args.work, "simulate.log"), echo=1000, cwd=args.work)
    if problem:
        log("FAIL %s: simulation %s" % (label, problem))
        return 1
    with open(os.path.join(args.work, "simulate.log")) as handle:
        lines = handle.readlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    finished = any(line.startswith("bist: finished") for line in lines)
    log("simulated in %.0f s, run time %.0f s" % (elapsed, time.time() - started))
    if errors or not finished:
        log("FAIL %s: %s" % (label, "%d errors" % len(errors) if errors else "the bench did not finish"))
        return 1
    chosen = {"way": "the way SRAM of slice %d way %d" % (args.fault_slice, args.fault_way),
              "bank": "tracker bank %d" % args.fault_bank, "log": "the error log"}
    log("PASS %s: %d SRAMs exercised and passing, a stuck bit raises test_mbist_fail in %s" % (
        label, len(srams), ", ".join(chosen[kind] for kind in args.fault)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
