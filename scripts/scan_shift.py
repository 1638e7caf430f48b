#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx[0-9p]+)_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_")
WINDOW = 256


def log(message):
    print(message, flush=True)


class Flat:
    """Leaf cells of a hierarchy, with nets joined across ports and assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.scopes = []
        self.build(modules[top], "", {})
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, bits in pins.items():
                pins[pin] = [self.find(bit) for bit in bits]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def build(self, module, prefix, port_map):
        def flat(bit):
            if bit.startswith("1'b"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(flat(target), flat(source))
        for instance in module.instances:
            child = self.modules.get(instance.master)
            pins = {pin: [flat(bit) for bit in bits] for pin, bits in instance.pins.items()}
            if child is None:
                self.cells.append((prefix + instance.name, instance.master, pins))
                self.scopes.append(prefix)
                continue
            child_map = {}
            for pin, bits in pins.items():
                for local, outer in zip(child.port_bits(pin), bits):
                    child_map[local] = outer
            self.build(child, prefix + instance.name + "/", child_map)


def enable_nets(flat, top, enable):
    """The scan enable's nets, from its port through buffers."""
    buffered = {}
    for path, master, pins in flat.cells:
        if BUFFER.match(master) and pins.get("A") and pins.get("Y"):
            buffered.setdefault(pins["A"][0], []).append(pins["Y"][0])
    nets = set()
    frontier = [flat.find(bit) for bit in top.port_bits(enable)]
    while frontier:
        net = frontier.pop()
        if net not in nets:
            nets.add(net)
            frontier.extend(buffered.get(net, []))
    return nets


def trace_chains(flat, top, scan_in, scan_out, enable):
    """Follow each chain from its input port through buffers, inverters, AND gates opened by the
    scan enable, and scan inputs."""
    opened_by = enable_nets(flat, top, enable)
    loads = {}
    for index, (path, master, pins) in enumerate(flat.cells):
        if SCAN_FLOP.match(master):
            pin = "SI"
        elif BUFFER.match(master) or INVERTER.match(master):
            pin = "A"
        elif AND_GATE.match(master) and pins.get("A") and pins.get("B"):
            if pins["A"][0] in opened_by:
                pin = "B"
            elif pins["B"][0] in opened_by:
                pin = "A"
            else:
                continue
        else:
            continue
        for net in pins.get(pin, []):
            loads.setdefault(net, []).append((index, pin))

    outputs = {}
    for bit in top.port_bits(scan_out):
        outputs.setdefault(flat.find(bit), []).append(bit)

    chains = []
    claimed = {}
    for chain, start in enumerate(reversed(top.port_bits(scan_in))):
        expected_end = "%s[%d]" % (scan_out, chain)
        result = {"flops": [], "inverted_links": 0, "end": None, "error": None, "nets": []}
        net = flat.find(start)
        seen = set()
        while True:
            targets = []
            visited = set()
            frontier = [(net, 0)]
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                result["nets"].append(current)
                for port in outputs.get(current, []):
                    targets.append(("port", port, parity))
                for index, pin in loads.get(current, []):
                    path, master, pins = flat.cells[index]
                    if pin == "SI":
                        targets.append(("flop", index, parity))
                    elif pins.get("Y"):
                        frontier.append((pins["Y"][0], parity ^ (1 if INVERTER.match(master) else 0)))
            if not targets:
                result["error"] = "ends at net %s after %d flip-flops" % (net, len(result["flops"]))
                break
            if len(targets) > 1:
                names = [t[1] if t[0] == "port" else flat.cells[t[1]][0] for t in targets[:3]]
                result["error"] = "branches after %d flip-flops to %s" % (len(result["flops"]), ", ".join(names))
                break
            kind, target, parity = targets[0]
            result["inverted_links"] += parity
            if kind == "port":
                result["end"] = target
                if target != expected_end:
                    result["error"] = "ends at %s, not %s" % (target, expected_end)
                break
            if target in seen:
                result["error"] = "loops back to %s" % flat.cells[target][0]
                break
            seen.add(target)
            result["flops"].append(target)
            if target in claimed:
                result["error"] = "shares %s with chain %d" % (flat.cells[target][0], claimed[target])
                break
            claimed[target] = chain
            pins = flat.cells[target][2]
            output = pins.get("QN") or pins.get("Q")
            if not output:
                result["error"] = "%s drives nothing" % flat.cells[target][0]
                break
            net = output[0]
        chains.append(result)
    return chains


def check_drivers(flat, top, outputs, chains):
    """Nets with more than one driver, and loaded nets with none, on and off the chains."""
    drivers = {}
    loaded = set()
    missing = set()
    for bit in (bit for port in top.ports if top.direction.get(port) == "input" for bit in top.port_bits(port)):
        drivers.setdefault(flat.find(bit), []).append("port " + bit)
    for path, master, pins in flat.cells:
        names = outputs.get(master)
        if names is None:
            names = {"GCLK"} if master.startswith("ICG") else set()
            if not master.startswith("ICG"):
                missing.add(master)
        for pin, bits in pins.items():
            for net in bits:
                if net.startswith("1'b"):
                    continue
                if pin in names:
                    drivers.setdefault(net, []).append("%s/%s" % (path, pin))
                else:
                    loaded.add(net)
    for bit in (bit for port in top.ports if top.direction.get(port) == "output" for bit in top.port_bits(port)):
        loaded.add(flat.find(bit))

    chain_nets = set()
    for result in chains:
        for net in result["nets"]:
            chain_nets.add(net)
    multiple = {net: names for net, names in drivers.items() if len(names) > 1}
    undriven = sorted(net for net in loaded if net not in drivers)
    return missing, multiple, undriven, chain_nets


def break_netlist(source, target, kind, flat, chain_result, modules, top_name):
    """Write a copy of the netlist with one chain link cut, swapped or inverted."""
    with open(source) as handle:
        text = handle.read()
    by_path = {}
    for instance in modules[top_name].instances:
        by_path[instance.name] = instance
    order = [flat.cells[index][0] for index in chain_result["flops"]]
    local = [name for name in order if name in by_path]
    if len(local) < 3:
        raise SystemExit("FAIL scan shift: the chain to break has too few flip-flops in %s" % source)

    def si_text(instance):
        statement = text[instance.start:instance.end]
        match = re.search(r"\.SI\(([^()]*)\)", statement)
        return statement, match

    edits = []
    if kind == "swap":
        first = by_path[local[len(local) // 3]]
        second = by_path[local[2 * len(local) // 3]]
        first_statement, first_match = si_text(first)
        second_statement, second_match = si_text(second)
        edits.append((first, first_statement.replace(first_match.group(0), ".SI(%s)" % second_match.group(1))))
        edits.append((second, second_statement.replace(second_match.group(0), ".SI(%s)" % first_match.group(1))))
        described = "scan inputs of %s and %s swapped" % (first.name, second.name)
    else:
        victim = by_path[local[len(local) // 2]]
        statement, match = si_text(victim)
        if kind == "cut":
            edits.append((victim, statement.replace(match.group(0), ".SI()")))
            described = "scan input of %s cut" % victim.name
        else:
            inverter = "wire scan_break_net;\n INVx1_ASAP7_75t_R scan_break_invert (.A(%s), .Y(scan_break_net));\n " % (
                match.group(1))
            edits.append((victim, inverter + statement.replace(match.group(0), ".SI(scan_break_net)")))
            described = "inverter put in front of the scan input of %s" % victim.name

    for instance, statement in sorted(edits, key=lambda edit: -edit[0].start):
        text = text[:instance.start] + statement + text[instance.end:]
    with open(target, "w") as handle:
        handle.write(text)
    return described


def prbs(seed, length):
    state = seed & 0xFFFFFFFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | bit) & 0xFFFFFFFF
        bits.append(bit)
    return bits


def write_bench(path, top, args, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg shift_clk = 1'b0;",
             "  reg [%d:0] scan_in = 0;" % (chains - 1), "  wire [%d:0] scan_out;" % (chains - 1),
             "  reg [%d:0] pattern [0:%d];" % (chains - 1, cycles - 1), "  integer cycle;", ""]
    held = dict(item.split("=") for item in args.hold)
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port == args.clock:
            value = "shift_clk"
        elif port == args.enable:
            value = "1'b1"
        elif port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in held:
            value = "'%s" % held[port] if held[port] in ("0", "1") else held[port]
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))
    lines.append("  %s dut (\n%s\n  );" % (top.name, ",\n".join(connections)))
    lines += ["",
              "  // drive after each rising edge and sample before the next",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      shift_clk = 1'b1;",
              "      #2 scan_in = pattern[cycle];",
              "      #3 shift_clk = 1'b0;",
              '      #3 $display("S %0d %b", cycle, scan_out);',
              "      if (cycle % 500 == 499) begin",
              '        $display("shifted %0d of %0d cycles", cycle + 1, ' + str(cycles) + ");",
              "        $fflush;",
              "      end",
              "      #2;",
              "    end",
              '    $display("shift done");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, timeout, log_path, keep=None, cwd=None, echo=20):
    """Run a tool, echo progress, and fail on a crash or time-out."""
    kept = []
    echoed = 0
    started = time.time()
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if keep and line.startswith(keep):
                kept.append(line)
            elif echoed < echo:
                print("  " + line.rstrip(), flush=True)
                echoed += 1
        process.wait()
        timer.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout:
        return None, kept, elapsed, "timed out after %d s" % timeout
    if process.returncode != 0:
        return process.returncode, kept, elapsed, "%s exited with %d" % (command[0], process.returncode)
    return 0, kept, elapsed, None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break", dest="break_kind", choices=["cut", "swap", "invert"])
    parser.add_argument("--break-chain", type=int, default=1)
    args = parser.parse_args()

    label = "scan shift %s" % args.top
    for path in args.netlist + args.library:
        if not os.path.isfile(path):
            log("FAIL %s: %s is missing" % (label, path))
            return 1
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Read the netlists and trace each chain
    log("reading %s" % ", ".join(args.netlist))
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    if args.top not in modules:
        log("FAIL %s: no module %s in the netlists" % (label, args.top))
        return 1
    top = modules[args.top]
    flat = Flat(modules, args.top)
    chains = trace_chains(flat, top, args.scan_in, args.scan_out, args.enable)

    # Break one link in a copy, for the check's own test
    if args.break_kind:
        broken = os.path.join(args.work, "broken_" + os.path.basename(args.netlist[0]))
        described = break_netlist(args.netlist[0], broken, args.break_kind, flat, chains[args.break_chain],
                                  modules, args.top)
        log("broken copy %s: chain %d, %s" % (broken, args.break_chain, described))
        args.netlist[0] = broken
        modules.update(netlist.read(broken))
        top = modules[args.top]
        flat = Flat(modules, args.top)
        chains = trace_chains(flat, top, args.scan_in, args.scan_out, args.enable)

    # Every chain net must have exactly one driver
    missing, multiple, undriven, chain_nets = check_drivers(flat, top, netlist.output_pins(args.library), chains)
    net_problems = []
    if missing:
        net_problems.append("no model for %s" % ", ".join(sorted(missing)[:5]))
    for net, names in sorted(multiple.items()):
        on_chain = net in chain_nets
        log("%s: net %s has %d drivers: %s" % ("FAIL" if on_chain else "warning", net, len(names), ", ".join(names[:4])))
        if on_chain:
            net_problems.append("net %s has %d drivers" % (net, len(names)))
    for net in undriven[:20]:
        log("warning: net %s has loads and no driver" % net)
    if len(undriven) > 20:
        log("warning: %d more undriven nets" % (len(undriven) - 20))

    scan_flops = sum(1 for cell in flat.cells if SCAN_FLOP.match(cell[1]))
    other_flops = sorted(cell[0] for cell in flat.cells if FLOP.match(cell[1]) and not SCAN_FLOP.match(cell[1]))
    log("%d leaf cells, %d scan flip-flops, %d other flip-flops or latches, %d chains"
        % (len(flat.cells), scan_flops, len(other_flops), len(chains)))
    for name in other_flops[:10]:
        log("  not scanned: %s" % name)

    # Shift a different random pattern through each chain
    longest = max([len(chain["flops"]) for chain in chains] + [scan_flops // max(len(chains), 1)])
    cycles = longest + WINDOW + 8
    patterns = [prbs(0x9E3779B9 * (chain + 1) + 17, cycles) for chain in range(len(chains))]
    with open(os.path.join(args.work, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, top, args, len(chains), cycles)
    log("simulating %d shift cycles with Icarus" % cycles)
    image = os.path.abspath(os.path.join(args.work, "scan_shift.vvp"))
    status, _, elapsed, problem = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench]
                                      + args.netlist + args.library, args.timeout,
                                      os.path.join(args.work, "compile.log"))
    if problem:
        log("FAIL %s: compile %s" % (label, problem))
        return 1
    log("compiled in %.0f s" % elapsed)
    remaining = max(args.timeout - (time.time() - started), 1)
    status, samples, elapsed, problem = run(["vvp", "-n", image], remaining, os.path.join(args.work, "simulate.log"),
                                            keep="S ", cwd=args.work, echo=1000)
    if problem:
        log("FAIL %s: simulation %s" % (label, problem))
        return 1
    log("simulated in %.0f s" % elapsed)
    if len(samples) != cycles:
        log("FAIL %s: %d samples for %d cycles" % (label, len(samples), cycles))
        return 1

    # Each chain holds its share of the scan flip-flops of the block that it runs through
    scope_flops = {}
    for index, (path, master, pins) in enumerate(flat.cells):
        if SCAN_FLOP.match(master):
            scope_flops[flat.scopes[index]] = scope_flops.get(flat.scopes[index], 0) + 1
    scope_chains = {}
    for result in chains:
        result["scope"] = flat.scopes[result["flops"][0]] if result["flops"] else None
        scope_chains[result["scope"]] = scope_chains.get(result["scope"], 0) + 1

    # Find each chain's delay and polarity, and hold them to the netlist
    outputs = [line.split()[2] for line in samples]
    failed = []
    total_shift = 0
    for chain, result in enumerate(chains):
        column = len(chains) - 1 - chain
        seen = "".join(sample[column] for sample in outputs)
        sent = "".join(str(bit) for bit in patterns[chain])
        inverse = "".join("1" if bit == "0" else "0" for bit in sent)
        measured = None
        for delay in range(cycles - WINDOW + 1):
            if seen[delay:] == sent[:cycles - delay]:
                measured = (delay, False)
                break
            if seen[delay:] == inverse[:cycles - delay]:
                measured = (delay, True)
                break
        length = len(result["flops"])
        low = high = length
        problems = []
        if result["error"]:
            problems.append("trace %s" % result["error"])
        if result["inverted_links"]:
            problems.append("trace %d inverting links" % result["inverted_links"])
        if result["scope"] is not None:
            share = scope_flops.get(result["scope"], 0)
            low = share // scope_chains[result["scope"]]
            high = -(-share // scope_chains[result["scope"]])
            if not low <= length <= high:
                problems.append("%d flip-flops where its share of the %d in %s is %s" % (
                    length, share, result["scope"].rstrip("/") or args.top, low if low == high else "%d or %d" % (low, high)))
        trace_text = "trace %s" % ("FAIL" if problems else "ok")
        if measured is None:
            unknown = seen.count("x") + seen.count("z")
            shift_text = "no delay up to %d cycles reproduces the pattern (%d unknown samples), shift FAIL" % (
                cycles - WINDOW, unknown)
        else:
            delay, inverted = measured
            total_shift += delay
            shift_ok = (not result["error"] and delay == length and low <= delay <= high
                        and inverted == bool(length % 2))
            shift_text = "shift length %d, %s, shift %s" % (delay, "inverting" if inverted else "not inverting",
                                                            "ok" if shift_ok else "FAIL")
        if problems or "shift FAIL" in shift_text:
            failed.append(chain)
        scope = " in %s" % result["scope"].rstrip("/") if result["scope"] else ""
        log("chain %d: %s to %s, %d flip-flops%s traced (%s), %s%s" % (
            chain, "%s[%d]" % (args.scan_in, chain), result["end"] or "?", length, scope, trace_text, shift_text,
            "".join("; " + problem for problem in problems)))

    traced = sum(len(result["flops"]) for result in chains)
    on_chain = set(index for result in chains for index in result["flops"])
    stray = [path for index, (path, master, pins) in enumerate(flat.cells)
             if SCAN_FLOP.match(master) and index not in on_chain]
    if stray:
        log("%d scan flip-flops are on no chain, among them %s" % (len(stray), ", ".join(stray[:3])))
    count_ok = traced == scan_flops and total_shift == scan_flops and not other_flops
    for problem in net_problems:
        log("FAIL %s" % problem)
    log("flip-flops: %d in the netlist, %d traced on chains, %d shifted through" % (
        scan_flops + len(other_flops), traced, total_shift))
    log("run time %.0f s" % (time.time() - started))
    if failed or not count_ok or net_problems:
        reasons = []
        if net_problems:
            reasons.append("chain net drivers")
        if failed:
            reasons.append("chain%s %s" % ("s" if len(failed) > 1 else "", " ".join(map(str, failed))))
        if not count_ok:
            reasons.append("flip-flop count")
        log("FAIL %s: %s" % (label, ", ".join(reasons)))
        return 1
    log("PASS %s: %d chains, %d of %d flip-flops shifted, lengths %s" % (
        label, len(chains), total_shift, scan_flops, " ".join(str(len(result["flops"])) for result in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
